layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,67,6324.9,1.02358,0.91714,0.029814,0.182892
M3,350,8273.8,0.99034,1.04965,0.0314312,0.156748
M4,174,3929.4,0.98930,0.94104,0.0182382,0.171947
M5,102,2934.5,0.98913,1.01513,0.0191168,0.157249
M6,276,18066.3,0.99302,1.36543,0.0119453,0.129004
M7,14,698.6,0.99535,0.83002,0.0125897,0.177141
