run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
core 1279.68 x 1784.16 LOOKAHEAD 4 timing-driven off,detailed placement (func as constrained),-6.011,-102.541,-0.702,,,
core 1279.68 x 1784.16 LOOKAHEAD 6,floorplan (utilization 58.0%),,,,,,622898
core 1361.76 x 1784.16 timing-driven off,detailed placement (func without scan hops),0.317,0.000,-0.718,184 tracks on 144 edges,,
core 1361.76 x 1784.16 timing-driven on,detailed placement (func without scan hops),0.578,0.000,-0.688,35 tracks on 30 edges,,
final,detailed placement (func as constrained),-5.814,-103.088,-0.646,40 tracks on 35 edges,,669033
final,detailed placement (func without scan hops),0.587,0.000,-0.646,40 tracks on 35 edges,,669033
final,detailed placement (bist without scan hops),0.587,0.000,-0.646,40 tracks on 35 edges,,669033
final,detailed placement (shift as constrained),-0.802,-0.802,-0.646,40 tracks on 35 edges,,669033
pad links over straps,detailed route (router markers on the supply wiring),,,,57 edges over by 70 tracks,92,
first routed layout,sign-off func slow (scan hops timed; shift hold -1.004),-3.538,-76.530,-1.354,485 edges over by 768 tracks,0,708220
scan clock balanced and credit registers early,sign-off func slow,0.000,0.000,0.043,400 edges over by 597 tracks,0,713550
wires buffered at 400 um,sign-off func slow (recovery on the reset tree),-0.433,-3.983,0.041,,0,721750
ECO loads under 0.25 pF,sign-off func slow (credit outputs at 8 pF),-0.081,-0.363,0.029,400 edges over by 597 tracks,0,703870
clock muxes beside their pads,sign-off all modes and corners (slack; routing fails on pad ports),0.000,0.000,0.051,400 edges over by 597 tracks,0,707200
clean clone of 272af85,whole sign-off (all modes and corners; worst setup at a lockup latch),0.000,0.000,0.051,,90834,707202
second full run (9584d76),whole sign-off (drc clean but a stale pending row; own clock tree check core skew 0.353 ns),0.000,0.000,0.072,,0,706150
final full run (2269136),whole sign-off (all slack and own checks pass; drc fails only on the stale pending row),0.000,0.000,0.048,133 edges over adjusted capacity by 141 tracks,0,714487
corridor beside the keep-out held to 40% of cells,global route (flow slow after repair; credit_channel[0]),-0.206,-1.003,0.149,27 edges over adjusted capacity by 27 tracks,,
routability-driven global placement,global route (flow slow after repair),-0.057,-0.267,0.153,64 edges over adjusted capacity by 70 tracks,,
straps moved 18.75 um off the macro edges,global route (flow slow after repair),0.000,0.000,0.152,120 edges over adjusted capacity by 129 tracks,,
corridor held and straps moved,global route (flow slow after repair),-0.066,-0.286,0.158,115 edges over adjusted capacity by 138 tracks,,
corridor held and routability-driven,global route (flow slow after repair),0.000,0.000,0.156,203 edges over adjusted capacity by 287 tracks,,
macro side halo 10 um,global route (flow slow after repair; credit_kind),-0.617,-1.591,0.145,48 edges over adjusted capacity by 54 tracks,,
corridor held and macro side halo 10 um,global route (flow slow after repair; credit_valid),-0.865,-3.602,0.142,32 edges over adjusted capacity by 36 tracks,,
rail vias of 4 cuts,global route (flow slow after repair),0.000,0.000,0.156,10 edges over adjusted capacity by 11 tracks,,
rail vias of 4 cuts and corridor held,global route (flow slow after repair; credit_channel[0]),-0.545,-2.696,0.147,6 edges over adjusted capacity by 6 tracks,,
rail vias of 4 cuts and macro side halo 10 um,global route (flow slow after repair; credit_kind),-0.832,-2.413,0.137,6 edges over adjusted capacity by 6 tracks,,
rail vias of 4 cuts and routability-driven,global route (flow slow after repair),0.000,0.000,0.150,14 edges over adjusted capacity by 15 tracks,,
rail vias of 4 cuts and macro column on the gcell grid,global route (flow slow after repair),0.000,0.000,0.106,41 edges over adjusted capacity by 42 tracks,,
rail vias of 2 cuts and macro column on the gcell grid,global route (flow slow after repair),0.000,0.000,0.136,12 edges over adjusted capacity by 15 tracks,,
rail vias of 4 cuts and legal placement annealed,global route (flow slow after repair),-0.124,-0.590,0.150,6 edges over adjusted capacity by 6 tracks,,
rail vias of 4 cuts and keep-out halo 5 um with three rounds of room for crowded cells,global route (flow slow after repair),-0.081,-0.371,0.158,12 edges over adjusted capacity by 13 tracks,,
rail vias of 4 cuts and buffer channels of 116 um,global route (flow slow after repair),-0.547,-1.266,0.118,36 edges over adjusted capacity by 45 tracks,,
rail vias of 2 cuts and corridor held,global route (flow slow after ECO),-0.129,-0.129,0.147,4 edges over adjusted capacity by 4 tracks,,
rail vias of 4 cuts corridor held and west band 110 um,sign-off slack clocks electrical (all passed; hold 0.048),0.000,0.000,0.048,1 edge over adjusted capacity by 1 track,,
rail vias of 4 cuts corridor free of cells and west band 110 um,global route (flow slow after ECO),-0.115,-0.115,0.161,4 edges over adjusted capacity by 4 tracks,,
clean clone of 36fd15b with --record,whole sign-off (FAIL on the record's pending row alone; open: routing top layer),0.000,0.000,0.055,4 edges over adjusted capacity by 4 tracks,0,707342
release 1.0 (clean clone of f424283),whole sign-off (SIGNOFF OPEN: 29 passed; open: routing top layer; own checks 0 of 7 failed),0.000,0.000,0.055,4 edges over adjusted capacity by 4 tracks,0,707342
first ECO run 3 (one stop register),ECO on release 1.0's final database (router moved 16 neighbour nets),-0.115,-0.115,0.062,,0,
first ECO run 6 (one stop register; other nets held),ECO on release 1.0's final database (48 cells added; 130 nets routed again),-0.115,-0.115,0.052,,0,
first ECO run 8 (stop register and stop_word),ECO on release 1.0's final database (53 cells added; 133 nets routed again),-0.115,-0.115,0.062,,0,
first ECO with --record (layout and configuration of 87cd30f),whole sign-off of pg_chip_eco1 (SIGNOFF OPEN: 29 passed; open: routing top layer),0.000,0.000,0.055,,0,707917
release 1.1 (clean clone of ecfc00f),whole sign-off of both (pg_chip SIGNOFF OPEN 29 passed; pg_chip_eco1 SIGNOFF OPEN 30 passed; open: routing top layer; own checks 0 of 7 failed on each),0.000,0.000,0.055,,0,707917
150 MHz on release 1.0's floorplan and settings (ec575c9),detailed placement (func without scan hops; 68 failing endpoints; bist 136),-0.569,-13.562,-0.649,,,
150 MHz first route with the same flow (ec575c9),routed ECO stage; sign-off slack and clocks only (func and bist slow: 7 and 14 buffer-read endpoints),-0.260,-1.041,0.054,,0,
150 MHz whole sign-off (clean clone of 39d8561; bench before the R4-5 fix),whole sign-off (SIGNOFF FAIL: 21 passed; failed bench coverage mutants gatesim goals record; open routing slack; own checks 1 of 7 failed),-0.260,-1.041,0.054,,0,712988
150 MHz whole sign-off (clean clone of 224defa),whole sign-off (SIGNOFF OPEN: 27 passed; open routing slack record; own checks 1 of 7 failed: SRAM slack),-0.260,-1.041,0.054,,0,712988
150 MHz with the SRAM pins timed in the implementation constraints (4a4b6bf),detailed placement (func without scan hops; 0 failing endpoints; bist the same),0.552,0.000,-0.659,,,
150 MHz with the read capture registers fixed at the pin edges (not kept),detailed placement (func without scan hops; 188 failing endpoints; reset recovery into channel 7),-1.376,-121.769,-0.707,,,
150 MHz first route with the SRAM pins timed (4a4b6bf),routed ECO on the router's extraction; sign-off slack and electrical (func 1 endpoint -0.202; bist 3 endpoints),-0.343,-0.866,0.016,1 edge 1 track over the adjusted capacity,0,
150 MHz routed ECO on sign-off's parasitics (af65c7c),routed ECO; sign-off slack and electrical (setup outside latches 0.196 func and bist),0.000,0.000,0.038,1 edge 1 track over the adjusted capacity,0,
release 2.0 (clean clone of e93188a),whole sign-off (SIGNOFF OPEN 29 passed; open: routing top layer; own checks 0 of 8 failed); views check PASS,0.000,0.000,0.038,1 edge 1 track over the adjusted capacity,0,708541
release 2.0 layout (ad418c5f) routed reports on sign-off's parasitics,routed timing of 9 reports (func and bist 0.196 without scan hops at slow; -1.748 on the router's extraction),0.000,0.000,0.039,,,
release 2.1 spare clusters inserted at the stitch (e010904),detailed placement (func without scan hops; 0 failing endpoints; bist the same),0.553,0.000,-0.658,,,693416
release 2.1 global route (e010904),global route after repair (flow at slow; hold at fast),0.000,0.000,0.035,no gcell over the adjusted capacity,,
release 2.1 whole sign-off with --record (a9e9967),whole sign-off (SIGNOFF OPEN 28 passed; open: routing top layer; own checks 1 of 9 failed: scan shift counted the 88 spare flops),0.000,0.000,0.070,no gcell over the adjusted capacity,0,739502
release 2.1 (clean clone of ad3be6f),whole sign-off (SIGNOFF OPEN 29 passed; open: routing top layer; own checks 0 of 9 failed); views check FAIL (slow model 11 ps optimistic on link hold),0.000,0.000,0.070,no gcell over the adjusted capacity,0,739502
release 2.1 rebuilt from 4ac7fbb (working build; layout byte-identical to the release run),whole sign-off (SIGNOFF OPEN 29 passed; open: routing top layer; own checks 0 of 9 failed); views check FAIL (slow model 11 ps optimistic on link hold: held clock-mux select slew in the sign-off timer),0.000,0.000,0.070,no gcell over the adjusted capacity,0,739502
release 2.2 whole sign-off of pg_chip_eco2 with --record (working build),patch stage and whole sign-off (SIGNOFF OPEN 29 passed; open: routing top layer; own checks 0 of 10 failed; frozen 0 cells changed, 52 nets rerouted; setup outside latches func 0.102 on the STOPPED read),0.000,0.000,0.070,,0,739502
release 2.2 (clean clone of bb97c88),make signoff then make eco-signoff and eco-views eco-views-check (pg_chip_150mhz SIGNOFF OPEN 29 passed; pg_chip_eco2 SIGNOFF OPEN 30 passed; open: routing top layer; own checks 0 of 9 and 0 of 10 failed; views check PASS; layouts byte-identical to the working build),0.000,0.000,0.070,,0,739502
release 3.0 flow run 1 (working build; inputs of 4bb2ee4),synthesis to routed ECO with the held-pin drive (53 pins buffered; 44 spare clusters; 16 chains of 454 to 455),-0.000,0.000,0.066,one gcell edge 12 of 11 after the incremental route; 0 after detailed route,0,742122
release 3.0 unrecorded whole sign-off (clean clone of 4bb2ee4),whole sign-off (SIGNOFF FAIL 28 passed; failed: record (figures not yet recorded); open: routing top layer; own checks 0 of 10 failed; held pins 0.059 ns worst; views check PASS; setup outside latches func 0.264),0.000,0.000,0.066,,0,742122
release 3.0 whole sign-off with --record (clean clone of 18867f0),whole sign-off (SIGNOFF OPEN 28 passed; open: routing top layer; own checks 0 of 10 failed; held pins 0.059 ns worst; setup outside latches func 0.264 bist 0.264),0.000,0.000,0.066,,0,742122
release 3.0 (clean clone of bc2a7fb),make signoff then make views views-check (SIGNOFF OPEN 29 passed; open: routing top layer; record 25 of 25; own checks 0 of 10 failed; views check PASS with slow link hold model 0.504 against flat 0.505; layout byte-identical to the recorded run),0.000,0.000,0.066,,0,742122
deep floorplan 10 um column gap no street guides (scratch; RTL of bc18d6f),global route (flow slow after repair; core_clk spread 0.19 ns at the tree and 0.81 ns on the routes),-0.170,-0.669,0.178,2870 tracks over adjusted capacity on 1873 edges (gap and corridor beside the middle rows),,
deep 10 um gap street guides kept through repair (scratch),detailed placement (func as constrained; repair buffers legalized up to 1.4 mm from their guides),-6.916,-3593.350,-0.690,,,
deep 10 um gap street guides for global placement only (scratch),global route (flow slow after repair),-6.482,-645.161,-0.837,10394 tracks over adjusted capacity on 3533 edges,,
deep 40 um column gap without rows (scratch),global route (flow slow after repair),-0.113,-0.532,0.169,4719 tracks over adjusted capacity on 1900 edges,,
deep 60 um column gap table street 110 um (scratch; utilization 49.6%),detailed route (flow slow after global route repair),0.000,0.000,0.168,7661 tracks over adjusted capacity on 2211 edges,1 (TopMetal2 spacing on VDD at the east ring),
deep 60 um column gap table street 90 um (scratch; utilization 52.0%),detailed route (flow slow after global route repair; desc_table read_slot),-0.583,-13.457,0.102,6630 tracks over adjusted capacity on 1583 edges (161 beyond free tracks),0,
deep first build (build/deep; commit 0e7b211; utilization 52.7%),detailed placement (func without scan hops; every group met; table reads least),0.086,0.000,-0.695,,,
deep first build (build/deep; commit 0e7b211),routed ECO and routed timing (func slow as constrained on sign-off parasitics; credit return and channel 3 read pointer),-1.562,-29.976,0.057,7984 tracks over adjusted capacity on 2475 edges (none beyond free tracks),0,
deep closing run b: credit return and BIST capture guided; no sg13g2_buf_1 in repairs (scratch),global route (flow slow after repair),-0.654,-91.131,0.143,10730 tracks over adjusted capacity on 3117 edges (141 beyond free tracks),,
deep closing run d: table at the west edge; credit return guided; no sg13g2_buf_1 (scratch),global route (flow slow after repair; credit port branch 0.48 ns late),-0.734,-9.689,0.141,6902 tracks over adjusted capacity on 2202 edges,,
deep closing run e: table at the west edge; no sg13g2_buf_1 (scratch),global route (flow slow after repair; serializer divider 1.6 mm from its mux),-3.438,-25.874,0.158,3345 tracks over adjusted capacity on 1348 edges,,
deep closing run h: run g with the link receiver guided (scratch),global route (flow slow after repair),-1.043,-28.027,0.078,12431 tracks over adjusted capacity on 3849 edges,,
deep closing run g: table at the west edge; serializer guide; no sg13g2_buf_1 (scratch; committed settings),routed ECO and routed timing (func slow as constrained on sign-off parasitics; bist -1.213),-0.831,-88.418,0.059,9435 tracks over adjusted capacity on 2755 edges (3 beyond free tracks at the last route),0,
deep first sign-off (clean clone of a802657; layout of 0e7b211),whole sign-off (SIGNOFF FAIL: routing tool item; setup -1.5625 ns; electrical; link_clk port skew 1.177 ns; no record),-1.5625,,0.057,7984 tracks over adjusted capacity at global route,0,787220
deep closing round 2 run a: port registers on the link tree (scratch; commit 2f4e3e1),routed ECO and sign-off clocks/slack/electrical on run g placement (func slow; link port skew 0.037 ns; credit outputs against the edge -0.423),-0.454,,0.056,8761 tracks over adjusted capacity,0,
150 MHz part with the playback mends (clean clone of d99faf8; flow of 7f8c6ee),whole sign-off (SIGNOFF OPEN: routing tool item only; recovery 0.073 ns outside the latches; own checks 0 of 10 failed),0.000,,0.0497,,0,747758
deep part with the playback mends (clean clone of d99faf8; flow of 7f8c6ee),whole sign-off (SIGNOFF OPEN: routing tool item and credit outputs -0.271 ns; own checks 1 of 10 failed, clock tree check mended in 0635c44),-0.27133,,0.060385,,0,789358
150 MHz part with the ring 5 um apart (clean clone of 0f5cbbd; flow of 0f5cbbd),whole sign-off (SIGNOFF OPEN: routing tool item only; TM2.bR own check passes; own checks 0 of 11 failed),0.000,,0.0497,,0,747758
deep part with the ring 5 um apart (clean clone of 0f5cbbd; flow of 0f5cbbd),whole sign-off (SIGNOFF OPEN: routing tool item and credit outputs -0.271 ns; TM2.bR own check passes; own checks 0 of 11 failed),-0.27148,,0.060385,,0,789358
