layer,nets,length_um,ratio_r,ratio_c,fit_resistance,fit_capacitance
M2,43,4007.7,1.00831,0.95978,0.0297621,0.184993
M3,431,9451.7,0.99868,0.99320,0.0314678,0.162501
M4,178,3621.4,0.99669,0.87929,0.0182768,0.191378
M5,188,4541.8,0.99737,0.89717,0.0191318,0.174889
M6,310,21019.9,1.00022,1.03566,0.0119426,0.124563
M7,30,673.1,0.99099,0.98446,0.0127042,0.179937
