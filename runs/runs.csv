run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-s01,tile,synthesis,,,,,,5636.5,30529,uncommitted (before 22522f1)
tile-s02,tile,synthesis,,,,,,5860.0,32345,uncommitted (before 22522f1)
tile-p01,tile,placement,93.2,0.0,11.0,,,6006.5,28266,uncommitted (before 22522f1)
tile-s03,tile,synthesis,,,,,,5332.5,27378,22522f1
tile-p02,tile,placement,105.7,0.0,11.0,,,5807.1,26558,22522f1
tile-s04,tile,synthesis,,,,,,5351.2,27498,2524d2b
tile-p03,tile,placement,102.1,0.0,11.1,0,,5820.0,26633,2524d2b
tile-s05,tile,synthesis,,,,,,4517.3,17502,bff9313
tile-p04,tile,placement,163.8,0.0,10.9,,,5071.0,17979,bff9313
tile-p05,tile,placement,137.9,0.0,10.9,0,,5071.0,17987,bff9313
