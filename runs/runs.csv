run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,hold_buffer_share_pct,note
route_first,place,64.5,0.0,,,,6291.5,44239,,ideal clocks; placement repeated on the grid with M8 straps
route_first,cts,37.7,0.0,7.9,,,6570.3,46255,1.52,placement parasitics; hold at FF; 979 hold buffers; clk_half split and padded
route_first,global_route,26.4,0.0,5.5,0,,6576.9,46316,,global-route parasitics; 57 more hold buffers
route_first,detail_route,,,,,0,6576.9,46316,,router converged in five iterations; 56 min
route_first,final,67.1,0.0,0.9,0,0,6576.9,46316,not measured,sign-off parasitics; func setup SS and hold FF; shift hold -146.8 at SS; 60 ports unbuffered; KLayout deck 1344 V8.S.1-2
route_first,eco,,,5.8,,,,,not measured,"shift mode; 169 port buffers and 78 eco_hold buffers placed; routing stopped at 247 markers, no 7_eco.odb"
route_second,place,64.5,0.0,,,,6408.7,,,ideal clocks; V8 cut fix in the grid; 222 port buffers
route_second,cts,37.7,0.0,7.9,,,6688.7,,,placement parasitics; hold at FF; 983 func and 90 shift hold buffers; shift hold +10.0 at FF
route_second,global_route,29.4,0.0,10.0,0,,6697.7,,,global-route parasitics
route_second,detail_route,,,,,0,6703.7,,,router converged in six iterations; 55 min
route_second,final,71.2,0.0,-1.9,0,,6703.7,,not measured,sign-off timing only; one hold miss at FF in both modes (store addr_in[7]); ports all buffered; DRC and IR not run (grid replaced)
route_third,place,64.6,0.0,,,,6416.7,,,ideal clocks; synthesis per array element; new power grid; 222 port buffers
route_third,cts,46.4,0.0,8.2,,,6704.7,,,placement parasitics; hold at FF; 1093 func and 99 shift hold buffers
route_third,global_route,39.5,0.0,10.1,0,,6718.7,,,global-route parasitics; 31 more hold buffers
route_third,detail_route,,,,,0,6718.7,,,router converged in seven iterations; 69 min
route_third,eco,54.7,0.0,7.3,,,6718.7,,,flow extraction; func and shift passes found nothing under the 5 ps margin
route_third,final,54.7,0.0,7.3,0,0,6618.0,46914,1.89,whole sign-off: crossings (scan lockup after a first stage) and slew (29 pins at SS) fail; IR 2.54/2.93%
route_fourth,place,64.6,0.0,,,,,,,ideal clocks; fresh clone; chain 7 hands over behind the synchronizer's second stage
route_fourth,cts,46.4,0.0,8.2,,,,,,placement parasitics; hold at FF; 1096 func and 99 shift hold buffers
route_fourth,global_route,39.5,0.0,10.1,0,,,,,global-route parasitics; 31 more hold buffers
route_fourth,detail_route,,,,,0,,,,router converged in seven iterations; 60 min
route_fourth,eco,54.0,0.0,7.7,,,,,,"flow extraction; no bare port, no slew miss, nothing under the 5 ps margin"
route_fourth,final,54.0,0.0,7.7,0,0,6618.3,46917,1.89,whole sign-off SIGNOFF PASS; worst slew 315.8 ps at FF; IR 2.54/2.93%; own checks pass
route_fifth,place,64.6,0.0,,,,,,,fresh clone of d8c4fcb; as the fourth run
route_fifth,cts,46.4,0.0,8.2,,,,,,as the fourth run
route_fifth,global_route,39.5,0.0,10.1,0,,,,,10% slew margin: 15 buffers in 9 nets; 31 more hold buffers
route_fifth,detail_route,,,,,0,,,,router converged in six iterations; 69 min
route_fifth,eco,50.7,0.0,7.8,,0,,,,worst slew 2.6% under its limit: 1 buffer; 2 nets routed again in 33 min
route_fifth,final,50.7,0.0,7.8,0,0,6620.2,46928,1.89,whole sign-off SIGNOFF PASS; worst slew 270.0 ps at FF; IR 2.54/2.93%; own checks pass
place_density_062,cts,25.1,0.0,8.8,,,,,,P = 16; 4 threads; target density 0.624; placement parasitics
place_density_062,global_route,1.2,0.0,10.0,0,,7113.9,,1.56,global-route parasitics; M2 usage 38.0%; not routed further
place_density_050,cts,45.2,0.0,8.1,,,,,,P = 16; 4 threads; target density 0.499
place_density_050,global_route,9.3,0.0,10.1,0,,7155.6,,1.72,M2 usage 44.8%; not routed further
place_density_047,cts,10.3,0.0,7.3,,,,,,P = 16; 4 threads; target density 0.469
place_density_047,global_route,5.5,0.0,10.0,0,,7085.9,,1.72,-27.2 ps before repair at global route; not routed further
place_margin_20,global_route,27.6,0.0,10.1,0,,,,1.72,density 0.499; setup margin 20 ps; not routed further
place_margin_35,global_route,43.1,0.0,10.1,0,,7156.2,,1.72,density 0.499; setup margin 35 ps; 4 resized and 7 buffers; not routed further
route_sixth,place,80.4,0.0,,,,,,,P = 16; fresh clone of 45db4d8 beside the locked limits; ideal clocks; target density 0.499
route_sixth,cts,55.0,0.0,10.0,,,,,,placement parasitics; hold at FF; 922 func and 128 shift hold buffers; 6 pad buffers on clk_half
route_sixth,global_route,39.7,0.0,10.0,0,,,,,-34.5 ps before repair; 12 slew buffers; 97 more hold buffers
route_sixth,detail_route,,,,,0,,,,router converged in five iterations from 16798 violations; 77 min
route_sixth,eco,65.3,0.0,5.2,,0,,,,worst slew 3.8% under its limit: 2 buffers and 1 hold buffer; 6 nets routed again in 43 min
route_sixth,final,65.3,0.0,5.2,0,0,7144.2,50956,1.64,whole sign-off SIGNOFF PASS; IR 2.13/2.17%; own checks pass; clk_core skew 79.8 ps; --seed 2 DRC draw 5 V8.AUX.1 markers
head_e72cd67,cts,42.1,0.0,10.0,,,,,,fresh clone of e72cd67 to global route only; no clock gate needed a buffer; skew estimate 38.9 ps
head_e72cd67,global_route,35.2,0.0,10.0,0,,7166.1,,1.88,-140.8 ps before repair at global route; 1 narrow M8-M9 via removed in the grid; not routed further
release_1_0,place,64.4,0.0,,,,,,,release 1.0: fresh clone of eba4344 (layout of 295639b) beside the locked limits; ideal clocks
release_1_0,cts,42.1,0.0,7.2,,,,,,placement parasitics; hold at FF; 1123 func and 103 shift hold buffers; 5 pad buffers on clk_half; no clock gate needed a buffer
release_1_0,global_route,35.2,0.0,10.0,0,,7166.1,,1.88,-140.8 ps before repair; 30 slew buffers; 18 cells resized; 95 hold buffers
release_1_0,detail_route,,,,,0,,,,router converged in six iterations from 16226 violations; 41 min
release_1_0,eco,59.1,0.0,6.0,,0,,,,worst slew slack 12.2% of the limit; nothing to fix in either mode
release_1_0,final,59.1,0.0,6.0,0,0,7166.1,51096,1.88,"release SIGNOFF PASS, 29 passed, with the release bars; record 16 of 16; IR 2.13/2.17%; own checks pass; hand-off folder built"
capture_filter_eco_first,eco_edit,,,,,,,,,"edit of 18 cells on release 1.0's layout; detailed router stopped in its third iteration on DRT-1231 at a pin far from the change (283 and 115 markers, mostly clock roots against rails)"
capture_filter_eco_second,eco_edit,59.1,0.0,6.3,,0,,,,"clock non-default rules off while routing; 195, 33, 23, 0 markers in 13 min; sign-off stopped on a cell and a net of one name"
capture_filter_eco,eco_edit,59.1,0.0,6.3,,0,7168.1,51114,1.88,"nets named apart from cells; nothing to repair in either mode; dev-build SIGNOFF PASS with --record, 29 passed; 18 cells added, 0 moved, 85 nets rerouted"
release_1_1,final,59.1,0.0,6.3,,0,7168.1,51114,1.88,"release SIGNOFF PASS, 30 passed, with the release bars; record 16 of 16; frozen 7 of 7; 18 cells added, 0 moved; own checks pass on both layouts; DRC draws reach 179 of 238 windows"
gating_first,cts,43.3,0.0,8.9,,,,,,"clock gates as tree sinks; two stops first (empty split of a single-sink gate net, EST-0104 after a master swap); clk_core insertion 376.1 ps at placement, over 350, from two delay buffers at the register root"
gating_first,final,50.4,0.0,4.8,,0,7240.1,,2.25,"routed; clk_core insertion 352.2 ps, skew 66.8 ps; rx skew 14.4 to 18.8 ps; power 30.355 mW (sign-off power check on 6_final)"
gating_first,eco,,,,,,,,,"hold 4.8 ps at FF under the 5 ps ECO margin; three hold buffers; detailed route with the clock rules on stopped on DRT-1231 at an untouched pin"
clock_tree_trials,cts,,,,,,,,,"on the first placement: delay derate 0 no change; gate copies 387.0 ps, skew 79.9; copies hung above leaves 405.9, 170.7; copies with the root chain removed 387.3, 114.7; root chain removed 344.1, 74.8 (taken)"
release_1_2_run,final,54.0,0.0,7.9,,0,7330.4,52444,3.47,"fresh clone of 90926c0, empty build; routed with 0 violations; shift ECO added 1 hold buffer and the router rewrote 74 nets with the clock rules on; sign-off stopped after 21 checks: all pass but slack (shift hold -39.1 ps at SS, a gated register the flow left untimed); power 30.34 mW; own clock tree check fails rx clock-pin slew 78.5 ps at TT; not signed off"
release_1_2_rerun,final,54.0,0.0,3.6,,0,7330.5,,,"same clone at 906cbc7, ECO stage, GDS and views rebuilt; shift ECO timed the gated registers (-56.9 to +19.5 ps at SS), 2 hold buffers; SIGNOFF PASS 28 passed with --record; power 30.336 mW; rx clock-pin slew at TT still over 60 ps (tree unchanged); DRC draws reach 108 of 238 windows"
release_1_2_record,final,47.8,0.0,3.8,,0,7326.7,52406,3.42,"fresh clone of 61e7ccd, empty build, --record; memory gates ICGx5; routed 0 violations; shift ECO 3 hold buffers, 76 other nets rewritten; SIGNOFF PASS 28 passed; every own check passed; rx clock-pin slew 55.8 ps at TT; power 30.337 mW; IR 0.97%/0.88%; router markers 610 (also 610 on 5_2_route.odb)"
release_1_2_release,final,47.8,0.0,3.8,,0,7326.7,52406,3.42,"fresh clone of a620e5c, empty build, --release; databases equal to the record run's; SIGNOFF PASS 29 passed; signoff: sign-off and own checks passed; release 1.2; eleven DRC draws reach 183 of 238 windows"
release_1_3_first,final,36.7,0.0,8.5,,0,7305.8,,,"working build, RTL of 0a17f27 with the new shift SDC; make eco; sign-off timing, logic and layout checks 16 of 16 (no bench, power, IR, DRC, LVS); clock tree check pass; routed databases equal to the record run's"
release_1_3_record,final,36.7,0.0,8.5,,0,7305.8,52290,3.45,"fresh clone of be63ef3, empty build, --record; shift ECO -140.6 to +36.6 ps at SS (scan_en to write gates' SE), 1 hold buffer; SIGNOFF PASS 28 passed; every own check passed; power 30.444 mW; IR 0.88%/0.89%; router markers 614; sdc-check timed endpoints equal (14,001 shift, 20,541 func)"
release_1_3_release,final,36.7,0.0,8.5,,0,7305.8,52290,3.45,"fresh clone made at eb7933d, empty build, make eco views, brought to d3b8cc4 (record and sdc-check only), then --release; databases equal to the record run's; SIGNOFF PASS 29 passed; signoff: sign-off and own checks passed; release 1.3; seven DRC draws reach 162 of 238 windows"
release_1_4_first,final,47.6,0.0,3.4,0,0,,,,"fresh clone of 77b070a, empty build, make eco views; tap reader 5259 cells; 2389 hold buffers at the tree; routed 0 violations; functional ECO pass (1 slew buffer, 1 hold buffer) stopped with DRT-1231 on net803 (scan enable to a tap 2 receiver flop); no sign-off run"
release_1_4_first_retry,eco,49.1,,7.0,,152,,,,"same clone at e41a012: the functional pass routed again in the same session after DRT-1231, from 16617 violations to 152 metal spacing violations (clock nets against supply rails, M1 and M2) that stayed to the 64th iteration; shift pass -210.3 ps before repair, stopped on the same pin; run stopped"
release_1_4_eco_trial,eco,47.7,,6.0,,0,,,,"separate build, final layout of release_1_4_first, functional pass with net803 destroyed before the first route: 167, 152, 152, 0 violations"
CI_14a98c0,place,,,,,,,,,".ci/run with an empty HOME: every step passed up to check_floorplan, which failed on g_tap[2] buffer (logic centre 285.3 um, macro middle 283.1 um, tie band 2.09 um); make early-place passed"
release_1_4_eco_restart,eco,-231.5,,6.0,,0,,,,"first run's clone at d54029c, make eco views: functional pass stopped on DRT-1231, ran again from its input with net803 destroyed and routed 0 violations (setup +47.7, hold +6.0 ps); shift pass -231.5 ps at SS (scan_en to tap 3 write gate SE) before repair, repair stopped with RSZ-0074 on net863 (scan_en tree); no sign-off run"
release_1_4_tree,global_route,-51.1,-105.2,11.3,0,,,,,"working build at 8c408db (scan_en tree, receivers fenced with the tap reader's cells on their buffer's pins): placement +34.6 ps ideal clocks; tree stage 2074 func and 146 shift hold buffers, shift setup +1992.6 ps at SS; global route stage -51.1 ps at SS on tap_reader row_data (row mux split by the fence); then routed"
CI_8c408db,place,,,,,,,,,".ci/run with an empty HOME: floorplan check passed on every buffer; utilization check failed at 54.5% of release 1.0's core (bound 54.5%)"
release_1_4_fence_trial,global_route,35.7,0.0,15.0,0,,,,,"trial build at bbfa90a (receivers fenced alone, tap reader fenced above them, core 319.464 um): placement +15.8 ps ideal clocks, floorplan check passed (logic 3.5 to 7.6 um inside each band), utilization 54.0%; 2472 func and 147 shift hold buffers, shift setup +1988.0 ps at SS after the tree stage; not routed"
release_1_4_tree,final,-89.7,-236.1,4.1,,0,,,,"same build, routed 0 violations; flow extraction: shift setup +2110.4 ps at SS, shift hold -23.0 ps at FF (rx_clk2 to clk_core truncated count synchronizer); 163 pins over slew limit (worst -53.8%); functional ECO pass repaired slew on 62 nets and found no setup violation, its route not awaited"
CI_bbfa90a,,,,,,,,,,".ci/run with an empty HOME stopped at the supply feed point check: signoff/pcs_monitor.bumps.toml was not generated again for the wider core"
CI_b35df10,place,,,,,,,,,".ci/run with an empty HOME passed in 30 minutes: floorplan check and utilization (54.0%) passed, early checks passed"
release_1_4_fourth,global_route,38.9,0.0,9.5,0,,,,,"two fresh clones of d5a9c8e (both mends): placement +43.8 ps ideal clocks; tree stage 2597 func and 130 shift hold buffers; global route stage 105 more; identical in both clones"
release_1_4_fourth,final,42.5,0.0,2.7,,0,,,,"same clones, routed 0 violations in 8 iterations; flow extraction before the ECO; shift setup +2085.9 ps and shift hold -4.3 ps at FF"
release_1_4_fourth,eco,41.8,0.0,5.1,,0,7420.0,53894,3.90,"ECO at 1cbb8f7 (HB cells barred from slew repair; at d5a9c8e the functional pass ended at -7.6 ps); shift pass hold +5.1 ps at FF. Record run at 1cbb8f7: SIGNOFF FAIL, 18 passed; scan_en tree names broke the netlist read (8 checks) and parasitics (317 nets); clocks 28 of 31 (port skew 45.0 ps on trigger_out[0], TT clock-pin slew 60.3 ps); own clock tree check clk_core skew 120.4 ps, insertion 371.0 ps (decoder cells placed east of the tap spans); SLVT 24.0%"
CI_e7c3b5c,place,,,,,,,,,".ci/run with an empty HOME passed in 27 minutes: bench 20 of 20, coverage, mutants, floorplan check, utilization 54.1%, early checks"
release_1_4_fifth,eco,41.7,0.0,4.7,,0,,,,"second clone rebuilt from global placement at 99fee4a (scan_en tree names apart, ECO clock mends); same global route figures; functional ECO pass sized two clock leaves to BUFx16f and padded both trigger_out registers; signoff --only clocks,parasitics on its output: 31 of 31 and 3 of 3 (port skew 17.6 ps, TT clock-pin slew 53.2 ps); shift pass not awaited"
release_1_4_record,eco,41.7,0.0,5.1,,0,7420.6,53898,3.91,"fresh clone of f033180 (supply feed points on their straps), make signoff SIGNOFF_RECORD=--record at 8 threads: SIGNOFF PASS, 28 passed, record written; IR 0.89% per rail; power 30.97 mW; wire 361454 um; shift hold +5.1 ps at FF; own clock tree check FAIL (clk_core skew 120.3 ps, insertion 371.0 ps); SLVT 24.0%; scan shift 8 of 8. Second fresh clone with the record copied in: SIGNOFF PASS, 29 passed, record 16 of 16"
CI_f9bf9fa,place,,,,,,,,,".ci/run in a fresh clone with an empty HOME passed in 47 minutes beside another build: bench 20 of 20, coverage, mutants, feed points against their generator, floorplan check, early checks (35034 timed endpoints, 19562 under exceptions)"
release_1_4_clock_5a2082d,cts,,,,,,,,,"syndrome unit fenced east of the tap spans, every tree delay buffer removed, gates fed from the balancing buffer, lockups at their launching flop; own clock tree check on the tree (placement parasitics, SS): clk_core insertion 341.7 ps, skew 63.6 ps (412.5 ps and 141.8 ps with the f033180 tree stage on the same placement)"
release_1_4_clock_5a2082d,global_route,10.0,0.0,15.0,0,,,,,"Chien search paths bind (window registers); detailed routing stopped in its second iteration in favour of ff3eeea"
release_1_4_clock_ff3eeea,cts,,,,,,,,,"same placement, feed choice counts twice the delay added to the other sinks, 6 threads; clk_core insertion 333.5 ps, skew 55.4 ps (placement parasitics, SS)"
release_1_4_clock_ff3eeea,global_route,35.3,0.0,15.0,0,,,,,"global route wire 470757 um (449686 um in the fourth run)"
release_1_4_clock_ff3eeea,global_route_clock,,,,,,,,,"sink listing with global-route parasitics, SS: clk_core insertion 386.3 ps, skew 96.9 ps (the record run's global route 392.9 ps and 109.5 ps this way, routed 371.0 ps and 120.3 ps); a 73 um branch of the Chien search gate's tree read 101.6 ps; detailed routing stopped in its second iteration"
release_1_4_clock_26d056d,global_route,29.4,0.0,12.7,0,,,,,"tree branches over 40 um buffered; 8 threads from the 5a2082d placement; clk_core with global-route parasitics 349.1 ps, skew 64.3 ps; with placement parasitics 339.0 ps, 62.0 ps; clk_half 351.1 ps with placement parasitics; global route wire 468591 um; not routed"
release_1_4_tap_fence_137fb91,global_place,,,,,,,,,"every cell of a tap but its macro in the tap's receiver fence; tap buffer clock gates at x 246.1 to 295.0 um (234 to 237 um before); make ci-place passed, utilization 54.1%; not run further"
release_1_4_tap_fence_137fb91,cts,,,,,,,,,"tree before repair, placement parasitics: clk_core SS insertion 349.7 ps, skew 86.6 ps (FAIL); TT clock-pin slews 57.2 ps at most; clk_half 325.8 ps; rx skews 4.5 to 8.0 ps; not routed"
