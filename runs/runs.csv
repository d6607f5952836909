run,commit,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
synth-slice-d4,770584e,pingo_slice,synthesis (depth 4),-,-,-,-,-,11272 cells,slice_first_pass
synth-slice-d8,9d0f7ed,pingo_slice,synthesis (depth 8),-,-,-,-,-,13314 cells,slice_first_pass
pd-slice-1,9d0f7ed,pingo_slice,placement,+11.8,0,+8.7,-,-,6686,slice_first_pass
pd-slice-1,9d0f7ed,pingo_slice,clock tree,-1.7,-3.3,+4.7,-,-,-,slice_first_pass
pd-slice-1,9d0f7ed,pingo_slice,global route,+5.1,0,+5.0,-,-,-,slice_first_pass
pd-slice-1,9d0f7ed,pingo_slice,detailed route and extraction,+65.3,0,-22.5,-,0,7080,slice_first_pass
signoff-slice-1,9d0f7ed,pingo_slice,whole sign-off run,-25.7,-995.7,+0.4,-,0 (drc pass),cell area 3089,slice_signoff_1
synth-top-1,9cf9c92,pingo_gse,synthesis,-,-,-,-,-,37153 cells,top_first_placement
pd-top-standin,9cf9c92,pingo_gse,placement (slice stand-in),-229.7,-184367,+23.5,-,-,107066,top_first_placement
pd-top-1,d3ab862,pingo_gse,placement (slice abstract),-225,-56000,-1.9,-,-,106857,top_first_placement
pd-top-2,9b08d81,pingo_gse,placement (slice abstract),-18.5,-186,-0.3,-,-,50179 cells,top_second_placement
pd-slice-2,35c05bf,pingo_slice,placement,+12.0,0,+9.4,-,-,6690,slice_second_pass
pd-slice-2,35c05bf,pingo_slice,clock tree,+11.8,0,+4.0,-,-,-,slice_second_pass
pd-slice-2,35c05bf,pingo_slice,global route,+5.4,0,+5.1,-,-,-,slice_second_pass
pd-slice-2,35c05bf,pingo_slice,detailed route and extraction,-24.2,-832,-0.2,-,0,7073,slice_second_pass
pd-slice-2,35c05bf,pingo_slice,"ECO, sizing only",-12.4,-138,+0.9,-,0,-,slice_second_pass
pd-slice-2,35c05bf,pingo_slice,"ECO, buffering, 50 ps margin",+12.3,0,+2.4,-,0,7102,slice_second_pass
signoff-slice-2,35c05bf,pingo_slice,whole sign-off run (first ECO),-12.4,-137.7,+0.9,-,0 (drc pass),cell area 3110,slice_second_pass
signoff-slice-3,35c05bf,pingo_slice,whole sign-off run (second ECO),+12.3,0,+2.4,-,0 (drc pass),cell area 3111,slice_second_pass
signoff-slice-4,35c05bf,pingo_slice,whole sign-off run: SIGNOFF PASS,+12.3,0,+2.4,-,0 (drc pass),cell area 3111,slice_second_pass
pd-top-3,146da49,pingo_gse,placement,-24.6,-1118,0,-,-,54803 cells,top_first_route
pd-top-3,146da49,pingo_gse,clock tree,-145.0,-48902,0,-,-,69064 cells,top_first_route
pd-top-3,f5984c2,pingo_gse,global route (stopped),-373.6,-307209,-271.5,211015,-,69064 cells,top_first_route
pd-top-3b,4ade9a6,pingo_gse,clock tree (tree held during repair),-110.5,-33284,0,-,-,69610 cells,top_first_route
pd-top-3b,b0b885a,pingo_gse,global route,-310.6,-,-,109,-,69610 cells,top_first_route
pd-top-b1,4ade9a6+route,pingo_gse,global route (clock nets on M4 to M7),-351.4,-221397,-174.3,66,-,69610 cells,top_second_route
pd-top-b2,4ade9a6+clock,pingo_gse,global route (register trees from the trunk's middle),-328.6,-342443,-223.6,107,-,69042 cells,top_second_route
pd-top-B,d531f03 (stock clock stage),pingo_gse,global route (narrow spine stacks),-333.7,-394802,-272.9,291,-,69618 cells,top_second_route
pd-top-4,d531f03,pingo_gse,clock tree (H-tree),-98.1,-53508,0,-,-,66322 cells,top_second_route
pd-top-4,d531f03,pingo_gse,global route,-324.5,-200065,-104.3,258,-,66322 cells,top_second_route
pd-top-4,d531f03,pingo_gse,detailed route (iterations 0 to 3) and sign-off,-531.5,-438649,-131.1,-,2832,66322 cells,top_second_route
pd-top-C3,0bbe330,pingo_gse,clock tree (columns balanced),-62.7,-27719,0,-,-,60865 cells,top_second_route
pd-top-C3,0bbe330,pingo_gse,global route,-439.4,-225183,-131.3,9,-,60865 cells,top_second_route
pd-top-D,cb0c370,pingo_gse,clock tree,-56.0,-15273,0,-,-,61893 cells,top_second_route
pd-top-D,cb0c370,pingo_gse,global route,-350.5,-219544,-88.9,65,-,61893 cells,top_second_route
synth-top-5,3524725,pingo_gse,synthesis,-,-,-,-,-,37755 cells,top_third_route
pd-top-5,3524725,pingo_gse,placement,-37.1,-5198,0,-,-,55063 cells,top_third_route
pd-top-5,6922166,pingo_gse,clock tree,-122.0,-67525,0,-,-,62617 cells,top_third_route
pd-top-5,01280fd,pingo_gse,global route (taps balanced; the stage before its last two fixes; no repair),-309.8,-231655,-90.4,49,-,62690 cells,top_third_route
pd-top-E,01280fd,pingo_gse,global route of pd-top-5's clock tree with setup repair (hold repair stopped),-304.6,-231919,-86.2,49,-,-,top_third_route
pd-top-F,4b6f063,pingo_gse,clock tree on pd-top-5's placement (gate clusters within 50 um),-118.8,-68293,0,-,-,61277 cells,top_third_route
pd-top-5,01280fd,pingo_gse,detailed route (nine iterations) and sign-off,-387.8,-409480,-122.4,-,2,62690 cells,top_third_route
pd-top-H,5db3c63,pingo_gse,placement with a tie cell for each load,-20.4,-140,0,-,-,55200 cells,top_third_route
pd-top-J,378ffc5,pingo_gse,placement with 1999 port registers held under their pins (place stage change not committed),-91.1,-16660,0,-,-,54802 cells,top_fourth_route
pd-top-J,378ffc5,pingo_gse,clock tree on trial J's placement,-156.9,-91188,0,-,-,59643 cells,top_fourth_route
pd-top-K4,40dd7d3,pingo_gse,ECO repair on pd-top-5's routed layout (before its detailed route),-367.2,-292184,0,8957,-,70216 cells,top_fourth_route
pd-top-6,5beb996,pingo_gse,placement (make signoff in a fresh clone),-18.0,-247,0,-,-,55308 cells,top_fourth_route
pd-top-6,5beb996,pingo_gse,clock tree,-59.5,-26934,0,-,-,61531 cells,top_fourth_route
pd-top-6,5beb996,pingo_gse,global route (taps balanced; design repair only),-291.5,-215628,-67.5,82,-,62304 cells,top_fourth_route
pd-top-6,26de216,pingo_gse,detailed route (twenty iterations; no ECO),-438.8,-504708,-130.6,-,4,62304 cells,top_fourth_route
pd-top-6,26de216,pingo_gse,sign-off (SIGNOFF OPEN; 23 passed),-414.9,-494800,-80.2,-,4863,62304 cells,top_fourth_route
pd-top-7,a2c2f0c,pingo_gse,placement (RTL of 908f617),-75.4,-2349,-7.5,-,-,57340 cells,top_closure_1
pd-top-7,a2c2f0c,pingo_gse,clock tree,-120.4,-77051,0,-,-,71330 cells,top_closure_1
pd-top-7,2c0912c,pingo_gse,global route (taps balanced; design repair only),-218.5,-185886,-58.0,94,-,72132 cells,top_closure_1
trial-L,a2c2f0c,pingo_gse,placement (pd-top-7 netlist; lane regions),-82.2,-12066,0,-,-,60190 cells,top_closure_1
pd-top-8,de0fc49,pingo_gse,placement (lane regions set after the first placement),-73.1,-17328,-2.2,-,-,61306 cells,top_closure_1
pd-top-8,de0fc49,pingo_gse,clock tree,-39.3,-18591,0,-,-,73006 cells,top_closure_1
pd-top-8,de0fc49,pingo_gse,global route (stopped on overflow; no repair),-445.8,-292993,-30.9,10183,-,73006 cells,top_closure_1
pd-top-9,8ed3b9a,pingo_gse,placement (lane regions; control copies outside),-191.7,-133209,0,-,-,62760 cells,top_closure_1
pd-top-9,8ed3b9a,pingo_gse,clock tree,-265.2,-248709,0,-,-,74563 cells,top_closure_1
pd-top-10,3390f8b,pingo_gse,placement (no regions),-88.9,-370,0,-,-,59970 cells,top_closure_1
pd-top-10,3390f8b,pingo_gse,clock tree,-160.7,-96106,0,-,-,75583 cells,top_closure_1
pd-top-11,8fb1285,pingo_gse,placement (gat_ready buffered per lane),-79.2,-54215,0,-,-,59978 cells,top_closure_1
pd-top-11,46aa927,pingo_gse,clock tree,-151.6,-121565,0,-,-,75844 cells,top_closure_1
pd-top-10,3390f8b,pingo_gse,global route (taps balanced; design repair only),-441.5,-203586,-49.9,97,-,76451 cells,top_closure_1
pd-top-11,46aa927,pingo_gse,global route (taps and trees balanced; design repair only),-280.8,-238840,-73.6,191,-,76847 cells,top_closure_1
trial-R,7642af1,pingo_gse,global route of pd-top-11's clock tree with clock nets on M5 to M7,-323.5,-257512,-79.4,200,-,76837 cells,top_closure_1
pd-top-12,c6f5f48,pingo_gse,placement (north strip kept free),-14.9,-453,-0.3,-,-,60028 cells,top_closure_1
pd-top-12,c6f5f48,pingo_gse,clock tree,-84.5,-50956,0,-,-,75054 cells,top_closure_1
pd-top-12,c6f5f48,pingo_gse,global route (taps and trees balanced; clock nets on M5 to M7; design repair only),-261.0,-203210,-46.0,326,-,76019 cells,top_closure_1
pd-top-13,d9a4526,pingo_gse,placement (scatter lanes' own valid bits),-171.5,-907,0,-,-,60460 cells,top_closure_1
pd-top-13,d9a4526,pingo_gse,clock tree,-163.3,-107110,0,-,-,76141 cells,top_closure_1
pd-top-13,d9a4526,pingo_gse,global route (taps and trees balanced; clock nets on M5 to M7; design repair only),-492.8,-194177,-48.9,321,-,77221 cells,top_closure_1
trial RA,d9a4526,pingo_gse,global route of pd-top-13's clock tree as the flow routed it (before repair),-576.2,-219211,-47.9,321,-,76141 cells,top_closure_2
trial RA,d9a4526,pingo_gse,global route of pd-top-13's clock tree with resistance-aware layers (before repair),-240.8,-135468,-33.6,350,-,76141 cells,top_closure_2
pd-top-14,ed403d4,pingo_gse,placement (lane-formed sca_ready copies),-39.5,-2351,0,-,-,60474 cells,top_closure_2
pd-top-14,ed403d4,pingo_gse,clock tree (stopped in global route when the flow changed),-114.4,-71889,0,-,-,75288 cells,top_closure_2
pd-top-15,560fe40,pingo_gse,placement (two-register head),-348.2,-115353,0,-,-,60547 cells,top_closure_2
pd-top-16,aec6d69,pingo_gse,placement (head registers under their pins),-94.5,-738,-2.6,-,-,56443 cells,top_closure_2
pd-top-17,6343fc6,pingo_gse,clock tree,-170.6,-3254,0,-,-,70383 cells,top_closure_2
pd-top-17,6343fc6,pingo_gse,global route (resistance-aware; stopped on overflow before repair),-310.1,-53556,-42.8,1016,-,70383 cells,top_closure_2
pd-top-18,8c0de05,pingo_gse,placement (heads over gather and scatter pins),0.0,0,0,-,-,56409 cells,top_closure_2
pd-top-18,8c0de05,pingo_gse,clock tree,-42.5,-330,0,-,-,70457 cells,top_closure_2
pd-top-18,8c0de05,pingo_gse,global route (stopped on overflow before repair),-243.4,-54448,-73.5,769,-,70457 cells,top_closure_2
pd-top-19,4bfa425,pingo_gse,placement (heads on enable multiplexers; stopped by hand),-230.6,-2348,0,-,-,60634 cells,top_closure_2
pd-top-20,ec913c7,pingo_gse,placement,-15.6,-122,0,-,-,60306 cells,top_closure_2
pd-top-20,ec913c7,pingo_gse,clock tree,-43.8,-79,0,-,-,72543 cells,top_closure_2
pd-top-20,ec913c7,pingo_gse,global route (resistance-aware; before repair),-176.8,-40747,-45.8,59,-,72543 cells,top_closure_2
pd-top-20,ec913c7,pingo_gse,global route (trees balanced; design repair),-169.8,-33614,-32.5,59,-,73213 cells,top_closure_2
pd-top-20,ec913c7,pingo_gse,global route (setup repair of five passes; stopped in hold repair),-52.3,-411,-32.5,59,-,73273 cells,top_closure_2
trial T,581ce69,pingo_gse,global route as before on pd-top-20's commit (trees balanced; design repair; stopped there),-342.9,-54038,-50.7,267,-,73303 cells,top_closure_2
pd-top-21,c6d3191,pingo_gse,placement (counters under their pins; chain ends at the west pins),0.0,0,0,-,-,60341 cells,top_closure_2
pd-top-21,c6d3191,pingo_gse,clock tree,-0.1,-0.1,0,-,-,72911 cells,top_closure_2
pd-top-21,ecc63b2,pingo_gse,global route (resistance-aware; before repair),-21.7,-129,-5.4,0,-,72911 cells,top_closure_2
pd-top-21,ecc63b2,pingo_gse,global route (setup repair; stopped by a segmentation fault after hold repair),0.0,0,-7.0,0,-,73115 cells,top_closure_2
pd-top-22,8b0ac0d,pingo_gse,global route (resistance-aware; trees balanced; design; setup and hold repair),0.0,0,-7.0,0,-,73951 cells,top_closure_2
pd-top-22,8b0ac0d,pingo_gse,detailed route (20 iterations at 12 threads; extracted; no ECO),-225.5,-18093,-10.8,-,0,73951 cells,top_closure_2
rebuild-slice,ac920d5,pingo_slice,"detailed route, then ECO (rebuild on a new machine, 12 threads)",+12.3,0,+2.4,-,-,13438 cells at synthesis,top_closure_3
pd-top-23,af946cd,pingo_gse,placement (drain buffer; drn_ready at the centre; stopped),-10.5,-264.8,0,-,-,62550 cells,top_closure_3
pd-top-24,49809fa,pingo_gse,placement (drn_ready with the drain),0.0,0,0,-,-,62598 cells,top_closure_3
pd-top-24,49809fa,pingo_gse,clock tree,0.0,0,0,-,-,75183 cells,top_closure_3
pd-top-24,49809fa,pingo_gse,"global route (before repair)",-16.3,-101.1,-8.9,0,-,75183 cells,top_closure_3
pd-top-24,49809fa,pingo_gse,"global route (setup repair to 0 ps, hold repair)",+0.2,0,-1.8,0,-,77066 cells,top_closure_3
pd-top-25,fecfdbc,pingo_gse,"global route (setup repair to a 40 ps margin, hold repair)",+27.5,0,-1.8,0,-,77134 cells,top_closure_3
pd-top-25,fecfdbc,pingo_gse,"detailed route (19 iterations at 12 threads; extracted; no ECO)",-89.2,-6616.1,-13.7,-,0,77134 cells,top_closure_3
pd-top-25,fecfdbc,pingo_gse,"ECO stage (repair met on its own timer; reroute of 2,909 nets stopped at its second iteration)",0.0,0,0.0,-,33577 after the first iteration,78469 cells,top_closure_3
pd-top-25,fecfdbc,pingo_gse,"whole sign-off run: SIGNOFF OPEN (26 passed; open: drc, slack, electrical)",-89.2,-6584,-13.8,-,4233 (M4.W.3 on nested SRAMs),cell area 11609,top_closure_3
signoff-slice-5,fecfdbc,pingo_slice,whole sign-off run: SIGNOFF PASS (28 passed),+12.3,0,+2.4,-,0 (drc pass),cell area 3111,top_closure_3
pd-top-26,f0a2a46,pingo_gse,placement,0.0,0,0.0,-,-,63181 cells,top_closure_4
pd-top-26,f0a2a46,pingo_gse,clock tree,0.0,0,0.0,-,-,75853 cells,top_closure_4
pd-top-26,f0a2a46,pingo_gse,"global route (before repair)",-12.8,-145.4,-2.7,0,-,75853 cells,top_closure_4
pd-top-26,f0a2a46,pingo_gse,"global route (setup repair to a 40 ps margin, 90 ps into the slices; hold repair, 35 ps more on core inputs)",-5.0,-5.0,0.0,0,-,79810 cells,top_closure_4
pd-top-26,f0a2a46,pingo_gse,"detailed route (20 iterations at 12 threads, the limit; extracted; no ECO)",-91.3,-8137.0,0.0,-,13,79810 cells,top_closure_4
pd-top-26,f0a2a46,pingo_gse,"ECO stage (repair to -0.1 ps on its own timer; reroute of 453 nets stopped in its fourth start after three DRT-1231 stops)",-0.1,-0.1,0.0,-,"20312 after the first iteration",79846 cells,top_closure_4
pd-top-26,f0a2a46,pingo_gse,"whole sign-off run, as routed (ECO_SKIP=1): SIGNOFF FAIL (23 passed; failed: routing, drc, lvs, levels; open: slack, electrical)",-91.3,-8106,+1.2,-,"13 router violations; 4647 M4.W.3 on nested SRAMs, 2 M4.AUX.3",cell area 11795,top_closure_4
signoff-slice-6,f0a2a46,pingo_slice,whole sign-off run on the current RTL (layout of signoff-slice-5): SIGNOFF PASS (28 passed),+12.3,0,+2.4,-,0 (drc pass),cell area 3111,top_closure_4
pd-top-26-eco-c1,15e3731,pingo_gse,"ECO stage on pd-top-26's route (general repair; 966 nets without wires; stopped in its second route session)",-,-,-,-,6779 at 40% of the first iteration,-,top_closure_5
pd-top-26-eco-c2,533d38c,pingo_gse,"ECO stage on pd-top-26's route (Vt swaps first, 217; 79 nets rerouted in the third session)",-52.4,-2511.1,0.0,-,0,79829 cells,top_closure_5
pd-top-26-eco-c2,533d38c,pingo_gse,"whole sign-off run: SIGNOFF OPEN (26 passed; open: drc, slack, electrical)",-52.4,-2369,+3.7,-,4647 (M4.W.3 on nested SRAMs),cell area 11800,top_closure_5
pd-top-26-eco-d,6d8c629,pingo_gse,"ECO round 1 (Vt passes on re-read parasitics) routed, extracted",-62.6,-675.2,0.0,-,0,79829 cells,top_closure_5
pd-top-26-eco-d,6d8c629,pingo_gse,"ECO round 1 Vt swaps on its extraction (169 cells, replace_cell)",0.0,0.0,0.0,-,0,79829 cells,top_closure_5
pd-top-r,15e3731,both,"make signoff from an empty build (clean clone): slice and top through global route identical to signoff-slice-5 and pd-top-26; stopped in its detailed route",-5.0,-5.0,0.0,0,-,79810 cells,top_closure_5
pd-top-26-eco-d,6d8c629,pingo_gse,"ECO round 2 (test_mode buffers by hand, 1 slew buffer) routed, Vt swaps on its extraction, final stage",+0.3,0.0,+3.5,-,0,79835 cells,top_closure_5
pd-top-26-eco-d,6d8c629,pingo_gse,"whole sign-off run: SIGNOFF OPEN (26 passed; open: drc, slack, electrical)",-1.2,-1.2,+3.5,-,4647 (M4.W.3 on nested SRAMs),cell area 11801,top_closure_5
pd-top-26-eco-d,1bfb1a8,both,"flat timing with the sign-off references and extraction (func SS setup, func FF hold)",-9.3,-91.6,-0.7,-,-,-,top_closure_6
pd-top-27,37a3be3,pingo_gse,placement (slice view at 150 ps),-13.7,-104.1,-2.4,-,-,69622 cells,top_closure_6
pd-top-27,37a3be3,pingo_gse,clock tree,-27.2,-422.9,0.0,-,-,80957 cells,top_closure_6
pd-top-27,37a3be3,pingo_gse,"global route: overflow 3865, stopped before repair",-391.1,-526694.5,-65.7,3865,-,80957 cells,top_closure_6
pd-top-28,502eca7,pingo_gse,placement (slice view at 250 ps),0.0,0,0.0,-,-,63151 cells,top_closure_6
pd-top-28,502eca7,pingo_gse,clock tree,0.0,0,0.0,-,-,75705 cells,top_closure_6
pd-top-28,502eca7,pingo_gse,"global route (before repair, layer RC scaled)",-72.7,-16725.9,-0.8,0,-,75705 cells,top_closure_6
pd-top-28,502eca7,pingo_gse,"global route (after repair; hold buffers on core inputs; detailed route stopped at its start)",-58.2,-311.9,-0.7,0,-,80091 cells,top_closure_6
pd-top-29,c2e9504,pingo_gse,"global route (after repair; hold on the scaled placement estimate, 1,093 hold buffers)",+17.0,0,-0.7,0,-,77294 cells,top_closure_6
pd-top-29,a3e5e6f,pingo_gse,"detailed route (20 iterations; extraction, flow timer)",-44.9,-1978.1,-5.9,-,6,77294 cells,top_closure_6
pd-top-29,a3e5e6f,pingo_gse,"ECO round 1 (31 slew and 106 hold buffers, 25 Vt swaps; route in 6 sessions, 5 DRT-1231 stops; extraction, then 87 Vt swaps)",+5.1,0,0.0,-,1,77431 cells,top_closure_7
pd-top-29,a3e5e6f,pingo_gse,"ECO round 2 (13 hold buffers, 1 slew buffer; route in 1 session; extraction)",+5.1,0,0.0,-,1,77445 cells,top_closure_7
pd-top-29,a3e5e6f,pingo_slice,"whole sign-off run in make signoff: SIGNOFF PASS (28 passed); signoff run --release: SIGNOFF PASS (29 passed)",+12.3,0,+2.4,-,0,20997 cells,top_closure_7
pd-top-29,a3e5e6f,pingo_gse,"whole sign-off run in make signoff: SIGNOFF FAIL (25 passed; failed: routing, slack (stale pending row); open: drc, electrical); timing met in both modes at every corner",+2.0,0,+3.1,-,1 router; 4647 (M4.W.3 on nested SRAMs),77445 cells,top_closure_7
pd-top-29,a3e5e6f,both,"own scripts in make signoff: flat timing (func and shift, SS and FF), withdrawn macro, Vt, floorplans, scan shift, four-state",+2.0,0,+2.4,-,-,-,top_closure_7
pd-top-29-eco-f,0284267,pingo_gse,"third ECO round by hand on pd-top-29's second-round database (3 slew buffers, 151 nets around the violation taken off; route 0 violations; extraction before its Vt swaps, then 566 swaps; not signed off)",-93.6,-7390.4,-42.2,-,0,77448 cells,top_closure_7
pd-top-30-eco,a37d35a,pingo_gse,"make signoff, ECO rounds from pd-top-29's routed database with 0284267 and 2ae6bd6: round 1 (31 slew and 106 hold buffers, 115 nets around 6 violations, 5 route sessions, 0 violations), round 2 (3 far-load slew buffers, 27 hold buffers, 1 session, 0 violations); clock slew 118.3 ps at SS on one detoured clock gate net",+5.2,0,0.0,-,0,77465 cells,top_closure_8
pd-top-30-eco_clock,e727c88,pingo_gse,"eco_clock stage: 5 detoured clock gate nets routed again (1 session, 0 violations); worst clock pin slew 118.3 -> 67.3 ps at SS",0.0,0,0.0,-,0,77465 cells,top_closure_8
pd-top-30,794f2c4,pingo_slice,"whole sign-off run in make signoff: SIGNOFF PASS (28 passed); signoff run --release: SIGNOFF PASS (29 passed)",+12.3,0,+2.4,-,0,20997 cells,top_closure_8
pd-top-30,794f2c4,pingo_gse,"whole sign-off run in make signoff: SIGNOFF OPEN (28 passed; open: drc, the tool row alone); timing, routing, slew and clocks pass",+4.0,0,+3.1,-,0 router; 4647 (M4.W.3 on nested SRAMs),77465 cells,top_closure_8
pd-top-31,ee642be,pingo_slice,"final, from an empty build (RTL unchanged)",+12.3,0,+2.4,-,0,-,reset_assertion
pd-top-31,ee642be,pingo_gse,"placement, from an empty build (sampling flops, load stage, registered apb_irq)",0.0,0,0.0,-,-,63420 cells,reset_assertion
pd-top-31,ee642be,pingo_gse,clock tree,0.0,0,0.0,-,-,75831 cells,reset_assertion
pd-top-31,ee642be,pingo_gse,"global route (after repair, 1,273 hold buffers; load inputs and load broadcast missed; detailed route stopped at its start)",-127.7,-1056.9,0.0,0,-,77796 cells,reset_assertion
pd-top-31,f864f7c,pingo_gse,"second placement (load broadcast at the middle of the spine)",0.0,0,0.0,-,-,63665 cells,reset_assertion
pd-top-31,f864f7c,pingo_gse,"second global route (after repair; strip nets held through hold repair, 2,377 hold buffers)",+17.8,0,-1.3,0,-,79250 cells,reset_assertion
pd-top-31,f864f7c,pingo_gse,"detailed route (20 iterations; extraction, flow timer)",-33.0,-1726.3,-23.2,-,0,79250 cells,reset_assertion
pd-top-31-eco,f144fcf,pingo_gse,"ECO round 1 from the routed database (282 hold buffers; 592 + 543 nets routed again in 3 sessions, DRT-1231 twice; 218 Vt swaps)",-5.7,-5.7,-15.3,-,0,79549 cells,reset_assertion
pd-top-31-eco2,f144fcf,pingo_gse,"ECO round 2 (69 hold buffers; 181 + 320 nets in 1 session; 36 Vt swaps); net37498 and three more nets of one gather output moved from M6/M7 to M2/M3",-67.6,-105.4,-2.0,-,0,79643 cells,reset_assertion
pd-top-31-detour-a,"uncommitted, before bc35028",pingo_gse,"detour stage taking all 152 listed nets (1 session, 0 violations); input nets lost their hold delay",0.0,0,-26.3,-,0,79643 cells,reset_assertion
pd-top-31-detour,bc35028,pingo_gse,"detour stage taking 19 nets by slack (1 session, 0 violations), then final; flow timer",+2.5,0,-1.8,-,0,79643 cells,reset_assertion
pd-top-31,bc35028,pingo_gse,"whole sign-off run: SIGNOFF FAIL (27 passed; failed: electrical, 39 pins over the slew limit at SS; open: drc, the tool row)",+7.0,0,+3.3,-,0 router; 4647 (M4.W.3 on nested SRAMs),79643 cells,reset_assertion
pd-top-32-eco,11b8928,pingo_gse,"ECO round 1 from pd-top-31's routed database with the route stage's layer adjustments (282 hold buffers, net50957 buffered; 594 + 548 nets routed again in 3 sessions, DRT-1231 twice; 35 cells resized or swapped before the route, 132 swapped after it)",-2.4,-2.4,-20.0,-,0,79550 cells,reset_assertion
pd-top-32-eco2,11b8928,pingo_gse,"ECO round 2 (41 hold buffers, 5 slew buffers; 112 + 145 nets in 1 session; 1 Vt swap); 0 pins over 300 ps",+5.2,0,-8.3,-,0,79610 cells,reset_assertion
pd-top-32-detour-a,11b8928,pingo_gse,"detour stage taking 9 nets with setup slack under 50 ps (1 session, 0 violations); net43678 rerouted from 170 to 271 um of M2 to M5",-201.1,-527.6,-8.3,-,0,79610 cells,reset_assertion
pd-top-32-detour,1a02f72,pingo_gse,"detour stage taking no net (setup margin 0), eco_hold: 3 cells to slower flavours, then final; flow timer",+5.2,0,+0.8,-,0,79610 cells,reset_assertion
pd-top-32,1a02f72,pingo_gse,"whole sign-off run: SIGNOFF OPEN (28 passed; open: drc, the tool row)",+6.1,0,+3.2,-,0 router; 4647 (M4.W.3 on nested SRAMs),79610 cells,reset_assertion
pd-top-33,ee642be,pingo_slice,"final, from an empty build by make signoff; its sign-off SIGNOFF PASS (28 passed)",+12.3,0,+2.4,-,0,-,clean_rebuild
pd-top-33,11bc8c1,pingo_gse,"detailed route, from an empty build by make signoff (the routed figures of pd-top-31)",-33.0,-1726.3,-23.2,0,0,79250 cells,clean_rebuild
pd-top-33-eco-a,11bc8c1,pingo_gse,"ECO round 1, stopped after its global route: the script was edited during the round (OpenROAD reads a script as it runs it)",-,-,-,0,-,-,clean_rebuild
pd-top-33,11bc8c1,pingo_gse,"ECO rounds, detour (no net) and hold stages, final: the figures of pd-top-32; flow timer",+5.2,0,+0.8,-,0,79610 cells,clean_rebuild
pd-top-33,e98892f,pingo_gse,"whole sign-off run: SIGNOFF FAIL (27 passed; failed: levels, the slice's run folder emptied; open: drc, the tool row)",+6.1,0,+3.2,-,0 router; 4647 (M4.W.3 on nested SRAMs),79610 cells,clean_rebuild
pd-top-34,3e4b4b0,pingo_gse,"placement, the netlist sorted after splitnets (make top-final, 12 threads)",0.0,0.0,0.0,-,-,63729 cells,repeatable_layout
pd-top-34,3e4b4b0,pingo_gse,"global route, end of stage; flow timer",+7.5,0,-2.6,0,-,79265 cells,repeatable_layout
pd-top-34,3e4b4b0,pingo_gse,"detailed route; flow timer",-19.3,-183.5,-8.5,0,0,79265 cells,repeatable_layout
pd-top-34,3e4b4b0,pingo_gse,"ECO round 1 (six route sessions, DRT-1231 on five pins), after its Vt swaps; flow timer",-50.3,-96.2,-6.3,-,0,79503 cells,repeatable_layout
pd-top-34,3e4b4b0,pingo_gse,"ECO round 2, detour (5+ nets over the slew limit) and hold stages, final; flow timer",0.0,0,0.0,-,0,79809 cells,repeatable_layout
pd-top-34,033fe81,pingo_gse,"whole sign-off run: SIGNOFF FAIL (26 passed; failed: slack (FF hold -4.1 ps on sca_data[512]), electrical (place49844/A 349.9 ps of slew); open: drc)",+3.6,0,-4.1,-,0 router,79809 cells,repeatable_layout
