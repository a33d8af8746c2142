layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,13,176.3,0.99932,0.99005,0.0300298,0.179336
M3,365,9692.0,0.99917,0.97156,0.0314524,0.16612
M4,62,1412.7,1.00124,1.05595,0.0181937,0.15936
M5,78,3029.2,1.00184,0.94973,0.0190465,0.16521
