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
top-s01,top,synthesis,,,,,,9819.6,81236,uncommitted (before 2524d2b)
top-s02,top,synthesis,,,,,,9034.4,74003,2524d2b
top-p01,top,global placement (stopped),,,,,,,,2524d2b
top-f01,top,floorplan (failed),,,,,,,,2524d2b
top-p02,top,placement,-514.6,-390011.7,,,,10647.3,83659,2524d2b
top-s03,top,synthesis,,,,,,8648.0,68642,uncommitted (after 8f0ca7b)
top-p03,top,placement,-215.2,-3139.7,35.8,,,9709.9,73118,uncommitted (after 8f0ca7b)
top-s04,top,synthesis,,,,,,6736.9,48956,uncommitted (before bff9313)
top-p04,top,placement,-346.9,-53345.0,-99.1,,,8105.2,56821,uncommitted (before bff9313)
top-s05,top,synthesis,,,,,,6726.0,48912,bff9313
top-p05,top,placement,-207.2,-9925.9,-99.4,,,8035.5,59390,bff9313
top-p06,top,placement,2.2,0.0,-98.6,,,8904.3,68769,bff9313
top-s06,top,synthesis,,,,,,7681.1,59414,bff9313
top-p07,top,placement,-204.7,-5522.8,-99.4,,,8095.1,59823,bff9313
tile-p06,tile,placement,161.7,0.0,10.9,,,5074.6,20475,bff9313 (flow 7b7958f)
top-p08,top,placement,-6.8,-6.8,11.6,,,8023.3,58000,bff9313 (flow 7b7958f)
top-p09,top,placement,-33.8,-39.0,11.8,,,7966.5,57664,bff9313
top-p10,top,placement,-12.2,-17.1,11.8,,,8067.5,57796,bff9313
top-g01,top,global route probe of top-p06,,,,20945,,,,bff9313
top-g02,top,global route probe of top-p08,,,,0,,,,bff9313
top-g03,top,global route probe of top-p10,,,,0,,,,bff9313
tile-c01,tile,clock tree,32.8,0.0,13.2,,,5611.0,23257,bff9313 (flow 952a0da)
tile-g01,tile,global route,31.0,0.0,15.0,0,,5616.2,23329,bff9313 (flow 952a0da)
tile-r01,tile,detailed route,39.7,0.0,9.8,0,0,5616.2,23329,bff9313 (flow 952a0da)
top-p11,top,placement,-9.1,-26.0,11.8,,,8016.7,57910,bff9313
tile-so01,tile,sign-off (full; structure and record failed),46.2,0.0,9.8,,0,5616.2,23329,bff9313 (flow 952a0da)
tile-so02,tile,sign-off (--only structure),,,,,,,,bff9313 (flow 952a0da)
tile-so03,tile,sign-off (full with --record; PASS),46.2,0.0,9.8,,0,5616.2,23329,bff9313 (flow 952a0da)
tile-p07,tile,placement,173.3,0.0,10.7,,,5077.0,20558,bff9313 (flow 3c57304)
tile-c02,tile,clock tree,47.9,0.0,13.7,,,,,bff9313 (flow 3c57304)
tile-g02,tile,global route,29.6,0.0,15.0,0,,,,bff9313 (flow 3c57304)
tile-r02,tile,detailed route,43.5,0.0,7.3,0,0,5551.7,23443,bff9313 (flow 3c57304)
tile-so04,tile,sign-off (full with --record; design failed: 17 bench runs),43.1,0.0,7.3,,0,5551.7,23443,bff9313 (flow 3c57304)
top-s07,top,synthesis,,,,,,6898.6,48720,312cb5c
tile-p08,tile,placement,174.6,0.0,,,,5070.1,20474,bff9313 (flow d087d59)
tile-g03,tile,global route,36.1,0.0,14.7,0,,,,bff9313 (flow d087d59)
tile-r03,tile,detailed route,34.7,0.0,10.9,0,0,5543.5,23349,bff9313 (flow d087d59)
tile-so05,tile,sign-off (full with --record; electrical failed: FF slew on one net),38.4,0.0,10.9,,0,5543.5,23349,bff9313 (flow d087d59)
top-p12,top,placement,85.6,0.0,11.8,,,56368.9,55268,312cb5c
top-c01,top,clock tree,8.0,0.0,-49.9,,,,,312cb5c
top-g04,top,global route (failed: tree collapsed under repair),-577.3,-22112.0,-229.3,0,,,69743,bff9313 (flow fee6dab)
tile-so06,tile,sign-off of the fanout ECO (stopped; electrical failed: SS slew 69 pins to 0.4227 ns),,,,,0,,,bff9313 (flow a8604a4)
tile-so07,tile,sign-off (full with --record; OPEN: electrical FF slew on one net pending),38.4,0.0,10.9,,0,5543.5,23349,bff9313 (flow 57072f2)
tile-e01,tile,ECO of the FF slew miss (stopped: the incremental route re-routed the whole tile),,,,,,,,bff9313 (flow c153b66)
top-c02,top,clock tree (split buffers sized and centred; tree locked),44.8,0.0,-28.5,,,,,312cb5c
top-c03,top,clock tree (scan chains reordered by leaf group),45.6,0.0,9.2,,,,,312cb5c
top-g05,top,global route (tree held; tiles' pins spread 64 ps),32.1,0.0,10.0,0,,,,312cb5c
top-g06,top,global route with a tile balance (failed: did not converge; EST-0104),,,,,,,,312cb5c
tile-r04,tile,detailed route and final (fast-corner slew repair at global route),33.6,0.0,10.5,0,0,,,312cb5c
top-x01,top,global route on the stand-in tile (far flops found),-93.5,-266.2,10.0,0,,,,312cb5c
top-x01b,top,global route on the stand-in tile with the far-flop fix,-94.6,-216.7,9.6,0,,,,312cb5c
tile-so08,tile,sign-off (stopped; electrical failed only on the pending row that no longer applied),38.4,0.0,10.5,,,,,312cb5c
tile-so09,tile,sign-off (full with --record; SIGNOFF PASS),38.4,0.0,10.5,,0,3671.2,23350,312cb5c
top-c04,top,clock tree (far flops on a nearer leaf or a buffer of their own),45.7,0.0,9.2,,,,,312cb5c
top-g07,top,global route (no overflow; both levels 120.4 ps at SS by the flow's report),30.8,0.0,9.6,0,,,,312cb5c
top-c05,top,clock tree trial (dummy loads removed; far flops grouped and fed from the root),,,,,,,,312cb5c
top-g08,top,global route of the trial (trunk detour; both levels 126.2 ps),31.2,0.0,10.0,0,,,,312cb5c
top-c06,top,clock tree trial (tile trunk above the pin band),,,,,,,,312cb5c
top-g09,top,global route of the trunk trial (trunk detours around the tiles on M4; both levels 126.2 ps),36.2,0.0,9.6,0,,,,312cb5c
top-r02,top,detailed route and final (0 violations; stage margin failed 8 endpoints),-102.2,-247.5,-13.4,0,0,,,312cb5c (flow 22c65b5)
top-so01,top,sign-off (full with --record; FAIL: structure electrical slack crossings equiv gatesim lvs rtl),-102.8,-248.8,-13.4,,,,,312cb5c (flow 22c65b5)
top-so02,top,sign-off of structure equiv gatesim electrical on the renamed netlist (equiv and gatesim pass),,,,,,,,312cb5c
top-so03,top,sign-off of crossings with the listed crossings (PASS),,,,,,,,312cb5c
top-so04,top,sign-off of rtl and lvs on the renamed netlist (rtl passes; lvs wells fail),,,,,,,,312cb5c
top-so05,top,sign-off of power and ir on the renamed netlist (ir fails: 6.15% VDD 9.71% VSS),,,,,,,,312cb5c
top-e01,top,ECO on top-r02's routed database (repair on extracted parasitics; detailed route stopped at 602618 violations in its first pass; slack on the resizer's view),23.7,0.0,5.1,,,,,f6ac1cc
top-f01,top,final stage and views by make on top-r02's route (shift mode passes; stage margin 8 of 45844 fail),-102.2,-247.5,-13.4,0,0,,,05a9504
top-g10,top,global route trials with the tile trunk routed first on M6-M7 (trial; repeatable trunk; both levels 144.8 ps),30.1,0.0,9.5,0,,,,trial on top-r02's tree database (not in the flow)
top-p13,top,floorplan trial of the M8 strap as three 0.6 um lines (via stacks within M6.W.2 and V7.M7.EN.1 by script),,,,,,,,trial (flow/top/pdn.tcl of the next run)
top-so06,top,sign-off (full with --record on top-f01; FAIL only through two pending rows that no longer failed; open: slack electrical lvs drc ir),-102.8,-248.8,-13.4,,,,,05a9504
top-so07,top,sign-off of slack with the pending list brought up to date (OPEN),-102.8,,-13.4,,,,,05a9504
top-g11,top,global route of the next run's flow (three-line M8 straps; L taps; scan reorder with port buffers; no overflow; both levels 119.6 ps),30.5,0.0,9.5,0,,,,b839bf2
tile-so10,tile,sign-off (full with signoff 1.6d via make tile-signoff; SIGNOFF PASS; not recorded),38.4,0.0,10.5,,0,3671.2,23350,3abd0ab (tile flow 22c65b5)
top-p14,top,IR trials of new M8 and M9 patterns with sign-off's IR check on top-r02's final database (pairs: 1.50% VDD 1.55% VSS),,,,,,,,trial (flow/top/pdn.tcl from acf8318)
top-g12,top,global route with the new grid; tie cells per load; test_mode repaired; 25% slew margin (no overflow; both levels 174.2 ps),31.7,0.0,10.0,0,,,,acf8318
top-g13,top,global route with a 320 ps transition limit in the SDC (stopped: overflow 18 on M6 over u_tile0),,,,18,,,,3d4c05b
top-g14,top,global route as top-g13 with the M6 adjustment at 0.1 (stopped: overflow 283),,,,283,,,,3d4c05b with TOP_ROUTE_ADJUSTMENTS M6 0.1
top-r03,top,detailed route final stage and views by make from top-g11 (0 router violations; flat skew 98.3 ps SS),-57.2,-57.2,-7.0,0,,9076.4,57690,6189d66
tile-so11,tile,sign-off (full with --record via make tile-signoff; SIGNOFF PASS),38.4,0.0,10.5,,0,3671.2,23350,6189d66 (tile flow 22c65b5)
top-so09,top,sign-off (full with --record via make top-signoff on top-r03; FAIL through pending rows that no longer failed and new misses in routing clocks and electrical; open: slack ir),-57.1,-57.1,-7.0,,0,9076.4,57690,6189d66
top-so10,top,sign-off of electrical clocks and lvs with the pending list brought up to date (OPEN; lvs PASS),,,,,,,,6189d66
top-so11,top,sign-off of routing and drc with the pending list brought up to date (routing OPEN; drc PASS),,,,,,0,,6189d66
top-r03b,top,top-r03 rebuilt from a clean build folder on a new machine (the same design: 442523 um of wire and 615137 vias; detailed route 0 violations in about 1 h on 14 threads),-57.2,-57.2,-7.0,0,0,,,ee1d2db (stage inputs of 6189d66)
top-so12,top,sign-off (full with --record via make top-signoff on top-r03b; FAIL on levels alone: no tile run under build/signoff on the new machine; tile power left out),-57.1,-57.1,-7.0,,0,9076.4,57690,ee1d2db
tile-so12,tile,sign-off (full with --record via make tile-signoff on the rebuilt tile; SIGNOFF PASS),38.4,0.0,10.5,,0,3671.2,23350,ee1d2db (tile flow 22c65b5)
top-so13,top,sign-off (full with --record via make top-signoff on top-r03b; SIGNOFF OPEN: 24 pass; open routing ir slack clocks electrical),-57.1,-57.1,-7.0,,0,9076.4,57690,ee1d2db
top-g15,top,global route with M8 pairs every 7.04 um and the 320 ps transition limit (no overflow; both levels 123.4 ps),26.6,0.0,10.0,0,,,,3375435 without the far-flop groups (build/top_x01)
top-g16,top,global route as top-g15 with the far flops grouped on one clock buffer a group (no overflow; both levels 126.1 ps),30.7,0.0,10.1,0,,,,3375435 (build/top_x02)
top-r04,top,detailed route final stage and views by make from top-g16 (0 router violations; flat skew 74.2 ps SS; IR 1.64%/1.73% in sign-off),-39.3,-39.3,-0.4,0,0,9132.1,,25e54ce (build/top_x02)
top-so14,top,sign-off (full with --record on top-r04; FAIL only through four pending rows that no longer failed: capacitance clock slew routing marker IR; open: slack electrical slew),-41.5,-41.5,-0.4,,0,9132.1,,25e54ce
top-so15,top,sign-off (full with --record via make top-signoff on top-r04 with the pending list brought up to date; SIGNOFF OPEN: 27 pass; open slack electrical),-41.5,-41.5,-0.4,,0,9132.1,,c04f594
tile-r05,tile,final stage and views by make on the RC table of rc-c02 (0 router violations; RC table M2-M5 within 3.4% of OpenRCX; SLVT 13.1% of 23484 cells on the final database),43.0,0.0,9.2,0,0,3680.1,23484,a4c8f0f
tile-so13,tile,sign-off (full with --record via make tile-signoff on tile-r05; SIGNOFF PASS: 28 pass with the die-area goal),44.7,0.0,9.2,,0,3680.1,,a4c8f0f
tile-r06,tile,final stage and views by make with one flop moved off the clock gates' leaf net (0 router violations; registers 278.1 to 301.4 ps at SS; RC table M4 1.056 and M5 0.950 of OpenRCX),46.5,0.0,10.9,0,0,3679.5,23476,945a030
tile-so14,tile,sign-off (full with --record via make tile-signoff on tile-r06; SIGNOFF PASS: 28 pass with the die-area goal),48.3,0.0,10.9,,0,3679.5,,945a030
top-t01,top,global route trial on top-r04's netlist and floorplan with the fitted table and repeaters every 145 um and clock-gate copies (tile-r04 views; no overflow),35.8,0.0,7.6,0,,,,uncommitted (build/top_t01)
top-t02,top,global route trial as top-t01 with -resistance_aware (no change in layer use; no overflow),33.0,0.0,10.1,0,,,,uncommitted (build/top_t02)
top-g17,top,global route with the stage margins of 70 and 85 ps on tile-r05 views (no overflow; both levels 138.7 ps from tile-r05's early register),66.8,0.0,9.6,0,,,,uncommitted (build/top_a)
top-g18,top,global route as top-g17 with CUGR for every route (249 units of overflow; not taken),83.5,0.0,10.0,249,,,,uncommitted (build/top_c)
top-e02,top,ECO on top-r04's routed database with the changed nets' wires removed (the router routed every net again; stopped),19.3,,5.1,,,,,uncommitted (build/top_e02)
top-e03,top,ECO as top-e02 with the unchanged nets' guides cleared (944431 violations at half the first pass; stopped),19.3,,5.1,,,,,uncommitted (build/top_e02)
top-r05,top,detailed route final stage and views by make on tile-r06 views (0 router violations; stage margin 0 of 45847 at 85 ps; flat skew 89.8 ps SS and 111.3 ps FF; RC M4 0.879 and M5 0.897),33.1,0.0,-10.5,0,0,9389.3,59830,691d1dc (build/top)
top-so16,top,sign-off (full with --record via make top-signoff on top-r05; SIGNOFF FAIL: 26 pass; open hold at FF on 99 endpoints and clock slew at TT on 13 pins; two pending rows no longer failing),23.9,0.0,-10.5,,0,9389.3,,691d1dc
top-g19,top,tree repair and global route with the trunk routed first on M6 and the tiles balanced on an M6 estimate then detailed route and final stage with those scripts (runs/top-g19.patch; 0 router violations; flat skew 92.4 ps SS and 89.9 ps FF; flat setup +10.9 ps; flat hold -18.9 ps),31.5,0.0,-8.8,0,0,,,691d1dc with runs/top-g19.patch (build/top_tf2)
tile-r07,tile,final stage and views by make on the tile's own RC table rc-c03 (0 router violations; RC M2-M5 within 5% with M5 1.047; registers 278.4 to 307.6 ps at SS; stage margin 0 of 19676 at 30 ps),64.7,0.0,6.2,0,0,3670.0,23335,fcc53eb
tile-so15,tile,sign-off (full via make tile-signoff on tile-r07; SIGNOFF FAIL on record alone: setup moved 20.3 ps from tile-so14),68.6,0.0,6.2,,0,3670.0,,fcc53eb
tile-so16,tile,sign-off (full with --record via make tile-signoff on tile-r07; SIGNOFF PASS: 28 pass with the die-area goal),68.6,0.0,6.2,,0,3670.0,,fcc53eb
top-t03,top,tree stage with far clock gates moved to the nearest leaf (leaf means 444.5 to 542.3 ps; core_clk spread 97.4 ps at SS; stopped in global route; slack after the tree repair),70.3,,8.3,,,,,fcc53eb
top-e04,top,ECO stage on a copy of top-r05's routed database (210 hold and 50 slew buffers; 594 nets changed; every net routed again inside the kept guides with 0 violations) then final stage; sign-off --only timing setup +28.1 ps hold +3.5 ps,36.1,0.0,3.5,,0,,,fcc53eb (build/top_e04)
top-r06,top,ECO final stage and views by make on tile-r07 views (own RC table; trunk routed first; far sinks within 25 um; ECO 186 hold and 49 slew buffers with every net routed again; 0 router violations; stage margin 0 of 45843 at 85 ps; flat setup +24.3 ps; flat skew 123.8 ps SS and 100.0 ps FF; flat hold -4.9 ps; RC M5 1.054),52.9,0.0,8.5,0,0,9384.1,59409,9cd216a (build/top)
top-so17,top,sign-off (full via make top-signoff on top-r06; SIGNOFF FAIL: 26 pass; hold at FF and clock slew at TT pass under pending rows; slew over 0.32 ns on 24 pins at SS and 54 at FF; record),52.9,0.0,8.5,,0,9384.1,,9cd216a
top-t04,top,tree and global route as top-r06 with each far gate's leaf-buffer copy beside the original leaf buffer (copies of the stage scripts; feed-net slew 193 ps at SS on the placement estimate against 186.5 on top-r06; not routed),85.0,0.0,9.9,0,,,,054b5d8 with copied scripts (build/top_t04)
top-so18,top,sign-off (full with --record via make top-signoff on top-r06 with the pending list up to date; SIGNOFF OPEN: 28 pass; open: electrical),52.9,0.0,8.5,,0,9384.1,,054b5d8
top-t05,top,tree stage alone as top-r06 with BUFx4 copies for the far gates (feed-net slew 162.6 ps at SS on the placement estimate against 186.5 on top-r06),,,,,,,,b582081 with copied scripts (build/top_t05)
top-t06a,top,global route alone as top-r06 with -resistance_aware on every route of the stage (long nets over 30% on M2 and M3 288 to 93; copies of the stage scripts; not routed),81.2,0.0,9.0,0,,,,11f48cd with copied scripts (build/top_t06a)
top-t06b,top,global route alone as top-r06 with long nets rerouted in a last incremental route on M6 and M7 only (guides unchanged; copies of the stage scripts; not routed),66.4,0.0,0.7,0,,,,11f48cd with copied scripts (build/top_t06b)
top-r07,top,ECO final stage and views by make from synthesis on tile-r07 views written again with their SPEF (insertion from register arrivals; long clock net repeater; resistance-aware layers; RC table rc-c04; 0 router violations; 0 electrical violations in the final reports; clock skew across both levels 92.1 ps at SS; build folder lost before sign-off and own checks),31.2,0.0,8.4,0,0,,,11f48cd (build/top)
tile-r08,tile,views by make from an empty build folder (twelve threads; identical figures to tile-r07),68.6,0.0,6.2,0,0,3670.0,23335,0223a4d (build/tile)
tile-so17,tile,sign-off (full with --record via make signoff on tile-r08; SIGNOFF PASS; 28 pass),68.6,0.0,6.2,,0,3670.0,23335,0223a4d
top-r08,top,build from an empty folder through the ECO stage (identical to top-r07 at placement, global route, detailed route and the ECO's 413 nets; final stage and sign-off not reached in the session),104.3,0.0,11.8,0,0,,,0223a4d (build/top)
tile-r09,tile,views by make from an empty build folder at 3462acb (twelve threads; identical figures to tile-r07 and tile-r08),68.6,0.0,6.2,0,0,3670.0,23335,3462acb (build/tile)
tile-so18,tile,sign-off (full with --record via make signoff on tile-r09; SIGNOFF PASS; 28 pass; tile-so19 repeated it in make -k),68.6,0.0,6.2,,0,3670.0,23335,3462acb
top-r09,top,views by make from an empty build folder at 3462acb on tile-r09 (identical to top-r07 and top-r08; ECO 413 nets; 0 router and 0 electrical violations; own checks: rc-top and flat-timing hold -1.5 ps fail),31.2,0.0,8.4,0,0,9226.4,59145,3462acb (build/top)
top-so19,top,sign-off (full with --record via make signoff on top-r09; SIGNOFF PASS; 29 pass),31.2,0.0,8.4,,0,9226.4,59145,3462acb
tile-r10,tile,views by make signoff from an empty build folder in a new clone of f6d6a7f (release 1.0; identical figures to tile-r07 to tile-r09),68.6,0.0,6.2,0,0,3670.0,23335,f6d6a7f (release build)
tile-so20,tile,sign-off (full with --record via make signoff on tile-r10; SIGNOFF PASS; 28 pass; release 1.0),68.6,0.0,6.2,,0,3670.0,23335,f6d6a7f
top-r10,top,views by make signoff from an empty build folder in a new clone of f6d6a7f on tile-r10 (release 1.0; tiles' own OCV at their clock pins; 4186 hold buffers at the tree; ECO 453 nets; 0 router and 0 electrical violations; own checks pass except rc-top),36.6,0.0,8.2,0,0,9234.7,59221,f6d6a7f (release build)
top-so20,top,sign-off (full with --record via make top-signoff on top-r10; SIGNOFF PASS; 29 pass; release 1.0),36.6,0.0,8.2,,0,9234.7,59221,f6d6a7f
tile-so21,tile,sign-off --release at ccc57d1 on tile-r10 (SIGNOFF PASS; 29 pass with record; release 1.0),68.6,0.0,6.2,,0,3670.0,23335,ccc57d1 (release build)
top-so21,top,sign-off --release at ccc57d1 on top-r10 (SIGNOFF PASS; 30 pass with record and levels; release 1.0),36.6,0.0,8.2,,0,9234.7,59221,ccc57d1 (release build)
tile-so22,tile,sign-off --release at a8ff54e (tag v1.0) on tile-r10 (SIGNOFF PASS; 29 pass),68.6,0.0,6.2,,0,3670.0,23335,a8ff54e (release build)
top-so22,top,sign-off --release at a8ff54e (tag v1.0) on top-r10 (SIGNOFF PASS; 30 pass),36.6,0.0,8.2,,0,9234.7,59221,a8ff54e (release build)
top-t07,top,global route on an RC table fitted on top-r10 alone (rc-c05; separate clone of a8ff54e; eight threads; M6 C +13.5%; GRT skew 83.8 ps against 57.4; not routed in the session),84.8,0.0,8.8,0,,,,a8ff54e with flow/tech/rc_fit_top.tcl refitted (uncommitted)
top-t08,top,global route from the tree stage with the clock wire fitted to top-r10's extraction (top-t07's folder; eight threads; 3580 hold buffers at the tree; skew across both levels 65.2/45.4 ps; not routed),65.5,0.0,10.0,0,,,,542cec3 (flow before commit)
top-t09,top,tree stage only with scan groups ordered by clock arrival (top-t08's folder; 3361 hold buffers; global route lost when the machine was shut down),72.0,0.0,7.45,,,,,runs/top-t09.patch on 542cec3
tile-r11,tile,views by make signoff from an empty build folder in a new clone of 542cec3 (release 1.1; same figures as tile-r10),68.6,0.0,6.2,0,0,3670.0,23335,542cec3 (release build)
tile-so23,tile,sign-off (full with --record via make signoff on tile-r11; SIGNOFF PASS; 28 pass; release 1.1),68.6,0.0,6.2,,0,3670.0,23335,542cec3
top-r11,top,views by make signoff from an empty build folder in a new clone of 542cec3 on tile-r11 (release 1.1; table rc-c05; fitted clock wire; 3580 hold buffers at the tree; ECO 383 nets; own checks pass except rc-top),51.0,0.0,6.9,0,0,9193.1,58583,542cec3 (release build)
top-so23,top,sign-off (full with --record via make signoff on top-r11; SIGNOFF PASS; 29 pass; release 1.1),51.0,0.0,6.9,,0,9193.1,58583,542cec3
top-t10,top,tree stage only from top-r11's tree with every leaf group trimmed to the median (four threads; 3513 hold buffers),76.0,0.0,8.8,,,,,flow/top/leaf_trim.tcl (uncommitted trial)
top-t11,top,global route from top-r11's tree with useful skew on the settings pipeline's copies (four threads; 2082 hold buffers at the tree and 276 at global route; skew across both levels 73.2/44.6 ps; not routed),84.7,0.0,9.7,0,,,,9d972ad (branch hold-skew)
tile-so24,tile,sign-off --release at b766765 (tag v1.1) on tile-r11 (SIGNOFF PASS; 29 pass with record),68.6,0.0,6.2,,0,3670.0,23335,b766765 (release build)
top-so24,top,sign-off --release at b766765 (tag v1.1) on top-r11 (SIGNOFF PASS; 30 pass with record and levels),51.0,0.0,6.9,,0,9193.1,58583,b766765 (release build)
top-r12,top,make signoff from an empty build folder in a new clone of 9d972ad (main's flow; tree stage and global route as top-t11; first detailed route killed by the out-of-memory killer and restarted; 0 router violations; ECO repair on its extraction from +14.1 to +39.2 ps setup; stopped in the ECO's routing when the session ended),14.1,0.0,-0.04,0,0,,,9d972ad (same stage inputs as a7762ed)
top-r13,top,make from an empty build folder in a new clone of d5d67be (RTL 5505262: first weight-macro arbitration; tree stage of a7762ed); sign-off fails size (48860 synthesized cells without buffers and ties against 48000) and clock slew at TT (87.1 ps against 60),36.1,0.0,8.2,0,0,,,d5d67be
top-r14,top,make signoff from a build folder holding tile-r13 in a new clone of f0bbee2 (RTL with the lower-bound arbitration; tree stage of a7762ed); ECO run again on the same folder at eb9c592; 0 router violations; sign-off fails clocks (slew 68.1 ps at TT against 60 on one leaf of g_wgt[3].u_wgt_reader),16.1,0.0,8.5,0,0,,,f0bbee2
top-so25,top,sign-off (full with --record via make signoff on top-r14; FAIL clocks: slew 68.1 ps at TT against 60 on one leaf of g_wgt[3].u_wgt_reader; drc stopped unfinished; every other check passed),16.1,0.0,8.5,,,,57395,eb9c592
top-r15,top,top-r14's build folder with the ECO stage and everything after it run again at 132d319 (clock leaf split) and the final stage and after at f73626c (dont-touch marks off before global_connect); 2 leaf nets split; 305 hold buffers in the ECO; 0 router violations,18.0,0.0,7.9,0,0,9164.2,57405,f73626c
tile-so25,tile,sign-off (full with --record via make signoff in top-r15's build; SIGNOFF PASS; 28 pass),68.6,0.0,6.2,,0,3670.0,23335,f73626c
top-so26,top,sign-off (full with --record via make signoff on top-r15; SIGNOFF PASS; 29 pass),18.0,0.0,7.9,,0,9164.2,57405,f73626c
tile-so26,tile,sign-off --release at 36a1180 on top-r15's build (SIGNOFF PASS; 29 pass with record),68.6,0.0,6.2,,0,3670.0,23335,36a1180
top-so27,top,sign-off --release at 36a1180 on top-r15 (SIGNOFF PASS; 30 pass with record and levels),18.0,0.0,7.9,,0,9164.2,57405,36a1180
top-r16,top,make signoff from 11:00 in a new clone of d9d87b2 (weight reader arbitration in cycles) with tile and tech stages copied from top-r15's build; 2905/501/117 hold buffers at tree/global route/ECO; 1 leaf net split; 0 router violations,15.1,0.0,-4.2,,0,9362.6,60181,d9d87b2
tile-so27,tile,sign-off (full with --record via make signoff in top-r16's build; SIGNOFF PASS; 28 pass),68.6,0.0,6.2,,0,3670.0,23335,d9d87b2
top-so28,top,sign-off (full with --record via make signoff on top-r16; FAIL slack: hold -4.2 ps at FF on 2 endpoints in g_wgt[2].u_wgt_reader.g_entry[2]; 28 pass),15.1,0.0,-4.2,,0,9362.6,60181,d9d87b2
top-r17,top,copy of top-r16's build with the ECO hold margin at 20 ps (uncommitted); 9900 endpoints below the margin on the routed extraction against 117 at 10 ps; stopped in the hold repair,34.4,0.0,3.2,,,,,uncommitted (after 1ba3930)
top-r18,top,top-r16's build (copy) through the new hold trim stage and final stage by make signoff at 646e4c4; 4 registers LVT to RVT; hold -4.2 to +5.2 ps; no wire changed,15.1,0.0,5.2,,0,9362.6,60181,646e4c4
tile-so28,tile,sign-off (full with --record via make signoff in top-r18's build with the first form of the trim; SIGNOFF PASS; 28 pass),68.6,0.0,6.2,,0,3670.0,23335,5deb193
top-so29,top,sign-off (full with --record via make signoff on top-r18's first form; FAIL routing (min-area and corner spacing on M2-M6) and lvs (14 wires missing from the GDS) since the trim wrote its database after extraction; slack failed only on the pending row),15.1,0.0,5.2,,,9362.6,60181,5deb193
tile-so29,tile,sign-off (full with --record via make signoff in top-r18's build; SIGNOFF PASS; 28 pass),68.6,0.0,6.2,,0,3670.0,23335,646e4c4
top-so30,top,sign-off (full with --record via make signoff on top-r18; slack failed only on the pending row sce_top:slack (nothing fails under it); 28 pass),15.1,0.0,5.2,,0,9362.6,60181,646e4c4
top-so31,top,sign-off (full with --record by signoff run on top-r18's build after the pending rows sce_top:slack and flat_timing were removed; SIGNOFF PASS; 29 pass),15.1,0.0,5.2,,0,9362.6,60181,78b0391
top-r19,top,make signoff from an empty build folder at 6a89a41 from 17:20; every database through final byte for byte as top-r16/top-r18; views at 20:35; own checks stopped unfinished after top-so32,15.1,0.0,5.2,,0,9362.6,60181,6a89a41
tile-so30,tile,sign-off (full with --record via make signoff in top-r19's build; SIGNOFF PASS; 28 pass),68.6,0.0,6.2,,0,3670.0,23335,6a89a41
top-so32,top,sign-off (full with --record via make signoff on top-r19; SIGNOFF PASS; 29 pass),15.1,0.0,5.2,,0,9362.6,60181,6a89a41
