run,variant,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct
r01,base,floorplan (MPL-0065),,,,,,2396396,65589,63.0
r02,base,detailed placement,-0.51,-3.96,-0.64,,,2547027,67223,46.2
r03,base,detailed placement,-0.26,-8.34,-0.63,,,2561523,69256,46.5
r03,narrow,detailed placement,-0.66,-5.12,-0.65,,,2563138,69493,51.1
r04,base,detailed placement,-0.53,-12.09,-0.63,,,2615485,,47.5
r04,narrow,detailed placement,-0.59,-12.06,-0.64,,,2616873,,52.2
r05,base,detailed placement,-0.07,-0.07,-0.63,,,2615485,72253,47.5
r05,narrow,detailed placement,-0.02,-0.02,-0.64,,,2616873,72383,52.2
r06,base,clock tree (tree at 100 um),0.10,0.00,0.05,,,,,
r06,base,global route (stopped; tree at 100 um),-0.09,,-0.46,0,,,,
r06,narrow,clock tree (tree at 100 um),0.00,0.00,0.05,,,,,
r07,base,clock tree,0.02,0.00,0.04,,,2800568,78820,50.8
r07,narrow,clock tree,0.03,0.00,0.05,,,2806601,79212,56.0
r07,base,global route,-0.09,-0.09,-0.42,0,,,,
r07,narrow,global route,-0.05,-0.05,0.05,0,,,,
r07,base,routed (sign-off extraction),-3.03,,-0.21,0,0,2823420,80368,51.2
r07,narrow,routed (sign-off extraction),-1.90,,-0.17,0,0,2823130,80415,56.3
r08,base,route repair (failed in detailed route; repair estimate),-1.21,-2.6,0.05,,,,,
r08,narrow,route repair (stopped with r08 base; repair estimate),-0.64,-2.5,0.05,,,,,
r09,base,detailed placement,-0.08,-0.60,-0.64,,,2616994,,45.0
r09,base,clock tree (stock builder),-0.14,-0.26,0.10,,,,,
r09,narrow,clock tree (stock builder),-0.01,-0.01,0.09,,,,,
r09,base,global route,-0.25,-0.65,,0,,,,
r09,narrow,global route,-0.06,-0.06,,0,,,,
r09,base,routed (sign-off extraction),-0.75,-6.19,-0.14,0,0,,,
r09,narrow,routed (sign-off extraction),-1.89,-32.05,-0.12,0,0,,,
r09,base,ECO on sign-off extraction (repair estimate),0.13,0,0.10,,0,,,
r10,base,clock tree (designed),-0.02,-0.03,0.10,,,,,
r10,narrow,clock tree (designed),0.10,0,0.10,,,,,
r10,base,global route,0.07,0,,0,,,,
r10,narrow,global route,-0.15,-0.15,,0,,,,
r10,base,routed (sign-off extraction),-0.66,-2.34,-0.17,0,0,,,
r10,narrow,routed (sign-off extraction),-1.83,-43.39,-0.14,0,0,,,
r10,base,ECO on sign-off extraction (repair estimate),0.11,0,0.10,,0,,,
r10,narrow,ECO on sign-off extraction (repair estimate),0.11,0,0.10,,0,,,
r10,base,routed after the ECO (sign-off extraction),-1.02,-176.7,0.07,0,0,1530844,80657,47.9
r10,narrow,routed after the ECO (sign-off extraction),-0.61,-1.59,0.08,0,0,1529791,80471,52.7
r11,base,global route (flow estimate),0.05,0.00,,0,,,,
r11,narrow,global route (flow estimate),0.05,0.00,,0,,,,
r11,narrow,global route at Metal3 0.5 and Metal5 0.15 (failed: GRT-0116),,,,71,,,,
r11,base,ECO trial on r10's layout: incremental (20 clock ribs open),-0.07,-0.08,-0.03,0,0,,,
r11,base,ECO trial on r10's layout: incremental with ruled nets rerouted,0.12,0.00,0.07,0,0,,,
r11,base,routed before the ECO (sign-off extraction),-0.30,-0.60,0.01,0,0,,,
r11,narrow,routed before the ECO (sign-off extraction),-0.62,-6.61,0.08,0,0,,,
r11,base,after ECO round 1 (sign-off extraction),-0.22,-1.37,0.09,0,0,,,
r11,narrow,after ECO round 1 (sign-off extraction),-0.03,-0.04,0.09,0,0,,,
r11,base,after ECO round 2 (sign-off extraction),0.16,0.00,0.10,0,0,1566308,81788,50.6
r11,narrow,after ECO round 2 (sign-off extraction),0.00,0.00,0.09,0,0,1567879,81943,55.8
r12,base,global route (flow estimate),-0.05,-0.05,,0,,,,
r12,narrow,global route (flow estimate),0.00,0.00,,0,,,,
r12,base,routed before the ECO (sign-off extraction),-0.38,-0.55,0.02,0,0,,,
r12,narrow,routed before the ECO (sign-off extraction),-0.60,-4.16,0.05,0,0,,,
r12,base,after ECO round 1 (sign-off extraction),-0.09,-0.46,0.06,0,0,,,
r12,narrow,after ECO round 1 (sign-off extraction),-0.04,-0.04,0.07,0,0,,,
r12,base,after ECO round 2 (sign-off extraction),0.02,0.00,0.05,0,0,1564826,81686,50.2
r12,narrow,after ECO round 2 (sign-off extraction),0.07,0.00,0.10,0,0,1567778,81958,55.0
r12,narrow,clock-leaf ECO stage (sign-off extraction),0.07,0.00,0.03,0,0,1567778,81958,55.0
r12,base,full sign-off and release (SIGNOFF PASS),0.02,0.00,0.05,0,0,1564826,81686,50.2
r12,narrow,full sign-off and release (SIGNOFF PASS),0.07,0.00,0.03,0,0,1567778,81958,55.0
r13,base,ECO round 0 (sign-off extraction),-0.38,,0.02,0,,,,
r13,base,after ECO round 1 (sign-off extraction),-0.09,,0.06,0,,,,
r13,base,after ECO round 2 (sign-off extraction),0.02,,0.05,0,,,,
r13,narrow,ECO round 0 (sign-off extraction),-0.60,,0.05,0,,,,
r13,narrow,after ECO round 1 (sign-off extraction),-0.04,,0.07,0,,,,
r13,narrow,after ECO round 2 (sign-off extraction),0.07,,0.10,0,,,,
e1,base,1.1 ECO trial (sign-off without function and decks: fanout and hold fail),0.02,,-0.85,0,,1566736,81764,
e2,base,1.1 ECO with hold repair (sign-off --record: SIGNOFF PASS),0.02,0.00,0.05,0,0,1568424,81872,50.2
r13,narrow,clock-leaf ECO stage (sign-off extraction),0.07,0.00,0.03,0,,,,
e2,narrow,1.1 ECO with hold repair (sign-off --record: SIGNOFF PASS),0.07,0.00,0.08,0,0,1571477,82153,55.1
e2,base,1.1 sign-off --record beside r13 (killed by the kernel: out of memory),,,,,,,,
e2,narrow,1.1 sign-off --record beside r13 (killed by the kernel: out of memory),,,,,,,,
e2,narrow,first 1.1 ECO (overwritten by a leftover e1 process; rebuilt),,,,,,,,
e2,base,1.1 sign-off --release (SIGNOFF PASS),0.02,0.00,0.05,0,0,1568424,81872,50.2
e2,narrow,1.1 sign-off --release (SIGNOFF PASS),0.07,0.00,0.08,0,0,1571477,82153,55.1
r13,base,1.0 sign-off --record in make signoff; then --release (SIGNOFF PASS),0.02,0.00,0.05,0,0,1564826,81686,50.2
r13,narrow,1.0 sign-off --record in make signoff; then --release (SIGNOFF PASS),0.07,0.00,0.03,0,0,1567778,81958,55.0
r13,base,1.1 ECO and sign-off --record in make signoff; then --release (SIGNOFF PASS),0.02,0.00,0.05,0,0,1568424,81872,50.2
r13,narrow,1.1 ECO and sign-off --record in make signoff; then --release (SIGNOFF PASS),0.07,0.00,0.08,0,0,1571477,82153,55.1
r13,base,1.0 sign-off --release after the 1.1 stages (stopped: disk full),,,,,,,,
r13,narrow,1.0 sign-off --release after the 1.1 stages (stopped: disk full),,,,,,,,
r13,base,1.0 sign-off --release after the 1.1 stages (SIGNOFF PASS),0.02,0.00,0.05,0,0,1564826,81686,50.2
r13,narrow,1.0 sign-off --release after the 1.1 stages (SIGNOFF PASS),0.07,0.00,0.03,0,0,1567778,81958,55.0
s1,base,1.2 spare ECO (buf_4 leaves); skew 0.573 ns; sign-off stopped by memory killer,,,,0,,1582823,82973,50.5
s1,narrow,1.2 spare ECO (buf_4 leaves); skew 0.714 ns (FAIL); sign-off passed all that ended but frozen (except unmatched),,,,0,,1591289,83672,55.5
s4,base,1.2 spare ECO (leaf in window at both wire bounds); sign-off clocks FAIL (spare clock-pin slew 167 ps); DRC stopped,,,,0,,1582823,82973,50.5
s4,narrow,1.2 spare ECO (leaf in window at both wire bounds); skew 0.547 ns; sign-off stopped by memory killer,,,,0,,1591289,83672,55.5
s5,base,1.2 spare ECO (buf_8 leaves); views extraction FAIL (one tie net open),,,,0,,1582692,82940,50.5
s2,base,1.2 spare plan with 0.2 ns late guard: no net in reach for island g22 (FLW-1230); stopped,,,,,,,,
s2,narrow,1.2 spare plan with 0.2 ns late guard: no net in reach for island g23 (FLW-1230); stopped,,,,,,,,
s3,base,1.2 spare plan with wire at 0.6 ps/um: early-side risk; stopped before routing,,,,,,,,
s3,narrow,1.2 spare plan with wire at 0.6 ps/um: early-side risk; stopped before routing,,,,,,,,
r14,base,make signoff from clean clone (1bbb5d4; restarted at 86e9235): 1.0 layout to GDS in 4 h 24 min; stopped when the machine was replaced (build folder lost),,,,,,,,
r14,narrow,make signoff from clean clone (1bbb5d4; restarted at 86e9235): 1.0 layout to GDS; 1.0 sign-off stopped by memory killer; build folder lost with the machine,,,,,,,,
r15,base,global route (GRT-0183 after repair; stopped),,,,,,,,
r15,base,global route with full-route fallback (flow estimate),0.10,0.00,0.10,0,,,,
r15,base,routed before the ECO (sign-off extraction),-0.20,,0.00,0,0,,,
r15,narrow,routed before the ECO (sign-off extraction),-0.64,,0.04,0,0,,,
r15,narrow,ECO round 1 (GRT-0183 in the incremental route; undone),,,,,,,,
r15,narrow,ECO round 1 with two clock nets plain (sign-off extraction; worse; undone),-1.43,,0.09,0,,,,
r15,base,after ECO round 1 (sign-off extraction),0.04,,0.07,0,0,1584982,82559,50.53
r15,base,sign-off by hand on 1.0's committed views (29 passed; rebuilt failed),0.04,0.00,0.07,0,0,1584982,82559,50.53
r15,narrow,final after round 0 (setup missed; utilization own script),-0.64,,0.04,0,0,1581759,82880,55.31
r16,base,routed before the ECO (sign-off extraction),-0.47,,0.05,0,0,,,
r16,base,after ECO round 1 (sign-off extraction),-0.04,,0.10,0,0,,,
r16,narrow,routed before the ECO (sign-off extraction),-0.46,,0.06,0,0,,,
r16,narrow,ECO round 1 (GRT-0183; run again with clknet_0_u_regs.u_ring.bank_clk plain and halved adjustments),,,,,,,,
r16,narrow,after ECO round 1 (sign-off extraction),0.05,,0.06,0,0,,,
r16,base,after ECO round 2 (sign-off extraction; worse; undone),-0.08,,0.10,0,0,,,
r16,base,after ECO round 1 and the clock-leaf stage (utilization own script; setup missed),-0.04,,0.10,0,0,1573945,82172,50.34
r16,base,after the fix stage (sign-off extraction),0.02,,0.06,0,0,,,
r16,narrow,signoff run --record at 16ac81f (killed for memory during DRC beside the base run; no verdict),,,,,,,,
r16,base,final (signoff run --record at 16ac81f and --release at 749e85c: SIGNOFF PASS; utilization own script),0.02,,0.06,0,0,1573977,82174,50.34
r16,narrow,final (signoff run --record and --release at 749e85c: SIGNOFF PASS; utilization own script),0.05,,0.06,0,0,1576538,82377,55.20
r16,base,signoff run --record and --release again at b7fc327 (specification changed; SIGNOFF PASS; same figures),0.02,,0.06,0,0,1573977,82174,50.34
r16,narrow,signoff run --record and --release again at b7fc327 (specification changed; SIGNOFF PASS; same figures),0.05,,0.06,0,0,1576538,82377,55.20
r17,base,routed before the ECO (sign-off extraction; SRAM input diodes),-0.47,,-0.01,0,0,,,
r17,narrow,routed before the ECO (sign-off extraction; SRAM input diodes),-0.56,,0.02,0,0,,,
r17,base,routed before the ECO: make antenna-gds passed (worst ratio 213.3); utilization own script,,,,,,1575921,83063,50.37
r17,narrow,routed before the ECO: make antenna-gds passed (worst ratio 200.5); utilization own script,,,,,,1577878,83211,55.23
r17,base,after ECO round 1 (sign-off extraction),-0.05,,0.07,0,0,,,
r17,base,after ECO round 2 (sign-off extraction),0.09,,0.10,0,0,,,
r17,narrow,after ECO round 1 (sign-off extraction),0.13,,0.06,0,0,,,
r17,narrow,after ECO round 2 (sign-off extraction),0.12,,0.06,0,0,,,
r17,base,final (utilization own script; make antenna-gds passed: worst ratio 213.3),0.09,,0.10,0,0,1579666,83177,50.44
r17,narrow,final (utilization own script),0.12,,0.06,0,0,1582179,83367,55.31
r17,narrow,final: make antenna-gds passed (worst ratio 200.5),,,,,,,,
r17,base,signoff run --record at fba9405 (every check but DRC passed at 22:15; DRC still running; no verdict),0.09,,0.10,0,0,,,
r17,base,signoff run --record at 74c0314: SIGNOFF PASS; --release at f5d4308: SIGNOFF PASS,0.09,,0.10,0,0,1579666,83177,50.44
r17,narrow,signoff run --record and --release at f5d4308: SIGNOFF PASS,0.12,,0.06,0,0,1582179,83367,55.31
r17,narrow,signoff run --record at 74c0314 started beside the base run (-j2 reached the sign-off make); stopped by hand after 28 min; no verdict,,,,,,,,
r17,both,make views-checks at f5d4308 after a stamp written by make -n was removed: passed (30 and 31 ps at most; 77 straps each),,,,,,,,
r17,both,make signoff at 180c2bf: every stage kept by its stamp; own scripts passed and failed on their faults; exit 0,,,,,,,,
