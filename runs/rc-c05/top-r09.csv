layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,17,330.1,0.99538,1.26069,0.0298924,0.146378
M3,331,7677.5,0.99667,0.93220,0.0315754,0.173287
M4,156,3433.2,0.99954,1.01027,0.0182799,0.186001
M5,47,1278.5,1.00026,0.93134,0.0191223,0.182919
M6,637,63214.1,1.00171,0.88296,0.0119255,0.143261
