run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
core 1279.68 x 1784.16 LOOKAHEAD 4 timing-driven off,detailed placement (func as constrained),-6.011,-102.541,-0.702,,,
core 1279.68 x 1784.16 LOOKAHEAD 6,floorplan (utilization 58.0%),,,,,,622898
core 1361.76 x 1784.16 timing-driven off,detailed placement (func without scan hops),0.317,0.000,-0.718,184 tracks on 144 edges,,
core 1361.76 x 1784.16 timing-driven on,detailed placement (func without scan hops),0.578,0.000,-0.688,35 tracks on 30 edges,,
final,detailed placement (func as constrained),-5.814,-103.088,-0.646,40 tracks on 35 edges,,669033
final,detailed placement (func without scan hops),0.587,0.000,-0.646,40 tracks on 35 edges,,669033
final,detailed placement (bist without scan hops),0.587,0.000,-0.646,40 tracks on 35 edges,,669033
final,detailed placement (shift as constrained),-0.802,-0.802,-0.646,40 tracks on 35 edges,,669033
