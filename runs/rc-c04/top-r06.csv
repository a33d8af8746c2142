layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,43,3922.2,1.00053,1.00494,0.0297463,0.184084
M3,423,9337.2,0.99983,1.01195,0.031473,0.160582
M4,182,4199.5,1.00058,1.03725,0.0182663,0.184505
M5,148,4041.7,1.00047,1.05389,0.0191228,0.165947
M6,340,21046.9,0.99944,0.96972,0.0119493,0.128453
M7,15,698.8,1.00805,0.97109,0.0126027,0.185294
