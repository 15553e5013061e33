level,run,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,cells
lane_tile,002,place,61.9,0,-8.1,0,not run,4213.3,32414
lane_tile,003,place,61.7,0,-9.8,not run,not run,4027.5,30845
rxdsp,004,stitch (detailed placement failed),-517.9,-53765.5,-5.9,not run,not run,5200.4,33519
lane_tile,005,place,45.9,0,-10.2,0,not run,3719.7,28386
rxdsp,005,place,-159.1,-4867.0,-5.8,not finished,not run,4129.2,23589
rxdsp,006,place (detailed placement failed),-121.2,-7309.3,not run,not run,not run,not run,not run
lane_tile,006,stitch (ci-place),47.4,0,-10.4,not run,not run,3719.6,28385
lane_tile,007,place and global route,70.7,0,-10.0,0,not run,3749.1,28610
rxdsp,007,global route (placement diverged),-147.4,-324.1,-6.0,84723,not run,4164.6,22649
rxdsp,008,global route (placement diverged),-10.8,-40.2,-6.4,106548 (97440 with M6 and M7 at 0.10),not run,4207.1,23106
rxdsp,009,global route of the run-009 placement (tile view with M5 strip),-161.5,-1117.4,-6.4,2550,not run,4323.0,23456
lane_tile,010,GDS and whole sign-off (first),50.7,0,-4.2,0,0,3961.4,28020
lane_tile,010,GDS and whole sign-off (SIGNOFF PASS),48.3,0,5.6,0,0,3959.6,28020
rxdsp,012,placement (keep_resize_below_overflow 0),-108.7,-722.7,-7.9,not run,not run,4669.1,22822
rxdsp,012,clock tree with branch balance,-1.4,-1.4,-161.1,not run,not run,not run,not run
rxdsp,012,global route after repair (estimate),-393.7,-9709.1,-116.1,0,not run,not run,not run
rxdsp,012,detailed route stopped in iteration 19,not run,not run,not run,0,49,not run,not run
rxdsp,013,detailed route of the run-012 global route (16 iterations),not run,not run,not run,0,49,not run,not run
rxdsp,013,GDS and whole sign-off (cleanup round 1),-608.8,-24880,-142.7,0,28 router (47 DRC),6012.2,36283
rxdsp,014,placement with register regions (platform wire estimate; DPL-0036),-340.1,-31443.6,not run,not run,not run,not run,not run
rxdsp,014,placement with register regions (M6 and M7 estimate; DPL-0036 on 559 cells),-59.4,-7824.3,not run,not run,not run,not run,not run
rxdsp,017,placement with repeaters in every channel (4608; ideal clocks),6.9,0,-5.7,not run,not run,4624.3,25348
rxdsp,017,global route with repeaters in every channel (clock spine; new grid),-298.1,-5245.1,-181.6,0,not run,not run,not run
rxdsp,017,placement with repeaters at most 150 um apart (1800; ideal clocks),16.7,0,-5.9,not run,not run,4543.8,23571
rxdsp,017,global route with repeaters at most 150 um apart (cells pulled in at their placed height),-508.1,-4437.6,-141.5,0,not run,not run,not run
rxdsp,017,global route with pulled cells settled between their neighbours,-496.7,-5250.4,-163.7,0,not run,not run,not run
rxdsp,017,global route with every region cell legalized in its region (35 um legalization; hold cap 15%),-36.2,-132.5,-45.0,0,not run,not run,not run
lane_tile,018,whole sign-off of the run-010 layout with the top's via-stack sites as IR sources (SIGNOFF PASS; IR 0.54%),48.3,0,5.6,0,0,not run,not run
rxdsp,017,detailed route (16 iterations; 14767 to 20 violations),not run,not run,not run,0,20,not run,not run
rxdsp,017,partial sign-off of the detailed route before cleanup (copy of the build),-187.8,-2311.7,-40.3,0,17 router,not run,34933
rxdsp,020,route ECO on the run-017 route (stopped in detailed route at 20.5 GB; repair: 875 cells added),not run,not run,not run,not run,not run,not run,not run
lane_tile,019,whole sign-off of the run-010 layout again with views written without port drivers (SIGNOFF PASS),48.3,0,5.6,0,0,6805.2,not run
rxdsp,019,placement with pair sums in 40.5 um bands of 3.888 um channels and a tie cell per tied pin (ideal clocks),-2.5,-2.5,-6.0,not run,not run,4520.3,23722
rxdsp,019,clock tree with aclk taps by region (8624 hold buffers at a 25% cap),6.2,0,10.0,not run,not run,not run,not run
rxdsp,019,global route (estimates),-24.3,-50.4,-51.5,0,not run,not run,37402
rxdsp,021,clock tree with the top's scan chains by clock branch (3488 hold buffers),7.8,0,10.0,not run,not run,not run,not run
rxdsp,021,global route (estimates),-24.8,-37.6,-38.1,0,not run,not run,30827
rxdsp,021,detailed route (cut off after iteration 3; 16912 to 2304 violations),not run,not run,not run,0,2304,not run,not run
rxdsp,022,clock tree with the library's hold buffers (1498 HB4xp67),6.9,0,1.1,not run,not run,not run,not run
rxdsp,022,global route (estimates),-7.5,-10.7,-34.4,0,not run,not run,28291
rxdsp,023,global route (estimates; pair band at 45%),-10.0,-10.0,-61.3,0,not run,not run,not run
rxdsp,022,detailed route (16 iterations),not run,not run,not run,0,92,not run,28291
rxdsp,022,route ECO stage (crashed in its detailed route: 2178085 violations in the first pass),not run,not run,not run,not run,not run,not run,not run
rxdsp,022,sign-off of the detailed route without repair (SIGNOFF OPEN),-23.1,-38.3,-60.6,0,92,5113.3,28291
rxdsp,024,route ECO stage on run 022 with guides kept only on the 1412 nets to route again (stopped at 794448 violations halfway through the first pass),not run,not run,not run,not run,not run,not run,not run
rxdsp,025,detailed route of run 022's unchanged drt.odb read back (stopped at 212 violations at 40% of the first pass),not run,not run,not run,not run,212,not run,not run
rxdsp,026,route ECO stage on run 022 with the new cells' supplies connected before the route (stopped at 805172 violations at 30% of the first pass),not run,not run,not run,not run,not run,not run,not run
rxdsp,027,extraction then detailed route of run 022's unchanged drt.odb in one session (stopped at 847158 violations at 30% of the first pass),not run,not run,not run,not run,not run,not run,not run
rxdsp,027,route ECO stage on run 022 with extraction in its own stage (figures before repair; stopped in its third pass: 16570 then 3795 violations),-34.3,-49.8,-66.3,not run,not run,not run,not run
rxdsp,028,global route (estimates; port buffers; spine at 60% height),-14.6,-18.0,-55.5,0,not run,not run,27210
rxdsp,028,detailed route (16 iterations; extracted; hold worst of SS and FF),-67.8,-161.5,-109.8,0,170,not run,27210
rxdsp,028,route ECO stage (801 cells added; extracted after its route),-206.0,-3562.2,1.8,0,30,not run,28011
rxdsp,028,sign-off after the route ECO stage (SIGNOFF OPEN),-206.0,-3539.0,3.9,0,30,5074.6,28011
rxdsp,029,global route (estimates; planned chains' nets held from repair until global route),-11.2,-35.7,-40.6,0,not run,not run,26879
rxdsp,029,detailed route (stopped after 4 iterations for run 030: 14507 then 3502; 3140; 829 violations),not run,not run,not run,0,829,not run,26879
rxdsp,030,global route (estimates; a planned BUFx4 at the start of each chain; floorplan to global route at 3 threads),-18.6,-35.4,-33.6,0,not run,not run,27293
rxdsp,030,detailed route (16 iterations; extracted; hold worst of SS and FF),-45.7,-226.5,-28.4,0,12,not run,27293
rxdsp,030,route ECO stage (219 cells added; 587 nets routed again; extracted after its route),-954.3,-9509.9,3.8,0,19,not run,27512
rxdsp,030,sign-off after the route ECO stage (SIGNOFF OPEN),-954.3,-9502.0,-1.8,0,18,4887.3,27512
rxdsp,031,route ECO stage on run 030's detailed route (incremental global route without capacity; 23 nm V2 keep-out; 219 cells added; 587 nets routed again; extracted after its route),-7.2,-15.7,2.8,0,60,not run,27512
rxdsp,031,sign-off after the route ECO stage (SIGNOFF OPEN),-4.5,-8.5,-1.8,0,60,4887.3,27512
rxdsp,032,route ECO stage on run 030's detailed route (M3 keep-out at the tiles' west edges; repair margins; 800 cells added; stopped by DRT-0218 before the detailed route),not run,not run,not run,0,not run,not run,not run
rxdsp,033,second route ECO round on run 031's route (tiles' clock pins: 5 delay buffers removed; repair with 10% slew and capacitance margins: 266 cells added; 600 nets routed again; stopped with 3408 router violations after 11 passes),not run,not run,not run,0,3408,not run,not run
rxdsp,034,second route ECO round on run 031's route (tiles' clock pins: 5 delay buffers removed; repair to hold 10 ps and setup 5 ps at the bare slew and capacitance limits; 125 cells added; 309 nets routed again; extracted after its route; not signed off; flat skew 149.8 ps),-29.6,-58.5,-42.0,0,32,not run,not run
rxdsp,035,second route ECO round on run 031's route (repair to hold 10 ps and setup 5 ps at the bare slew and capacitance limits; M3 keep-out at the tiles' west edges; 137 cells added; 331 nets routed again; extracted after its route),3.6,0.0,9.8,0,72,not run,not run
rxdsp,035,sign-off after the second route ECO round (SIGNOFF FAIL: drc),-0.2,-0.2,1.2,0,72,4902.6,27649
rxdsp,036,third route ECO round on run 035's route (4 tile clock delay buffers removed; tile 3's cross-tile buffer made BUFx12f and legalized 24 um away; 21 slew drivers stepped up (2 of them twice) and a buffer on one net; repair to setup 12 ps and hold 10 ps; 13 cells added; 224 nets routed again; 32 router iterations),-2.6,-2.6,-3.7,0,1,not run,not run
rxdsp,036,sign-off after the third route ECO round (SIGNOFF FAIL: drc pending row with nothing left to cover; open slack hold -3.7 ps at FF and 4 slew pins),5.2,0.0,-3.7,0,1,4905.0,27658
rxdsp,037,fourth route ECO round on run 036's route (tile 3's clock chain drives its pin directly; 4 slew drivers stepped up; 1 cell added; 28 nets routed again),14.0,0.0,10.1,0,0,not run,not run
rxdsp,037,sign-off after the fourth route ECO round (SIGNOFF OPEN: ir and one slew pin),6.1,0.0,0.7,0,0,4905.1,27658
rxdsp,038,fifth route ECO round on run 037's route (one slew driver BUFx6f to BUFx12f: that pin 338.4 ps against 325.8 ps; not kept in the flow),14.0,0.0,9.7,0,0,not run,not run
rxdsp,039,fifth route ECO round on run 037's route (one net over the slew limit split behind a BUFx6f in the channel between tiles 2 and 3; 1 hold buffer added; 4 nets routed again),14.0,0.0,9.7,0,0,not run,not run
rxdsp,039,sign-off after the fifth route ECO round (SIGNOFF OPEN: ir),6.1,0.0,0.9,0,0,4905.4,27660
rxdsp,040,global route (make signoff from an empty build at 12 threads; source buffers by net name; delay buffers held through mirroring; every via stack over the tiles),-8.3,-15.8,-17.3,0,not run,not run,27138
rxdsp,040,detailed route (16 iterations; extracted; hold worst of SS and FF; 337 pins over the slew limit),-93.0,-523.0,-28.0,0,24,not run,not run
rxdsp,040,first route ECO round (428 cells added; 1012 nets routed again; did not converge: 8939 router violations; the grid with every stack over the tiles abandoned),-74.6,-189.0,1.0,0,8939,not run,not run
rxdsp,041,global route (run 040's floorplan and clock tree with run 039's grid; make signoff at 12 threads),-28.6,-35.7,-42.1,0,not run,not run,27152
rxdsp,041,detailed route (16 iterations; extracted; hold worst of SS and FF; 332 pins over the slew limit),-82.8,-622.6,-36.2,0,20,not run,not run
rxdsp,041,first route ECO round (671 cells added: 550 hold buffers; 1507 nets routed again; stopped after 11 iterations at 12240 router violations; cause traced to the west spine nets' detours in global route),not run,not run,not run,0,12240,not run,not run
rxdsp,042,global route (run 041's floorplan with two via stacks on the mid-height VSS strap; make signoff at 14 threads),-5.7,-6.4,-32.1,0,not run,not run,27130
rxdsp,042,detailed route (16 iterations; extracted; hold worst of SS and FF; 351 pins over the slew limit),-94.0,-532.7,-32.0,0,26,not run,not run
rxdsp,042,first route ECO round on 4e0da18 (setup repair without buffer removal; 520 cells added: 412 hold buffers; 1203 nets routed again; stopped before its detailed route ended),not run,not run,not run,0,not run,not run,not run
rxdsp,042,first route ECO round on 469ccfb (20 clock delay buffers removed; 231 cells added: 121 hold buffers; 582 nets routed again; one DRT-1231 retry; stopped after 2 iterations at 12244 router violations),not run,not run,not run,0,12244,not run,not run
lane_tile,043,whole sign-off of the tile built from an empty build at 12 threads (flow unchanged; SIGNOFF PASS with the figures of run 010),48.3,0.0,5.6,0,0,3959.6,not run
rxdsp,043,global route (window region on the SRAMs' pin side; 57 ps setup uncertainty between clk and aclk; make signoff from an empty build at 12 threads),-9.7,-19.6,-52.0,0,not run,4841.8,27189
rxdsp,043,detailed route (16 iterations; extracted; hold worst of SS and FF; 295 pins over the slew limit),-64.9,-438.2,-27.2,0,17,not run,not run
rxdsp,043,first route ECO round (every signal net routed again from its guide; 12 clock delay buffers removed; 317 cells added: 206 hold buffers; 16 iterations),-26.2,-89.8,3.9,0,114,not run,not run
rxdsp,043,second route ECO round (2 clock delay buffers removed; 106 cells added: 83 hold buffers; 556 nets routed again; two DRT-1231 stops on u_ingress pins; did not converge: 895 router violations after 16 iterations; run stopped),-1.5,-1.5,9.3,0,895,not run,not run
rxdsp,043,third route ECO round (3 tile clock delay buffers removed; 64 cells added: 62 hold buffers; 638 nets routed again; 32 iterations),-13.5,-18.6,9.7,0,1,not run,not run
rxdsp,043,fourth route ECO round (1 clock delay buffer removed; 8 cells added; 124 nets routed again; 32 iterations),9.6,0.0,10.0,0,5,not run,not run
rxdsp,043,fifth route ECO round (5 cells added; 27 nets routed again; 32 iterations; 4 pins over the slew limit),-3.6,-4.9,9.3,0,1,not run,not run
rxdsp,043,whole sign-off of the final layout (SIGNOFF FAIL: setup at SS on one input path; 4 slew pins; one M3 short; IR open; flat run fails at SS on the same path and the stall path and skew 106.3 ps),-26.1,-26.1,10.0,0,1,4906.3,not run
rxdsp,044,sixth route ECO round on run 043's route (first attempt with 27 new BUFx2 on input ports stopped at 306 router violations after 16 iterations; second: 26 input ports' hold buffers stepped down; 2 stall broadcast buffers made BUFx12f; 2 tile clock delay buffers removed; 1 clock gate delay buffer added; M3 keep-out at a VDD via stack; 2 cells added; 34 resized; 102 nets routed again; 32 iterations),4.7,0.0,10.0,0,31,not run,not run
rxdsp,044,whole sign-off of the final layout (SIGNOFF FAIL: 3 slew pins at 323 ps; 31 router-rule violations; 6 LVS shorts and 6 DRC markers in pair channel 1; IR open; flat run fails at SS on the stall path into tile 7 (-24.9 ps); flat skew 89.3 ps),4.7,0.0,10.0,0,31,4906.0,not run
rxdsp,045,seventh route ECO round on run 044's route (first attempt with a second detailed route over 401 nets around 13 violations ended at 218 and was not used; second: stall broadcast's east half behind a new INVx6 beside its register; the sixth round's M3 keep-out out; 2 cells added; 1 resized; 104 nets routed again; 32 iterations),12.5,0.0,10.0,0,13,not run,not run
rxdsp,045,whole sign-off of the final layout (SIGNOFF FAIL: 1 slew pin at 323.1 ps; 13 router-rule violations and 1 LVS short at pair channel 1's strap via stacks; DRC passes; IR open; flat run passes at SS and FF: stall +254.3 ps; skew 87.1 ps),12.5,0.0,10.0,0,13,4906.3,not run
