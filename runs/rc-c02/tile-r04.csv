layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,10,128.9,1.01030,0.97314,0.0302058,0.172367
M3,366,10301.4,0.99065,0.99007,0.0314214,0.166181
M4,77,1664.0,0.99168,0.98254,0.0181945,0.164684
M5,79,3246.0,0.99278,1.01959,0.0190465,0.156562
