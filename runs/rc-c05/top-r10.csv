layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,16,294.0,0.99396,1.22675,0.029935,0.150429
M3,322,7386.1,0.99681,0.93551,0.0315712,0.172675
M4,119,2708.3,0.99814,0.98032,0.0183056,0.191683
M5,55,1445.1,1.00015,0.92222,0.0191244,0.184727
M6,642,64202.2,1.00179,0.88069,0.0119246,0.14363
M7,14,506.9,1.00340,0.95491,0.0126104,0.191218
