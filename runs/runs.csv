run,stage,wns_ps,tns_ps,hold_ps,overflow,cells,cell_area_um2,utilization,result
001_early_shift_load,early,,,,,,,,sdc fails: stream outputs loaded with 5 fF in shift
001_early_shift_load,early,,,,,,,,partial: lock placement constrained exceptions sdc pass
002_outline,synth,,,,,52587,8263.7,0.541,outline 238.68 x 119.34 um from 14583.9 um2 at 54%
003_place_repair,global_place,-18.8,-61.8,-10.6,0.0989,,,,stock global placement
003_place_repair,legalized,-273.0,-38196.3,-8.4,0.0989,55225,9748,0.600,legalization loses 254 ps
003_place_repair,place_repair,50.6,0.0,2.0,0.0984,55340,9633.8,0.596,repair with barred cells allowed: 15219 of them
003_place_repair,place_repair,25.4,0.0,0.7,0.0989,55108,9743.2,0.600,kept: repair with the platform's cells barred
004_equivalence,eqcheck,,,,,,,,RTL against placed netlist: no answer in 20 min with unknowns free
004_equivalence,eqcheck,,,,,,,,RTL against placed netlist: equal in 32 s with unknowns open
005_lane_count,synth,,,,,60629,,,LANES 32: over the plan
005_lane_count,synth,,,,,52587,,,LANES 24 (kept): lower bound; 55108 placed
