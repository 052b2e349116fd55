level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,record
normalizer,synthesis,,,,,,9901,60061,uncommitted RTL,normalizer_first_synthesis.rst
normalizer,placement (failed checks),-4.2,-9.1,,,,,60781,uncommitted RTL,normalizer_placement.rst
normalizer,synthesis,,,,,,8990,52078,29da453,normalizer_first_synthesis.rst
normalizer,placement repair (119.232 x 194.94),5.7,0.0,31.7,,,9603,49879,29da453,normalizer_placement.rst
normalizer,placement repair (119.232 x 177.66),62.1,0.0,30.7,,,9588,49789,29da453,normalizer_placement.rst
normalizer,synthesis,,,,,,9033,51915,3ee0b2c,normalizer_first_synthesis.rst
normalizer,placement repair (119.232 x 177.66),54.4,0.0,35.1,,,9629,49676,3ee0b2c,normalizer_placement.rst
normalizer,clock tree and repair,9.6,,7.6,,,10380,57988,d025ede with uncommitted back end,normalizer_route.rst
normalizer,global route,-28.8,,-31.4,0,,10380,57988,d025ede with uncommitted back end,normalizer_route.rst
normalizer,detailed route (first pass of an unfinished run),,,,0,19410,10380,57988,d025ede with uncommitted back end,normalizer_route.rst
merge,synthesis,,,,,,8499,67254,uncommitted RTL,merge_first_synthesis.rst
merge,placement repair (stale SLVT swap),6.2,0.0,41.5,,,8915,63223,uncommitted RTL,merge_placement.rst
merge,placement repair,87.4,0.0,41.5,,,8915,63223,uncommitted RTL,merge_placement.rst
merge,synthesis (clock-gated slots),,,,,,5572,38197,4a3c9ce,merge_first_synthesis.rst
merge,placement repair (clock-gated slots),145.0,0.0,41.2,,,6208,36790,4a3c9ce,merge_placement.rst
merge,clock tree and repair,-3.7,,5.1,,,7059,46100,d025ede with uncommitted back end,merge_route.rst
merge,global route,-12.2,,-0.5,0,,7059,46100,d025ede with uncommitted back end,merge_route.rst
aggregator,synthesis,,,,,,4078,29758,3ee0b2c,aggregator_synthesis.rst
aggregator,placement repair (first),-90.6,-173.5,4.2,,,5255,34178,29da453,aggregator_placement.rst
aggregator,global placement (region guides),,,,,,,,f3d0f4b,aggregator_placement.rst
aggregator,placement repair (net weights),-71.2,-73.3,4.3,,,5216,33681,f3d0f4b,aggregator_placement.rst
aggregator,placement repair (scan pins south),3.4,0.0,4.2,,,5204,33652,f3d0f4b,aggregator_placement.rst
aggregator,placement repair (chains ending west),38.7,0.0,4.2,,,5207,33678,f3d0f4b,aggregator_placement.rst
aggregator,placement repair (merge 29.43 um),-10.4,-13.9,4.4,,,5188,33473,f3d0f4b,aggregator_placement.rst
aggregator,placement repair (gap rows cut),2.4,0.0,4.3,,,5204,33501,3ee0b2c,aggregator_placement.rst
aggregator,placement repair (partition views rewritten),-3.8,-7.9,4.2,,,5204,33504,3ee0b2c,aggregator_placement.rst
aggregator,global route,,,,0,,5204,33504,3ee0b2c,aggregator_placement.rst
aggregator,clock tree (placed view pin load),,,,,,,,b636b10,aggregator_backend.rst
aggregator,clock tree (partition latency counted),-175.6,,-364.9,,,,,b636b10,aggregator_backend.rst
aggregator,clock tree (latency as the views time it),-182.1,,-74.6,,,,,b636b10,aggregator_backend.rst
aggregator,tree repair (20% hold buffers),0.0,,,,,,,b636b10,aggregator_backend.rst
aggregator,tree repair (40% hold buffers),4.1,0.0,-16.0,,,6611,49036,b636b10,aggregator_backend.rst
aggregator,global route after the tree (stopped in overflow iterations),,,,not cleared,,,49036,b636b10,aggregator_backend.rst
normalizer,clock tree and repair (balanced and split SLVT tree),37.0,,7.4,,,,57472,5c1846b,partition_clock_trees.rst
normalizer,global route (M2 and M3 derated),-22.5,,-37.3,0,,,57472,5c1846b,partition_clock_trees.rst
normalizer,detailed route and extraction (func),-9.9,-9.9,-43.6,0,0,10439,57472,cdf0121,partition_routing.rst
normalizer,routed repair (stopped in its detailed route),0.4,,5.0,,205409 at 70% of pass 1,,,cdf0121,partition_routing.rst
merge,clock tree and repair (balanced and split SLVT tree),-17.2,,4.8,,,,47728,5c1846b,partition_clock_trees.rst
merge,global route (M2 and M3 derated),-21.4,,-8.7,0,,,47728,5c1846b,partition_clock_trees.rst
merge,detailed route and extraction (func),-6.8,-18.7,-6.9,0,0,7330,47728,cdf0121,partition_routing.rst
merge,routed repair (stopped in its detailed route),-6.8,,5.0,,120774 at 30% of pass 1,,,cdf0121,partition_routing.rst
aggregator,placement repair (early partition views),-1.6,,,,,,,cdf0121,aggregator_clock_tree.rst
aggregator,tree and repair (LVT top tree),-522.9,-2682.5,-45.2,,,,58785,5c1846b,aggregator_clock_tree.rst
aggregator,tree and repair (SLVT top tree),1.7,0.0,-5.4,,,,49623,cdf0121,aggregator_clock_tree.rst
aggregator,tree and repair (top registers 80 ps after the partitions'),2.9,0.0,-5.4,,,,44944,cdf0121,aggregator_clock_tree.rst
aggregator,global route after the tree (stopped in overflow rounds; probe with two rounds a pass),,,,621275,,,44944,6606445,aggregator_clock_tree.rst
aggregator,global route probe (M6 open over the partitions),,,,502232,,,44944,53f3324,aggregator_clock_tree.rst
normalizer,detailed route and final (narrow ports; allowance written by variable select),9.3,0.0,-7.0,0,0,10668,60388,61180ff,partition_routing.rst
normalizer,detailed route and final (narrow ports; constant selects),-18.3,-61.4,-12.0,0,0,10610,59666,4a12e05,partition_routing.rst
merge,detailed route and final (ports buffered),-20.1,-163.7,-5.7,0,0,7272,47596,61180ff,partition_routing.rst
aggregator,global route probe on placement (narrow configuration and status),,,,81258,,,32342,5db6aa7,aggregator_route.rst
aggregator,global route probe after the tree (15 rounds; chains split at median height),,,,88288,,,43165,5db6aa7,aggregator_route.rst
aggregator,global route probe after the tree (15 rounds; chains cross the merge once),,,,39496,,,43165,e814f47,aggregator_route.rst
aggregator,global route by CUGR after the tree (wire overflow),-1464.5,-131049.1,-132.3,32303,,,43165,5e30fb8,aggregator_route.rst
aggregator,detailed route from CUGR's guides (stopped in round 22),,,,,230,,43165,5e30fb8,aggregator_route.rst
aggregator,tree repaired after the scan restitch (probe),3.9,0.0,2.3,,,,40140,0d8f269,aggregator_route.rst
aggregator,global route by CUGR on the restitched tree (probe; wire overflow),-1241.8,-255611.2,-587.4,35696,,,40140,0d8f269,aggregator_route.rst
aggregator,global route by CUGR with M1 as access layer (probe; wire overflow),-1605.7,-122262.3,-145.9,1463,,,40140,7222d5f,aggregator_route.rst
aggregator,global route by CUGR from M1 after the restitched tree (flow; wire overflow),-1493.2,-126243.6,-116.0,1536,,,40140,bded103,aggregator_route.rst
aggregator,detailed route from CUGR's guides started at M1 (stopped in round 11),,,,,393,,40140,bb5b90d,aggregator_route.rst
normalizer,tree repaired with the capture inputs at -35 ps to 70% (stopped at global route),-35.2,,7.0,,,,62386,c745bed,partition_routing.rst
normalizer,global route with the capture inputs at -35 ps to 55% (stopped),-64.3,,-23.5,0,,,62588,c745bed,partition_routing.rst
normalizer,global route after the servo change (GRT-0116),,,,92,,,66330,afb13ad,partition_routing.rst
normalizer,global route with the capture pins spread,-5.4,,-4.7,0,,,66726,6670245,partition_routing.rst
merge,tree repaired with the leaf inputs at 50%,34.5,0.0,7.8,,,,47096,99e8e51,partition_routing.rst
merge,global route,6.8,,2.4,0,,,47096,99e8e51,partition_routing.rst
merge,routed and extracted (final),49.1,0.0,-0.5,0,0,7232,47096,99e8e51,partition_routing.rst
aggregator,placement with the capture buffers under their pins,3.0,0.0,,,,,,59614aa,aggregator_route.rst
aggregator,tree repaired on the normalizer's early views,2.8,0.0,1.2,,,,39109,59614aa,aggregator_route.rst
aggregator,global route by CUGR (estimates not the wires' own; wire overflow),-4137.4,-1054680.2,-698.6,1430,,,39109,59614aa,aggregator_route.rst
aggregator,detailed route (40 rounds),,,,,16,,39109,59614aa,aggregator_route.rst
aggregator,routed and extracted (final),-3205.5,-811175.6,-680.1,,16,105637,39109,59614aa,aggregator_route.rst
normalizer,routed and extracted (final),5.9,0.0,-7.5,0,0,11237,66726,6670245,partition_routing.rst
aggregator,tree repaired (gated leaves keep their arrival),7.0,0.0,-0.1,,,,36145,0c2601b,aggregator_route.rst
aggregator,global route by CUGR (estimates; wire overflow),-2034.0,-372864.4,-523.0,816,,,36145,0c2601b,aggregator_route.rst
aggregator,detailed route (30 rounds),,,,,0,,36145,0c2601b,aggregator_route.rst
aggregator,routed and extracted (filled; func),-1235.9,-83821.5,-124.5,,0,,36145,0c2601b,aggregator_route.rst
normalizer,tree repaired (scan restitched by leaf),16.6,0.0,8.2,,,,61661,ffa658f,partition_routing.rst
normalizer,global route,-9.9,,-1.2,0,,,61661,ffa658f,partition_routing.rst
normalizer,routed and extracted (route repair: 8 threshold swaps; final),16.3,0.0,3.2,0,0,10867,61661,8756f9d,partition_routing.rst
merge,tree repaired (scan restitched by leaf),28.5,0.0,8.3,,,,41683,ffa658f,partition_routing.rst
merge,global route,3.9,,2.2,0,,,41683,ffa658f,partition_routing.rst
merge,routed and extracted (route repair: 2 threshold swaps; final),54.3,0.0,3.9,0,0,6838,41683,8756f9d,partition_routing.rst
aggregator,routed and extracted (fifth pass; filled; func),-449.9,-7813.9,-28.2,2522,20,,36887,40059d4,aggregator_route.rst
aggregator,tree repaired (sixth pass; margins for detours),18.8,0.0,2.0,,,,36605,411ca59,aggregator_route.rst
aggregator,global route by CUGR (sixth pass; estimates),-42.6,-101.0,-153.6,2527,,,36605,411ca59,aggregator_route.rst
aggregator,detailed route (sixth pass; killed by the kernel for memory in round 15; twice),,,,,77,,36605,411ca59,aggregator_route.rst
aggregator,detailed route (sixth pass; 14 rounds; 12 threads),,,,,77,,36605,ce7d7b3,aggregator_route.rst
aggregator,routed and extracted (sixth pass; filled; func),-16.3,-39.1,-25.4,2527,77,105495,36605,ce7d7b3,aggregator_route.rst
aggregator,routed and extracted (seventh pass; restitch fixed; filled; func),-24.4,-37.0,-24.1,,81,,36605,02c2645,aggregator_route.rst
aggregator,detailed route (eighth pass; three-cut supply stacks; 12 threads),,,,,0,,36605,619ffcb,aggregator_route.rst
aggregator,route repair (eighth pass; clk_core cut off its port),9.8,0.0,3.1,,0,,36819,uncommitted route repair,aggregator_route.rst
aggregator,route repair and extraction (eighth pass; func),9.9,0.0,3.0,,0,105511,36819,b32fdfc,aggregator_route.rst
aggregator ECO,placement and repair (eighth pass base; estimates),18.8,,2.0,,,,38190,0aaefc7,aggregator_eco.rst
aggregator ECO,detailed route (full; stopped after round 3),,,,3772,13578,,38190,0aaefc7,aggregator_eco.rst
aggregator ECO,trial: distribution stage moved and its trees rebuilt (outside the flow; stopped in round 0),18.8,,-8.0,10477,,,,4e05227 with a trial copy of the placement stage,aggregator_eco.rst
aggregator ECO,placement with laid repeaters (flops above their pins; estimates),18.8,,2.0,,,,,uncommitted placement stage,aggregator_eco.rst
aggregator ECO,detailed route among the kept wires (CUGR on the change alone; stopped by DRT-1231 in round 2),,,,50,7425,,,uncommitted route stage,aggregator_eco.rst
aggregator ECO,detailed route (full; flops above their pins; stopped in round 3),,,,3021,9649,,,uncommitted route stage,aggregator_eco.rst
aggregator ECO,placement with port columns and laid repeaters (estimates),18.8,,0.9,,,,,800d9a6,aggregator_eco.rst
aggregator ECO,detailed route (full; port columns and laid repeaters; 12 threads),,,,2337,0,,,19a6882,aggregator_eco.rst
aggregator ECO,repair on the routed wires and final (func),13.8,0.0,3.3,,0,105615,37637,19a6882,aggregator_eco.rst
aggregator ECO,sign-off (build/signoff_eco4; DRC in 250 windows),13.8,,3.3,,0,,,19a6882,aggregator_eco.rst
aggregator,detailed route (ninth pass first try; sync registers beside their pins; 10 threads),,,,2352,61,,,522e33b,aggregator_route.rst
aggregator,route repair (ninth pass first try; stopped by DRT-1231 twice; retry in session stopped at 8412),,,,,8412,,,9e6c4db,aggregator_route.rst
aggregator,route repair (ninth pass on the eighth pass's route; hold margin between partitions; 4 threads),4.1,0.0,3.0,,0,,,522e33b,aggregator_route.rst
aggregator,drive repair and south strap (ninth pass; 10 threads; final func),1.6,0.0,1.8,,0,105573,37650,a32c8e7,aggregator_route.rst
aggregator,sign-off (ninth pass; build/signoff_top11; DRC in 250 windows),2.1,0.0,1.8,,0,105573,37650,a32c8e7,aggregator_route.rst
aggregator ECO,placement (on the ninth pass; flops beside their leaves; estimates),18.8,,2.0,,,,,a32c8e7,aggregator_eco.rst
aggregator ECO,detailed route (full; on the ninth pass; 7 threads),,,,2375,0,,,a32c8e7,aggregator_eco.rst
aggregator,drive repair (tenth pass first try; CUGR guides on every cleared net; 8 threads; final func; 35 pins over the slew limit),31.9,0.0,1.5,,0,,,uncommitted,aggregator_route.rst
aggregator,drive repair (tenth pass second try; CUGR guides on the changed nets; 8 threads; final func; 5 pins over the slew limit),25.6,0.0,1.7,,0,,,032d224,aggregator_route.rst
aggregator,drive repair and south strap (tenth pass; shorter of FastRoute's and CUGR's guides; 8 threads; final func),25.4,0.0,1.7,,0,105573,37650,35d8e7d,aggregator_route.rst
aggregator,sign-off (tenth pass; build/signoff_top12; DRC in 250 windows),25.9,0.0,1.7,,0,105573,37650,35d8e7d,aggregator_route.rst
aggregator ECO,route repair (on the ninth pass; DRT-1231 at a kept scan enable twice),,,,,,,,2d8d10d,aggregator_eco.rst
aggregator ECO,route repair probe (on the ninth pass; two unreached pins cleared; 7 threads),,,,,0,,,35d8e7d,aggregator_eco.rst
aggregator ECO,detailed route (full; on the tenth pass; 8 threads; 45.5 minutes),,,,2375,0,,,35d8e7d,aggregator_eco.rst
aggregator ECO,route repair (on the tenth pass; second attempt after DRT-1231; 8 threads; extracted),19.8,,2.6,,0,,,35d8e7d,aggregator_eco.rst
aggregator ECO,drive repair and final (on the tenth pass; 8 threads; final func; 7 pins over the slew limit),19.8,0.0,3.3,,0,105656,38372,35d8e7d,aggregator_eco.rst
aggregator ECO,sign-off first part (on the tenth pass; build/signoff_eco5; electrical fails on 7 pins),19.8,0.0,3.3,,0,,38372,35d8e7d,aggregator_eco.rst
aggregator ECO,sign-off rest and DRC (on the tenth pass; build/signoff_eco5; DRC in 250 windows),19.8,0.0,3.3,,0,,38372,35d8e7d,aggregator_eco.rst
aggregator ECO,route repair (second build on the tenth pass; loads moved to near branches; 18 ps hold target from partitions; second attempt after DRT-1231; 8 threads),25.7,,2.9,,0,,,5e1d884,aggregator_eco.rst
aggregator ECO,drive repair and final (second build on the tenth pass; 8 threads; final func; no pin over the limits),25.5,0.0,2.5,,0,105663,38474,5e1d884,aggregator_eco.rst
aggregator,whole sign-off (tenth pass; partitions listed without their GDS; build/signoff/aggregator; SIGNOFF PASS not valid),25.9,0.0,1.7,,0,,37650,35d8e7d,aggregator_route.rst
aggregator,whole sign-off (tenth pass; partitions with their GDS; build/signoff/aggregator; SIGNOFF OPEN on IR 7.91% and levels),25.9,0.0,1.7,,0,,37650,35d8e7d,aggregator_route.rst
aggregator ECO,whole sign-off (second build on the tenth pass; build/signoff/aggregator_eco; SIGNOFF OPEN on IR 7.91% and levels),25.5,0.0,2.5,,0,,38474,5e1d884,aggregator_eco.rst
merge,clean rebuild to sign-off (make signoff; SIGNOFF PASS; netlist DEF and views equal to the recorded build's),54.3,0.0,3.9,0,0,6838,41683,2cdf7c1,clean_rebuild.rst
normalizer,clean rebuild (make signoff; register-file straps; stopped in route repair by EST-0104),,,,,,,,2cdf7c1,clean_rebuild.rst
normalizer,clean rebuild to sign-off (register-file straps; route repair: 44 swaps and 1 hold buffer; SIGNOFF FAIL on IR 0.73% and clock slew 71.5 ps at TT),10.9,0.0,1.7,0,0,10867,61662,64050d8,power_grid.rst
aggregator,detailed route and start of route repair (clean rebuild trial on the M8 and M9 mesh; views of the normalizer with register-file straps; stopped),-17.0,,-19.6,,0,,,92e26ba,clean_rebuild.rst
normalizer,routed and repaired (clean rebuild on the recorded grid; 14 threshold swaps; names carried the checkout's path; set aside),,,3.2,0,0,,,92e26ba,clean_rebuild.rst
normalizer,clean rebuild to sign-off (recorded grid; 14 threshold swaps; SIGNOFF OPEN on IR alone: 0.95% and 0.98%; clock slew 55.4 ps at TT),9.5,0.0,3.1,0,0,10867,61661,3d10405,power_grid.rst
normalizer,trial of the register-file straps between strap pairs (routed and repaired; ir and clocks pass: 0.26% and 0.39%; 54.2 ps at TT; 3 slew misses on one net; second route repair stopped),4.7,0.0,2.3,0,0,10918,62070,ebad3f4 but its route repair before the design-rule step,power_grid.rst
normalizer,clean rebuild to sign-off (commit ebad3f4's grid; 37 threshold swaps and 5 hold buffers; SIGNOFF PASS),3.3,0.0,2.6,0,0,,,ebad3f4,clean_rebuild.rst
merge,clean rebuild to sign-off (equal to the recorded build; SIGNOFF PASS),,,,0,0,,,ebad3f4,clean_rebuild.rst
normalizer,whole sign-off repeated on the same layout (clean rebuild on ebad3f4; SIGNOFF PASS),3.3,0.0,1.8,0,0,,62071,ebad3f4,clean_rebuild.rst
merge,whole sign-off repeated on the same layout (clean rebuild on ebad3f4; SIGNOFF PASS),54.3,0.0,3.9,0,0,,41683,ebad3f4,clean_rebuild.rst
aggregator,clean rebuild to sign-off (route repair retried once after DRT-1231; SIGNOFF FAIL on DRC: 1934 M4.W.3 markers at the normalizers' register-file vias; IR open as a tool row: 3.48% and 3.57%; flat hold -2.9 ps at FF),33.1,0.0,2.2,2218,1934,,37255,ebad3f4,clean_rebuild.rst
normalizer,synthesis (join discard and behind ports),,,,,,9857,,0c492c9,join_rules.rst
merge,synthesis (discard marks; 10717 flops),,,,,,5552,,0c492c9,join_rules.rst
merge,clock tree repair (SLVT 28.9% over the 28% limit; stopped),19.3,,7.1,,,,43004,0c492c9,join_rules.rst
normalizer,global route (690 rows; 50.9% utilization; stopped for commit eecd296),-16.3,,-5.1,,,11214,,d0f74de,join_rules.rst
merge,clock tree repair (SLVT target 23% at placement; SLVT 27.0%),19.3,,7.1,,,,42999,d0f74de,join_rules.rst
normalizer,global route (held key register; 51.6% utilization; stopped for commit 9774442),-31.2,,-8.5,,,11386,,eecd296,join_rules.rst
merge,sign-off (changed RTL; SIGNOFF PASS; build/signoff/merge),36.3,0.0,3.8,0,0,6940,42999,9774442,join_rules.rst
normalizer,global route (changed RTL; 50.7% utilization),-38.8,,3.4,,,11171,63822,9774442,join_rules.rst
normalizer,sign-off (SIGNOFF FAIL: setup on the servo's replace select; VSS drop 0.522% on the bottom rail; mutants with that commit's bench),-14.4,-24.4,3.3,0,0,8799,63826,9774442,passed_time.rst
aggregator,global route (against the 9774442 partitions; overflow 2682),-180.9,-584.9,-145.9,2682,,,37598,9774442,passed_time.rst
aggregator,route repair on the routed wires (before sizing; machine stopped in its detailed route),-147.8,,-13.7,0,0,,,9774442,passed_time.rst
normalizer,synthesis (servo select formed both ways),,,,,,9763,,4ea6b4b,passed_time.rst
merge,synthesis (passed time at the root),,,,,,5619,,4ea6b4b,passed_time.rst
normalizer,global route (servo sums in series; stopped in detailed route),-122.5,,0.4,,,,64529,37b4f88,passed_time.rst
merge,global route (passed time),-11.8,,2.9,,,,43335,37b4f88,passed_time.rst
normalizer,global route (servo sums each a three-operand add),-23.3,,2.9,,,,64185,006251e,passed_time.rst
normalizer,sign-off (SIGNOFF PASS; 50.92% utilization; build/signoff/normalizer),13.1,0.0,3.0,0,0,8857,64185,ffd4710,passed_time.rst
merge,sign-off (SIGNOFF PASS; 47.81% utilization; build/signoff/merge),10.1,0.0,3.2,0,0,6967,43336,ffd4710,passed_time.rst
aggregator,sign-off (SIGNOFF FAIL: setup on the configuration receiver; 3 slew pins; hold -0.05 ps at FF; DRC passes; IR a tool row),-63.5,-75.3,-0.1,0,0,6098,39829,76203ad,passed_time.rst
normalizer,sign-off (SIGNOFF PASS; 50.92% utilization; build/signoff/normalizer),13.1,0.0,3.0,0,0,8857,64185,dd42972,last_repair.rst
merge,sign-off (SIGNOFF PASS; 47.81% utilization; build/signoff/merge),14.6,0.0,3.7,0,0,6967,43333,dd42972,last_repair.rst
aggregator,clock tree repair,44.7,0.0,2.1,,,,39729,dd42972,last_repair.rst
aggregator,global route (CUGR),-83.4,-227.7,-118.9,2578,,,39729,dd42972,last_repair.rst
aggregator,detailed route,,,,0,0,,,dd42972,last_repair.rst
aggregator,route repair on the routed wires (before sizing),-121.3,,-17.0,0,,,,dd42972,last_repair.rst
aggregator,route repair after sizing (before hold buffers),23.7,,-17.0,,,,,dd42972,last_repair.rst
