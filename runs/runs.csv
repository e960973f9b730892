run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place-standin-1,2026-12-22,fcc38cc (work tree),6_detail_place,-12.957,-5874.268,0.158,12,not run,449197,45783,stand-in netlist of 28662 cells with unpipelined logic; channels 80 um; east margin 60 um
place-rtl-1,2026-12-22,11e97d6 (work tree),1_floorplan,,,,,not run,,,RTL netlist of 13034 cells; stopped at the floorplan: trunk channel 61.9 um narrower than the 80 um channels
place-rtl-2,2026-12-22,11e97d6 (work tree),6_detail_place,0.194,0.000,0.393,1,not run,245445,22020,channels 64 um; east margin 50 um; die exactly 3:2
place-rtl-3,2026-12-22,11e97d6 (work tree),6_detail_place,-1.007,-5.602,0.394,7,not run,218628,16984,placer repair off; not kept
place-rtl-4,2026-12-22,11e97d6 (work tree),6_detail_place,-0.148,-0.148,0.394,1,not run,245692,22071,south pins within the trunk channel
place-rtl-5,2026-12-22,11e97d6 (work tree),6_detail_place,-0.441,-0.644,0.377,0,not run,245574,21994,soft blockages in the trunk channel; layout picture
route-rtl-1,2026-12-22,a3f77b0 (work tree),7_cts,1.308,0.000,0.150,,not run,,,placement of place-rtl-5; trees from their own roots; placement estimates
route-rtl-1,2026-12-22,a3f77b0 (work tree),8_1_global_route,1.068,0.000,0.127,0,not run,,,165 tracks over the adjusted capacity on 160 edges and none over the real one; 65 diodes
route-rtl-1,2026-12-22,a3f77b0 (work tree),9_final,1.001,0.000,0.117,0,0,250219,22190,router's count; extracted with max and min RC; clk_core insertion 4.52 ns at ss
route-rtl-1,2026-12-22,a3f77b0 (work tree),10_eco,1.001,0.000,0.131,0,0,250222,22191,ECO on the stage's own extraction in place of sign-off's parasitics; 1 hold buffer
route-rtl-2,2026-12-22,9f67941 (work tree),7_cts,1.213,0.000,0.151,,not run,,,placement of place-rtl-5; unit gates at the middle of their registers; memory port gates at their clock pins; no tree on clk_hi and clk_lo
route-rtl-2,2026-12-22,9f67941 (work tree),9_final,1.101,0.000,0.126,0,0,,,router's count; extracted with max and min RC; clk_core insertion 4.03 ns and skew 0.270 ns at ss
synth-rtl-1,2026-12-22,5e70081 (work tree),1_synth,-1.869,-23.822,,,not run,176499,13585,"full mode by ideal clocks before repair (monitor +3.578, shift +3.578); layout estimate +0.004 ns; 10 of the cells are memories; proved equal to the RTL"
power-rtl-1,2026-12-22,3453086 (work tree),9_final,,,,,not run,,22000,"layout of route-rtl-2; standard cells at tt idle 11.126 mW and load 26.664 mW, idle/load 41.7 % against 15 % (ss 41.3 %); activity on all 76042 pins; memories left out"
route-rtl-3,2026-12-23,3453086 (work tree),7_cts,1.038,0.000,0.150,,not run,,,own placement; unit gates copied per 40 registers; clkbuf_16 taps; buf_16 chains from the multiplexer; delay cells for balance; placement estimates
route-rtl-3,2026-12-23,3453086 (work tree),9_final,0.844,0.000,0.125,0,0,273295,22872,router's count; extracted with max and min RC; clk_core insertion 3.94 ns and skew 0.428 ns at ss; mux2_8 test multiplexers
power-rtl-2,2026-12-23,e71044c,9_final,1.075,0.000,0.124,,0,,23596,"control: RTL of e71044c on the committed flow; standard cells at tt idle 18.003 mW and load 34.527 mW, idle/load 52.1 % against 15 % (ss 52.3 %); 1915 of 3969 registers clocked at idle"
power-rtl-2,2026-12-23,e71044c (work tree),9_final,0.217,0.000,0.072,,0,,25523,"gates on memory capture, FIFO words, stream and head registers and sequencer groups; memories behind one gate; tt idle 9.184 mW and load 28.778 mW, 31.9 % against 15 % (ss 32.6 %); 186 of 3970 registers clocked at idle; clk_core network latency up to 5.59 ns; proved equal to the RTL after synthesis"
power-rtl-2,2026-12-23,e71044c (work tree),9_final,1.108,0.000,0.058,,0,,23781,"variant without the memories' gate, not kept; tt idle 10.468 mW and load 27.791 mW, 37.7 % (ss 38.9 %); clk_core network latency up to 3.87 ns"
route-rtl-4,2026-12-23,dc25055 (work tree),10_eco,1.466,0.000,0.122,,0,,,"trunk nets dont-touch through the repair on global routes and the ECO round; clk_core skew 0.373 ns and insertion 3.973 ns at ss (was 0.626 and 4.201)"
place-rtl-6,2026-12-23,d755f4f (work tree),6_detail_place,0.129,0.000,-0.087,,not run,,,"delay-and-sum adds both path-table halves and selects the sum; full-mode placed WNS -0.833 to +0.129 ns; monitor +2.713, shift +3.665"
power-rtl-3,2026-12-23,d2e92cd,7_cts,0.961,0.000,0.150,,not run,,,"unit gates and u_cg_memory beside the multiplexer with buf_16 chains of their own; 13 gate copies at the root; trees below the gates inside the units; trunk balanced on a global route; placement estimates"
power-rtl-3,2026-12-23,d2e92cd,9_final,0.814,0.000,0.070,,0,,24296,"router's count; standard cells at tt idle 2.700 mW and load 27.519 mW, idle/load 9.8 % against 15 % (ss 10.6 %); clk_core insertion 4.325 ns and skew 0.359 ns at ss (tt 2.393 and 0.255, ff 1.587 and 0.195); no slew violations; sign-off slack, clocks, electrical and antenna passed (setup +0.983 ns, hold +0.069 ns)"
power-rtl-3,2026-12-23,dc25055,9_final,1.360,0.000,0.124,,0,,23599,"control: RTL and flow of dc25055; tt idle 17.993 mW and load 34.591 mW, 52.0 % (ss 52.2 %); clk_core insertion 4.197 ns and skew 0.622 ns at ss"
power-rtl-3,2026-12-23,dc25055 (work tree),9_final,0.214,0.000,0.073,,0,,25538,"trial repeated: RTL of power-rtl-2 on the flow of dc25055; tt idle 9.174 mW and load 28.841 mW, 31.8 % (ss 32.5 %); clk_core insertion 6.464 ns and skew 0.583 ns at ss; 1470 slew violations"
signoff-3,2026-12-23,dc25055,10_eco,1.451,0.000,0.033,,0,277494,23624,"make signoff: SIGNOFF PASS (lock not applicable); own checks: clk_core insertion 4.201 ns and skew 0.626 ns at ss, idle/load 52.0 %"
signoff-4,2026-12-23,f8a95c0,10_eco,,,-0.013,,0,,,"make signoff: SIGNOFF FAIL, hold in shift mode at ff by 13 ps on one FIFO capture path; own checks not read"
signoff-5,2026-12-23,bd7c86b,10_eco,0.742,0.000,0.102,,0,265964,23946,"make signoff: SIGNOFF FAIL, rtl check could not read the FIFO words; idle/load 10.7 %; clk_core insertion 4.170 ns and skew 0.347 ns at ss"
signoff-6,2026-12-23,5296270,10_eco,1.101,0.000,0.105,,0,264412,23788,"make signoff: SIGNOFF PASS, 29 checks; idle/load 10.5 %; clk_core insertion 4.258 ns and skew 0.431 ns at ss; mutants 93.3 % and 70.0 % in control logic"
signoff-7,2026-12-23,776df2e,10_eco,1.101,0.000,0.105,,0,264412,23788,"make signoff: SIGNOFF PASS, 29 checks with lock; idle/load 10.5 %; clk_core insertion 4.258 ns and skew 0.431 ns at ss; figures recorded in runs/signoff.csv"
clock-rtl-1,2026-12-23,776df2e (work tree),9_final,0.480,0.000,0.081,,not run,,,"buf_16 splitters after the test multiplexer and root gates copied per two chains; clk_core insertion 4.236 ns and skew 0.375 ns at ss (was 4.258 and 0.431); not kept"
trunk-stage-1,2026-12-23,876af22 (work tree),scratch,,,,,0,,,"straight buf_16, clkbuf_16, buf_12 and clkbuf_8 chains at ss with the late derates; buf_16 on the block's trunk wire values (0.240 ohm/um, 0.157 fF/um): 0.458 ns/mm at 0.282 ns slew every 1000 um, 0.399 ns/mm at 0.402 ns every 1500 um; 3000 um in two stages 1.20 ns against 1.37 in three; double-width rule no gain; 39 of 66 first trunk stages of signoff-7 detour onto met2; router's count 0 on the chains"
rate-change-1,2026-12-23,d622bc8,rtl,,,,,not run,,,"rate-change bench and clock unit testbench on the multiplexer of 719eba0; plain changes up to 155.9 ns and reversals up to 199.2 ns (unit testbench 199.8 ns) against 200 ns; narrowest clk_core phase 6.060 ns; 310 resets, 160 test_mode changes and 8 power-on seeds in the unit testbench; 18 of 18 mutants caught, 1 equivalent passes"
power-report-1,2026-12-23,a62ed25,10_eco,,,,,not run,,23788,"make power-doc on the layout of a build of 876af22: standard cells at tt idle 2.860 mW and load 27.356 mW, idle/load 10.5 % against 15 % (ss 11.2 %); clock network 2.857 and 17.678 mW with register clock pins estimated; macros 0.169 and 16.075 mW by typical views; VDD 3.029 and 43.431 mW; sign-off power and ir passed (94.739 mW, 0.040 %); thinned activity refused"
clock-rtl-2,2026-12-23,876af22 (work tree),9_final,0.984,0.000,0.115,,not run,,,"NAND gates and select for the clk_core multiplexer, no clock pin buffer ahead of the gates; clk_core insertion 3.796 ns full and 3.826 ns monitor at ss (was 4.258 and 4.268), skew 0.513 ns; idle/load 9.6 % at tt; kept"
clock-rtl-3,2026-12-23,876af22 (work tree),9_final,1.371,0.000,0.074,,not run,,,"trunk buffers every 1500 um and hand-built clock nets of clock type; clk_core insertion 3.485 ns full and 3.549 ns monitor at ss, skew 0.340 ns; idle/load 9.3 % at tt; kept"
clock-rtl-4,2026-12-23,876af22 (work tree),9_final,1.353,0.000,0.149,,not run,,,"root buffers with the two farthest root gates on the select, gates inside the units copied for every 8 registers, clk_acq tree with -max_skew 0; clk_core insertion 3.250 ns full and 3.283 ns monitor, skew 0.434 ns; idle/load 16.2 % at tt, over 15 %; copies on the root net changed in clock-rtl-6"
clock-rtl-5,2026-12-23,876af22 (work tree),9_final,1.417,0.000,0.162,,not run,,,"double spacing rule on the trunk nets over clock-rtl-4; clk_core insertion 3.287 ns full and 3.322 ns monitor, skew 0.456 ns; no gain, not kept"
clock-rtl-6,2026-12-23,719eba0 (work tree),9_final,1.613,0.000,0.109,,not run,,,"gates on the root net copied for every 32 registers and the trunk balance timed with the routed trunk's wire values; clk_core insertion 3.285 ns full and 3.318 ns monitor, skew 0.502 ns; idle/load 10.7 % at tt; kept"
views-1,2026-12-23,3bbee47,10_eco,,,,,not run,,,"make views on the layout of 876af22: stand-alone SDC for each mode and corner, LEF with met5 open, Liberty, SPEF, netlist and GDS, each checked and each check seen to fail on a broken copy"
signoff-8,2026-12-23,2944209,10_eco,1.624,0.000,0.092,,0,271937,24725,"make signoff: SIGNOFF FAIL on electrical alone (test_mode net 1.06 ns); own checks passed; clk_core insertion 3.372 / 3.427 ns full / monitor at ss, skew 0.443 ns; idle/load 12.1 % at tt"
signoff-9,2026-12-23,3404cd5,10_eco,1.350,0.000,0.106,,0,270782,24656,"make signoff: SIGNOFF PASS, 29 checks with lock; every own check passed; clk_core insertion 3.364 / 3.419 ns full / monitor at ss, skew 0.398 ns; idle/load 12.2 % at tt; figures recorded in runs/signoff.csv"
release-1,2026-12-23,efdc9be,10_eco,1.350,0.000,0.106,,0,270782,24656,"signoff run --release on the build of signoff-9: SIGNOFF PASS, 30 checks with lock and record"
trunk-share-1,2026-12-23,76f4316,7_estimate,,,,,not run,,,"one clk_core trunk chain for each driver, band and side with side buffers, at the clock tree stage estimate: 28 chains, insertion 3.456 / 3.495 ns full / monitor at ss, skew 0.399 ns; idle / load 2.477 / 25.91 mW at tt on estimated parasitics, against 3.776 / 30.52 mW for the flow of signoff-9"
signoff-10,2026-12-23,76f4316,10_eco,1.519,0.000,0.087,,0,269789,24607,"make signoff of the shared trunk: SIGNOFF PASS, 29 checks with lock; own clock report failed, clk_core insertion 3.523 / 3.563 ns full / monitor at ss against 3.5 ns, skew 0.552 ns; standard cells 2.419 / 25.345 mW idle / load at tt, idle/load 9.6 %; not kept"
power-rtl-4,2026-12-23,4c8d6ef (trial RTL),RTL,,,,,not run,,13505,"gates on the FFT engines' half-rate registers and the parser's table copy path; register clock edges under load -14.4 %, estimated net saving 0.2 to 0.7 mW before the cost of their trunk chains; no layout; not kept"
trunk-share-2,2026-12-23,b96eb34,7_estimate,1.908,0.000,0.150,,not run,,,"shared start of the clk_core trunk chains to a cluster point per driver, band and side, no side stage; 64 taps of one root inverter taken out; balance shortening overshooting delay cells; at the clock tree stage estimate: insertion 3.243 / 3.281 ns full / monitor at ss, skew 0.413 ns, 126 trunk buffers; idle / load 2.742 / 25.72 mW at tt on estimated parasitics, against 3.776 / 30.52 mW for the flow of signoff-9"
signoff-11,2026-12-23,6b81c2a,10_eco,,,,,not run,,,"make signoff of the shared trunk with buf_16 cluster heads: electrical failed, 11 cluster-head pins over the 0.5 ns clock slew at ss (worst 0.505 ns); stopped after the slack check; own clock report by hand 3.165 / 3.201 ns, skew 0.506 ns; power by hand 2.697 / 25.695 mW; not kept"
signoff-12,2026-12-23,b96eb34,10_eco,1.812,0.000,0.062,,0,267363,24426,"make signoff of the shared trunk with clkbuf_16 cluster heads: SIGNOFF PASS, 29 checks with lock; own checks pass; clk_core insertion 3.148 / 3.182 ns full / monitor at ss, skew 0.421 ns; standard cells 2.652 / 25.040 mW idle / load at tt, idle/load 10.6 %; kept, release 1.1"
release-2,2026-12-23,3f80c82,10_eco,1.812,0.000,0.062,,0,267363,24426,"signoff run --release on the build of signoff-12: SIGNOFF PASS, 30 checks with lock and record; release 1.1"
signoff-13,2026-12-23,d0dafa0 (work tree),10_eco,1.812,0.000,0.062,,0,267363,24426,"make signoff of release 1.1 from an empty build, the start of the release 1.2 ECO: SIGNOFF PASS, 30 checks with lock and record; every figure equal to signoff-12"
eco1-1,2026-12-24,bc8c5ff,11_eco1,1.748,0.000,0.100,,0,,24458,"ECO stage of release 1.2 on 10_eco: 24 cone cells and 2 registers copied, 6 repair buffers on the new nets alone, 59 nets rerouted; a build with a far cone input (slew 0.81 ns) and one with repair on the whole design (7 base buffers resized, 10 added) not kept; slacks of the stage's own session"
eco1-signoff-1,2026-12-24,de7f28f (work tree),11_eco1,1.812,0.000,0.071,,0,267613,24458,"make eco1-signoff: SIGNOFF PASS, 30 checks with lock and frozen (32 added, 0 removed, 0 moved, 63 nets rerouted); own checks pass; idle / load 2.660 / 25.049 mW at tt, 10.6 %; clk_core insertion 3.148 / 3.182 ns"
signoff-14,2026-12-24,ec58de8,11_eco1,1.812,0.000,0.071,,0,267613,24458,"make signoff of both levels from a clean checkout: SIGNOFF PASS on tiree_gwi (29 checks) and tiree_gwi_eco1 (30, frozen among them); own checks of both pass; release 1.1 figures equal signoff-12; release 1.2"
release-3,2026-12-24,d7b39a0,11_eco1,1.812,0.000,0.071,,0,267613,24458,"signoff run --release of both levels on the build of signoff-14: SIGNOFF PASS on tiree_gwi (30 checks) and tiree_gwi_eco1 (31), lock and record among them; release 1.2"
g100-place-1,2026-12-24,0917689 (work tree),10_eco,0.516,0.000,0.146,0,not run,270190,13294,"the grade's flow at 10 ns on the release 1.2 RTL: pins from the release's table (the pin placer had moved 109 of 130), placed WNS -0.811, routed +0.365; sign-off slack, clocks and frozen passed; clk_acq arrival +0.104 ns at ss against release 1.2"
g100-rtl-1,2026-12-24,8047113 (work tree),9_final,1.767,0.000,0.136,0,0,,14673,"the four RTL patches of the grade: placed WNS -1.291 from the image select into the split accumulate, +0.383 with the accumulator captured after the select; 12 bench runs pass at 10 ns with pair interval 4,625"
g100-acq-1,2026-12-24,8047113,10_eco,,,,,,,,"clk_acq arrival of the rebuilt tree between -0.302 and +0.76 ns of release 1.2 at ss across netlists; tree built alone from clock inverters 600 um apart and trimmed in the ECO round: +0.008 / +0.031 / +0.033 ns at ss / tt / ff by the clock report"
g100-signoff-1,2026-12-24,8047113 (work tree),10_eco,1.827,0.000,0.082,,0,294440,14673,"signoff run of tiree_gwi_100: 30 checks passed, frozen among them; record failed for want of a recorded row; own checks pass after the final netlist was written again; idle / load 3.031 / 33.691 mW at tt, 9.0 %"
signoff-15,2026-12-24,009b610,10_eco,1.827,0.000,0.082,,0,294436,14673,"make signoff of all three levels from a clean checkout: SIGNOFF PASS on tiree_gwi (29 checks), tiree_gwi_eco1 (30) and tiree_gwi_100 (30, frozen among them); own checks of every level pass; release 1.1 and 1.2 figures unchanged; release 1.3"
release-4,2026-12-24,30aa243,10_eco,1.827,0.000,0.082,,0,294436,14673,"signoff run --release on the build of signoff-15: SIGNOFF PASS on tiree_gwi_100 (31 checks), tiree_gwi (30) and tiree_gwi_eco1 (31), lock and record among them; release 1.3"
g100-acq-2,2026-12-24,ccba0ed,9_final,1.196,0.000,0.123,,0,,14970,"clk_acq tree by structure: mean arrival +0.009 / +0.025 / +0.029 ns against release 1.2 at ss / tt / ff by the own clock report, skew 0.404 ns at ss; release 1.2 RTL on the grade's flow within 20 / 8 / 4 ps at the trial route; root delay 2 x clkinv_8 chosen among eight"
g100-pool-1,2026-12-24,7bd6aca,9_final,1.196,0.000,0.123,,0,,14970,"spare pool: 75 groups of 14 cells in 250 um bins, 975 stubs, farthest cell 274.1 um from a spare of each type; seen to fail with group x3y2 removed (12 faults); placed netlist EQUIVALENT"
g100-route-2,2026-12-24,68f9b00,10_eco,1.285,0.000,0.121,,0,,14970,"routed trial of release 1.4, not signed off: clk_core insertion 3.539 ns at ss against 3.5 by the own clock report (latest branch before padding 2.905 ns, 165 trunk chains); sign-off --only slack, clocks pass, electrical fails (slew of the inverted test_mode net 1.075 ns, in_valid and out_ready without buffer); sign-off clk_acq mean -5 / +8 / +13 ps against release 1.2; utilization 46.99 %"
g100-core-1,2026-12-24,dfc5ed1,9_final,0.812,0.000,0.137,,0,,14970,"clk_core insertion 3.405 / 3.457 ns at ss (full / monitor) against 3.539 in g100-route-2: a chain's stage count with a slack of 1 um and the six three-stage root loads on the multiplexer; clk_acq skew 0.353 ns with each gate tree's root buffer beside its gate (0.529 without); base rebuild bit-identical"
g100-signoff-2,2026-12-24,cbf2fde,10_eco,0.899,0.000,0.131,,0,307814,14970,"whole sign-off of release 1.4 without --record: 30 checks pass, record fails against release 1.3's rows (not rewritten); electrical 28 of 28 after the ECO round's port buffers and case-released slew repair; own checks pass (power ratio 9.4 %); views passed after the clocks file's default was taken by one set (8cefc5b)"
signoff-16,2026-12-24,97aaeba,10_eco,0.899,0.000,0.131,,0,307814,14970,"make signoff SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS on tiree_gwi (29 checks), tiree_gwi_eco1 (30) and tiree_gwi_100 (30), own checks pass; base DEFs bit-identical to release 1.3; 8 new rows of tiree_gwi_100 in runs/signoff.csv; release 1.4"
release-5,2026-12-24,13d4eaf,10_eco,0.899,0.000,0.131,,0,307814,14970,"signoff run --release on the build of signoff-16: SIGNOFF PASS on tiree_gwi_100 (31 checks), tiree_gwi (30) and tiree_gwi_eco1 (31), lock and record among them; release 1.4"
g100-review-1,2026-12-25,009b610,10_eco,1.827,0.000,0.082,,not run,,,"release 1.3 rebuilt from 009b610 against signoff-16: figures are of the rebuild (equal to release-4); full-mode setup 1.827 to 0.899 ns from the sizing of u_fft_fwd middle_sum at global placement (7 fa_2 against 8 fa_1, same synthesized ripple), back with both half-period bounds at 6.0 ns; monitor and shift 2.739 to 1.796 ns on rst_acq_n under the 5.0 ns bound; clock network +2.000 mW under load at tt (clk_core trunk and taps +1.882, spare flops +0.152, clk_acq -0.031)"
eco2-plan-1,2026-12-25,ebffba2,10_eco (dry run),1.391,0.000,0.997,,not run,,,"patch of release 1.5 derived by signatures on release 1.4: 2 points (count compare u_sequencer._0054_, increment select _0208_), 17 spares in groups x3y3 and x3y4, 0 of 5460 points differ on 262,144 patterns; dry run at ss with 5% OCV: setup 1.391 ns, hold 0.997 ns, one estimated slew of 0.528 ns (_0019_), no multicycle needed"
eco2-bench-1,2026-12-25,a17bf81,RTL,,,,,not run,,,"bench of tiree_gwi_100_eco2 on RTL: 12 runs pass, four new cases (1,049 pairs) joined to existing runs, runs summed 66 s for the grade and 110 s for the level on the same cores; 10 hand changes of the patch each caught, unchanged RTL passes"
eco2-route-1,2026-12-25,faae299,11_eco2,1.453,0.000,0.265,,0,,,"metal-only ECO stage of release 1.5 on the build of signoff-16: a met1 spacing fault on landings 0.12 um apart (spare pins bound to one net), a min-width sliver of a kept patch (kept only between two pads), clock report 23 then 6 figures off (start database and a 3-track clock keep-out), then all 84 equal; 32 nets rerouted, frozen layers unchanged, own checks pass; the own equivalence check INCONCLUSIVE"
signoff-17,2026-12-25,a17bf81,11_eco2,0.899,0.000,0.131,,0,307814,15001,"make signoff SIGNOFF_FLAGS=--record from a clean checkout, 138 min: SIGNOFF PASS on tiree_gwi (29 checks), tiree_gwi_eco1 (30), tiree_gwi_100 (30) and tiree_gwi_100_eco2 (30); release 1.4 rebuilt bit for bit (start hashes equal); own checks pass but the scan flush of release 1.5, which passed with the fix of a47f737 on the same build; 18 new rows of tiree_gwi_100_eco2 in runs/signoff.csv; release 1.5"
release-6,2026-12-25,70b1b27,11_eco2,0.899,0.000,0.131,,0,307814,15001,"signoff run --release on each level of the signoff-17 build: SIGNOFF PASS on tiree_gwi_100_eco2 (31 checks), tiree_gwi_100 (31), tiree_gwi (30) and tiree_gwi_eco1 (31), lock and record among them; release 1.5"
eco2-route-2,2026-12-25,365bf72,11_eco2,0.899,0.000,0.131,,not run,,,"metal-only ECO of release 1.6 on release 1.4's layout: the derivation without joins mapped the parser's half to two spares and then found no group for release 1.5's count compare; with the join search, two pin joins (o2111ai B1 onto C1, a31oi A3 onto A1) and release 1.5's 17 spares, 0 of 5460 points differ on 262,144 patterns; 36 nets rerouted, frozen layers unchanged; clock report 1 of 84 figures off (name of the latest sink among equal arrivals), all equal once the sinks were ordered on six digits; sign-off frozen, electrical and slack pass; new paths 1.248 ns setup at ss, 0.265 ns hold at ff (290 endpoints)"
eco2-bench-2,2026-12-25,a2696ad,RTL,,,,,not run,,,"bench of release 1.6 on RTL: flush_write and flush_load fail on release 1.5's copy (F 0x00010001, G 0x00000001) and pass on the mended one, flush_lost passes on both; 12 runs pass on Verilator, the new runs on both simulators at 10.0 and 12.12 ns; internal checks pass with the windows hit (1 write, 1 copy under a flush, 4 packets lost); 13 hand mutants caught; about 1.3 s of Verilator time added"
signoff-18,2026-12-25,ff06d22,11_eco2,0.899,0.000,0.131,,1,307814,14969,"make signoff SIGNOFF_FLAGS=--record from a clean checkout, 160 min: SIGNOFF PASS on tiree_gwi, tiree_gwi_eco1 and tiree_gwi_100 with the figures of signoff-12, signoff-14 and signoff-16, release 1.4 rebuilt bit for bit; SIGNOFF FAIL on tiree_gwi_100_eco2 in routing and drc, one met1 pad under the minimum area on u_input._0144_, the net that a join leaves with its driver alone (fixed by the met1 stub of 307a93a); own checks pass; control survivors 90, 92, 99, 104, 108"
signoff-19,2026-12-25,20b9d0b,11_eco2,0.899,0.000,0.131,,0,307814,14969,"grade built to 10_eco from a clean checkout (DEF and GDS equal release 1.4's), then make eco2-signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS on tiree_gwi_100_eco2 (30 checks), 18 rows of runs/signoff.csv (cells 14969, wire 1.89602e+06 um changed); own checks pass but the clock report, which lacked release 1.2's layout in this checkout and passed once it was built (all 84 figures equal release 1.4's); power ratio 9.4 % tt; new paths 1.248 ns setup, 0.265 ns hold; release 1.6"
release-7,2026-12-25,60c337f,11_eco2,0.899,0.000,0.131,,0,307814,14969,"signoff run --release on tiree_gwi_100_eco2 on the build of signoff-19: SIGNOFF PASS (31 checks), lock and record among them; the other three levels not repeated (release-6); release 1.6"
signoff-20,2026-12-25,5152c54,11_eco2,0.899,0.000,0.131,,0,307814,14969,"make signoff without --record from a clean checkout, 142 min: SIGNOFF PASS on tiree_gwi (30 checks), tiree_gwi_eco1 (31), tiree_gwi_100 (31) and tiree_gwi_100_eco2 (31), the record check of each comparing with the committed rows (20 of 20); release 1.4 rebuilt bit for bit; every own check passes; release 1.6 in one command"
