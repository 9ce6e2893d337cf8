stage,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth,first RTL,,,,,,11602,"44,783 cells, Liberty area"
place,first RTL,-17.6,-73.0,11.1,0,,12323,scan_en to SE
synth,second RTL,,,,,,11558,"44,286 cells"
place,second RTL,-48.9,-432.2,11.2,0,,12290,class_step to bank wd
place,second RTL trial repair,3.3,0.0,,,,12290,"not saved, 8 cells"
synth,third RTL,,,,,,11512,"43,913 cells"
floorplan,third RTL,,,,,,12216,"56.4% after taps"
place,third RTL,-34.3,-85.0,11.1,0,,12262,class_step to bank wd
place,third RTL trial repair,1.1,0.0,,,,12262,"not saved, 4 cells"
place,scan stitched,-40.5,,,0,,12265,scan_en to scan_out -487.2 before false path
cts,scan stitched,0.1,0.0,2.1,,,,"3,486 hold buffers, SS and FF"
grt,scan stitched,-2.5,,,0,,12895,"340,705 um"
route,scan stitched,-29.9,-623.9,-34.4,,0,,"extracted, SS alone; FF hold -15.3"
cts,first pass 9cc99ce hold margin 12,5.4,0.0,8.0,,,,"7,095 hold buffers, stopped"
cts,first pass 9cc99ce,5.4,0.0,1.9,,,,"4,407 hold buffers; reg_clk 25 ps early on estimates"
grt,first pass 9cc99ce,3.5,0.0,,0,,,"341,021 um"
route,first pass 9cc99ce,,,,,0,,"12,463 violations to 0 in 7 iterations, 65 min"
signoff,first pass 9cc99ce,-4.8,,-19.2,,,7270,"24 passed; ir 7.1/7.9%, slack, clocks, electrical"
eco,first pass 9cc99ce,,,,,,,"stopped in detailed route, DRT-1231"
cts,second pass 77ea94b,5.1,0.0,0.9,,,,"4,922 hold buffers"
grt,second pass 77ea94b,4.7,0.0,,0,,,"341,988 um"
route,second pass 77ea94b,,,,,0,,"0 violations, about 50 min"
signoff,second pass 77ea94b,-16.7,-42.1,-11.2,,,7253,"25 passed; ir VSS 3.50%, slack, clocks"
cts,third pass 4e4ba69 fitted RC,6.9,0.0,0.7,,,,"5,891 hold buffers; macro leads -42 to +22 ps (fixed branch delay guess)"
grt,third pass 4e4ba69 fitted RC,-0.6,-0.6,,0,,,"246 hold buffers"
route,third pass 4e4ba69 fitted RC,,,,,0,,"12,119 violations to 0"
eco,third pass 4e4ba69,-0.4,-0.6,-16.2,,,,"extracted before repair; route stopped, DRT-1231 in the third iteration"
cts,tree-step test 19658d0,6.7,0.0,0.1,,,,"3,514 hold buffers; macro leads 72 to 87 ps, 23 and 33 on banks 6 and 7"
cts,clean run 19658d0,6.7,0.0,0.1,,,,"3,514 hold buffers, as the test"
grt,clean run 19658d0,-0.9,-0.9,,0,,12814,"337,070 um, 301 hold buffers"
route,clean run 19658d0,,,,,0,,"11,966 violations to 0 in 7 iterations, 50 min"
eco,clean run c413baa,6.4,0.0,-27.2,,,,"extracted before repair; one reg_clk stage off, 110 hold buffers, every net rerouted, 12,077 to 0 in 6 iterations, 45 min"
signoff,clean run 58ec0ee,7.2,0.0,3.8,,0,7160,"all checks pass but stale pending rows and record; VSS 2.90%, VDD 1.64%, slew 45.2 ps, 46.2 mW"
signoff,uninterrupted run 5effdb0,7.2,0.0,3.8,,0,7160,"make signoff from a fresh clone in 2 h 42 min, SIGNOFF PASS 30 passed, views rebuilt equal, mutants 28 of 30"
cts,re-order run 8bf0ed6,5.3,,0.5,,,,"chains re-ordered by leaf (4,657 to 1,031 leaf changes), 1,625 hold buffers"
grt,re-order run 8bf0ed6,-0.3,,5.0,0,,12672,"353,951 um, 215 hold buffers"
route,re-order run 8bf0ed6,,,,,0,,"13,096 violations to 0 in 8 iterations, 60 min beside another flow"
eco,re-order run 8bf0ed6,9.6,0.0,-24.0,,,,"extracted before repair; one reg_clk stage off, 71 hold buffers, every net rerouted, 12,855 to 0 in 7 iterations"
signoff,re-order run 8bf0ed6,4.2,0.0,2.9,,0,7022,"SIGNOFF FAIL as run on rebuilt and record only (views and wire of release 1.0); 47,624 cells, 1,911 hold buffers, slew 47.6 ps, 46.2 mW"
signoff,rebuild d473245,4.2,0.0,2.9,,0,7022,"make signoff from a fresh clone in 2 h 24 min, SIGNOFF PASS 30 passed, views rebuilt equal (8 of 8), record 18 of 18, every figure equal to the re-order run"
eco,baseline 24b9ba8,9.6,0.0,-24.0,,,,"release 1.1 reproduced: one reg_clk stage off, 145 hold buffers (the log line reads 71); FF hold +2.9 ps, 136 endpoints under 6 ps at FF"
eco,candidate FF-mean rule,9.6,0.0,-24.0,,,,"one stage off (reg_clk 9.0 ps early at FF), 903 endpoints, 881 hold buffers; stopped in its route"
eco,candidate 1,9.6,0.0,-24.0,,,,"stage kept (reg_clk 6.2 ps late at FF), hold margin 10 ps: 470 hold buffers; 0 under 6 ps alone, one clk-to-reg_clk endpoint -0.7 ps flat at FF"
eco,candidate 2 6fe644a,9.6,0.0,-54.0,,,,"as candidate 1 with 30 ps more clk-to-reg_clk hold uncertainty (hold before repair read with it): 478 hold buffers, route 0 violations in 52 min"
signoff,candidate 2 6fe644a,9.9,0.0,8.5,,0,7056,"47,958 cells, 2,318 hold buffers, 276,793 um, slew 47.6 ps, port skew 25.9 ps, VSS 2.90%, 46.19 mW; 0 under 6 ps at every corner and mode, flat too"
signoff,release run 6fe644a,9.9,0.0,8.5,,0,7056,"make signoff from a fresh clone in 2 h 44 min, SIGNOFF PASS 30 passed, views rebuilt equal (8 of 8), record 18 of 18, every figure equal to candidate 2; mutants 28 of 30; hold margin 0 under 6 ps at every corner and mode"
synth,release 1.4 30f2db8,,,,,,,"44,937 cells, SLVT 12.1%"
place,release 1.4 30f2db8,,,,0,,12421,"57.39% utilization, SLVT 7.5%"
cts,release 1.4 30f2db8,6.4,0.0,,,,,"2,510 hold buffers, estimates"
grt,release 1.4 30f2db8,6.6,0.0,,0,,,"364,622 um, 201 hold buffers"
route,release 1.4 30f2db8,8.2,,-40.8,,0,,"extracted, before the ECO; 60 min"
eco,release 1.4 30f2db8,15.6,0.0,,,0,,"3 sizes kept, 274 hold buffers, 509 new cells, 2 cells moved up to 0.54 um; scan enable stage 32 SLVT"
signoff,release 1.4 record c97a4d1,4.7,0.0,8.1,,0,7284,"SIGNOFF PASS 30 passed; 50,354 cells, 285,659 um, slew 52.1 ps, port skew 21.1 ps, VDD 1.64% VSS 2.90%, 46.57 mW; hold margin 0 under 6 ps at every corner and mode"
