run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,c11b633,slice,synthesis LANES=1,,,,,,10896,34939 cells; 9957 flops; misses 4 ps on ports by estimate
001,c11b633,slice,synthesis LANES=2,,,,,,13950,41598 cells; 11475 flops; chosen
001,c11b633,slice,synthesis LANES=3,,,,,,17365,48535 cells; 13207 flops
001,c11b633,engine,synthesis,,,,,,,12334 cells with 8 slice boxes; 5066 flops; 94.6% gated
002,c11b633,slice,global route,49.5,0,-7.3,4,,7448,placed WNS +51.1 ps; hold before the tree
002,c11b633,engine,global route,-82.8,-1169.1,2.0,17,,,all negative paths are scan ports at 943 ps; +26.9 ps without them
003,fc39b8e,slice,global route,16.4,0,-7.7,0,,7701,placed +21.3 ps; hold before the tree; 54.60% utilization
003,fc39b8e,engine,global route,90.8,0,5.0,3,,2641,placed +95.6 ps; hold +14.5 ps slow and +5.0 ps fast
005,127c100,slice,final,18.4,0,2.6,0,0,7999.3,first route; unbounded tree; sign-off +23.7 ps setup +2.4 ps hold; FAIL on port buffers
005,a4e392d,slice,final,19.1,0,8.7,0,0,8122.4,tree skew bound 15 ps; 2 port buffers; sign-off +26.5 ps setup +8.4 ps hold; FAIL on IR drop 0.691%
004,5e9ddd4,engine,placement,69.8,0,11.1,,,3134.6,placed again on the routed slice's views; hold +32.2 ps slow
004,5e9ddd4,engine,clock tree,20.1,0,4.9,,,3400.3,slice gates held at the spine's middle; axil_clk 13 delay stages
004,5e9ddd4,engine,global route,81.5,0,24.6,64,,3490.3,45 edges over after repair; all with free tracks
004,5e9ddd4,engine,final,90.0,0,16.3,45,0,3489,flow timing on extracted wires; slices from run 005 views; sign-off +82.2 ps setup +14.9 ps hold; FAIL on structure; electrical; scan_out and reset slack; IR drop 6.22%; drc not finished
006,6b143f4,slice,final,21.0,0,10.0,0,0,8110.0,M5 straps every 1.08 um over the memories; sign-off IR 0.503% VDD and 0.462% VSS; +21.0 ps setup +10.0 ps hold; FAIL on one scan output without a buffer and two stale IR rows
007,111d5b9,slice,final,17.2,0,9.2,0,0,8112.9,scan-output buffers kept through repair; flow timing only
007,111d5b9,engine,final,76.8,0,21.4,,0,3518.2,M8 pairs every 5 um and M9 bundles; port buffers; double-width stream nets; trial sign-off without drc: IR 2.19% VDD and 2.12% VSS; +32.9 ps setup +20.2 ps hold
008,ca7ce5c,slice,final,23.1,0,7.7,0,0,8112.9,make signoff from a clean checkout; SIGNOFF PASS; IR 0.439% VDD 0.483% VSS; 45.71 mW
008,ca7ce5c,engine,final,53.8,0,22.1,0,,3543.5,make signoff from a clean checkout; FAIL on slew (4 stream inputs; worst 366.7 ps) and unlisted scan-input crossings; IR and levels void (slice GDS streamed again); drc stopped after 48 of 564 windows
009,3cf7a40,engine,final,50.6,0,8.6,0,,3553.9,partial sign-off (no drc, lvs or function checks) after the fixes of run 008: levels pass; IR 2.206% VDD 2.129% VSS; one input slew at 347.3 ps; 373.2 mW
010,6740970,engine,final,41.3,0,20.1,0,,3533.7,M7 pairs 0.6 um every 3.6 um; partial sign-off (no drc, lvs or function checks): IR 1.62% VDD 1.67% VSS pass; slew pass; levels pass; 373.3 mW
011,37b5eee,slice,final,23.1,0,7.7,0,0,8112.9,make signoff from a clean checkout; SIGNOFF PASS; 45.71 mW; IR 0.439% VDD 0.483% VSS
011,37b5eee,engine,final,41.3,0,20.1,0,0,3533.7,make signoff from a clean checkout; SIGNOFF OPEN (mutants 25 of 30); drc 564 windows no class beyond stock; lvs pass; 1 gcell edge over adjusted capacity with free tracks; IR 1.621% VDD 1.666% VSS; 373.3 mW; own flat timing fails shift fast hold -2.46 ps at s_axil_rvalid
012,4b65db7,engine,mutants,,,,,,,partial sign-off (bench and mutants only) with the merge run: 26 of 30 caught (86.7%); control 15 of 20
013,7bc0269,slice,final,23.1,0,7.7,0,0,8112.9,make signoff from a clean checkout (stopped during the engine's sign-off); slice SIGNOFF PASS
013,7bc0269,engine,final,,,,,,,AXI4-Lite outputs repaired with 60 ps extra hold: too little (functional reference 72.3 ps before the shift one at FF); flat timing shift fast still -2.46 ps; trial with 100 ps: flat timing 4 of 4 on the router's parasitics
014,0277848,slice,final,23.1,0,7.7,0,0,8112.9,make signoff from a clean checkout; SIGNOFF PASS; 45.71 mW; IR 0.439% VDD 0.483% VSS
014,0277848,engine,final,41.3,0,20.1,0,0,3533.8,make signoff from a clean checkout; SIGNOFF PASS; drc 564 windows no class beyond stock; lvs pass; 1 gcell edge over adjusted capacity with free tracks; IR 1.621% VDD 1.666% VSS; 373.3 mW; mutants 26 of 30; own flat timing 4 of 4 (hold +9.80 ps worst)
015,ccba8f0,engine,final,38.5,0,23.3,3,0,3585.0,axil_clk chain of trunk and light stages: balance -12.2/-12.9/-12.8 ps at SS/TT/FF (was -6.9/-21.6/-30.4 on the flow's extraction); stream rule dropped (never drawn); port cells above pins; pins three to a gap; input fences; worst cell-pin slew 304.8 ps; 4 stream nets over 288 ps
016,b0b4098,slice,final,23.1,0,7.7,2,0,8112.9,make signoff from a clean checkout; SIGNOFF PASS 29; die-area goal pass; mutants 27 of 30 control 19 of 20; 45.71 mW; IR 0.439% VDD 0.483% VSS
016,b0b4098,engine,final,38.5,0,23.3,3,0,3585.0,make signoff from a clean checkout; SIGNOFF PASS 30; drc 564 windows no class beyond stock; lvs pass; IR 1.626% VDD 1.667% VSS; 373.5 mW (136.3 mW with SRAMs on the specification's basis); mutants 28 of 30 control 16 of 20; own checks 17 passed 1 failed (stream-nets)
017,5e47f96,slice,final,23.1,0,7.7,1,0,8112.9,make signoff from a clean checkout; SIGNOFF PASS 29; die-area goal pass; mutants 27 of 30 control 19 of 20; 45.71 mW; IR 0.439% VDD 0.483% VSS
017,5e47f96,engine,final,48.2,0,22.6,11,0,3677.2,make signoff from a clean checkout; stream pins two to a strap gap with every wire fenced; SIGNOFF PASS 30; drc 564 windows no class beyond stock; lvs pass; IR 1.623% VDD 1.669% VSS; 374.0 mW (136.8 mW with SRAMs on the specification's basis); 582 of 582 stream nets within 288 ps (worst 241.1 ps); own checks 18 passed 0 failed
017,5e47f96,slice,release,23.1,0,7.7,1,0,8112.9,release 1.0: signoff run --release after make signoff in the same clean clone; SIGNOFF PASS 30 (record 17 of 17)
017,5e47f96,engine,release,48.2,0,22.6,11,0,3677.1,release 1.0: signoff run --release after make signoff in the same clean clone; SIGNOFF PASS 31 (record 18 of 18); drc 564 windows 2161 s
018,a92401d,engine_eco,eco,47.8,0,17.1,13,0,3715.0,KEEP_ERRORS ECO on the routed release engine; signoff --only groups: frozen pass (345 cells added; 0 moved removed resized; 662 nets rerouted); equiv rtl slack electrical clocks routing gatesim bench coverage mutants (28 of 30 control 16 of 20) pass; lvs pass
019,f9d92f6,slice,final,23.1,0,7.7,1,0,8112.9,make signoff from a clean checkout; SIGNOFF PASS 28 (lock n/a: no locked limits beside the clone); mutants 28 of 30 control 19 of 20 with the merge set's new block
019,f9d92f6,engine,final,48.2,0,22.6,11,0,3677.1,make signoff from a clean checkout; release 1.0 engine rebuilt unchanged; SIGNOFF PASS 29 (lock n/a); drc 564 windows; lvs pass; IR 1.669% VSS; 373.96 mW
019,f9d92f6,engine_eco,final,47.8,0,17.1,13,0,3715.0,make signoff from a clean checkout; KEEP_ERRORS ECO on the rebuilt release engine; SIGNOFF PASS 31; frozen pass with 345 cells added 0 moved removed resized 662 nets rerouted; drc 564 windows; lvs pass; own checks 33 passed 0 failed
019,f9d92f6,engine_eco,release,47.8,0,17.1,13,0,3715.0,release 1.1: signoff run --release after make signoff in the same clean clone; SIGNOFF PASS 32 (record 18 of 18); drc 564 windows 2565 s
020,d51fba0,slice,final,23.1,0,7.7,1,0,8112.9,make signoff repeated from a clean checkout on a new host; SIGNOFF PASS 29 with the lock check passed; figures equal to run 019
020,d51fba0,engine,final,48.2,0,22.6,11,0,3677.1,make signoff repeated from a clean checkout on a new host; SIGNOFF PASS 30 with the lock check passed; figures equal to run 019
020,d51fba0,engine_eco,final,47.8,0,17.1,13,0,3715.0,make signoff repeated from a clean checkout on a new host; SIGNOFF PASS 31 with lock passed; frozen 345 added 0 moved 662 rerouted; own checks 33 passed 0 failed in 8789 s
021,f9d92f6,engine_eco,power breakdown,,,,,,,release 1.1 at TT full load: standard cells 89.391 mW (clock network 33.51 + register clock pins 21.16); SRAM 332.79 mW Liberty / 47.43 mW spec. (est.); builder gate 14.50 mW over the engine
022,2415da1,slice,final,17.2,0,9.3,0,,,release 2.0 trial 1: SRAM clock gates only; flow figures; signoff --only power power_mw 21.382 (was 45.71)
022,2415da1,engine,final,82.0,0,12.9,0,,,release 2.0 trial 1: standard cells 86.126 mW at TT full load (89.391); SRAM Liberty 138.14 mW (est.); rclk and wclk on two nets (fixed after)
023,2415da1,slice,final,22.6,0,9.8,0,,,tree with BUFx4f/BUFx6f/BUFx8 only: eight slices 75.77 mW against 75.94 mW on run 022's activity; not kept
024,e73687c,slice,final,19.5,0,6.3,0,,8150.4,release 2.0 trial 3: merge gate and valid-qualified loads; signoff --only timing and structure 17 passed
024,e73687c,engine,final,73.7,0,19.0,0,,3730.9,release 2.0 trial 3: standard cells 78.720 mW (target 80.4), slices 8.620 mW mean (8.9); idle 3.68% two-slice 27.60%; electrical slew and chain-head crossing failed (fixed after)
025,5976c64,slice,final,18.9,0,1.1,0,0,8106.9,release 2.0: make signoff from a clean checkout; SIGNOFF PASS 29; power_mw 20.44 (goal 29.3); standard cells 8.33 mW mean at TT full load
025,5976c64,engine,final,48.8,0,5.1,0,0,3677.2,release 2.0: SIGNOFF PASS 30; power_mw 171.51 (goal 243.0); standard cells 76.28 mW; own checks 21 of 23 (scan tracer missed CKINVDC; scan-shift and handoff passed after 24631f6)
025,5976c64,slice,release,18.9,0,1.1,0,0,8106.9,release 2.0: signoff run --release in the same clone; SIGNOFF PASS 30 (record included)
025,5976c64,engine,release,48.8,0,5.1,0,0,3677.2,release 2.0: signoff run --release in the same clone; SIGNOFF PASS 31 (record included); drc 564 windows
026,cf5d3a2,slice,final,18.9,0,1.1,0,0,8106.9,release 2.0: make signoff from a clean checkout; SIGNOFF PASS 29; 23 of 23 own checks; every figure equal to run 025
026,cf5d3a2,engine,final,48.8,0,5.1,0,0,3677.2,release 2.0: SIGNOFF PASS 30; power_mw 171.51 (goal 243.0); standard cells 76.28 mW; runs/signoff.csv and power table byte for byte as run 025
026,cf5d3a2,slice,release,18.9,0,1.1,0,0,8106.9,release 2.0: signoff run --release in the same clone; SIGNOFF PASS 30
027,f7de1e6,slice,final,20.0,0,9.5,0,,8214.8,release 2.1 base: 47 spare islands (517 cells 55.5 um2); partial sign-off (equiv rtl slack electrical constrained clocks crossings structure exceptions) passed
027,f7de1e6,engine,final,33.0,0,13.2,0,,3824.0,release 2.1 base: 60 spare islands (665 cells 72.8 um2) and 8 revision tie pairs; partial sign-off passed; spare flops on segment gates only
028,f7de1e6,engine,eco revision,33.0,0,13.2,0,0,3824.0,trial metal-only change of revision bit 1 through spare_11_buf; frozen base_layers 0 changes; 0 cells added moved removed resized; 4 nets rerouted; partial sign-off 20 passed (power_mw goal unmeasured)
026,cf5d3a2,engine,release,48.8,0,5.1,0,0,3677.2,release 2.0: signoff run --release in the same clone; SIGNOFF PASS 31 (record included); drc 564 windows
029,7b3876b,slice,final,24.0,0,5.9,0,0,8312.1,make signoff from a clean clone; SIGNOFF PASS 29; power_mw 25.73 over the full-load window; IR 0.299% VDD 0.295% VSS
029,7b3876b,engine,final,59.8,0,18.8,0,0,3811.4,make signoff from a clean clone; SIGNOFF PASS 30; power_mw 215.42; IR 0.924% VDD 0.943% VSS; own checks 24 of 26 (flat-timing shift FF hold -2.77 ps at s_axil_arready; power-breakdown on open spare outputs)
030,dafeeaa,engine,final,59.8,0,21.2,0,0,3818.5,engine laid out again with 80 ps more routed hold on the AXI4-Lite outputs (109 hold buffers); SIGNOFF PASS 30; flat timing 4 of 4 passed (shift FF hold +5.87 ps); power runs power table breakdown pictures and handoff not run
031,caafa92,slice,final,24.0,0,5.9,0,0,8312.1,make signoff from a clean clone; SIGNOFF PASS 29; same layout as run 029; own checks 26 of 26
031,caafa92,engine,final,59.8,0,21.2,0,0,3818.5,make signoff from a clean clone; SIGNOFF PASS 30; same layout as run 030; power_mw 215.42; IR 0.924% VDD 0.943% VSS; own checks 26 of 26
032,312386c,slice,final,24.0,0,5.9,0,0,8312.1,make signoff; layouts built at 12a47b2 in the same clone; SIGNOFF PASS 29; own checks 26 of 26
032,312386c,engine,final,59.8,0,21.2,0,0,3818.5,make signoff; layouts built at 12a47b2 in the same clone; SIGNOFF PASS 30; power_mw 215.42; IR 0.924% VDD 0.943% VSS; own checks 26 of 26; axil-bench 6584 checks
