layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,15,210.7,0.99686,1.03438,0.0301039,0.171651
M3,372,9876.2,0.99932,0.97526,0.0314476,0.165489
M4,63,1461.2,1.00130,1.02873,0.0181927,0.163577
M5,78,3039.7,1.00173,0.98753,0.0190486,0.158886
