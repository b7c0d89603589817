run,rtl,stage,cells,area_um2,die_um,utilization_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
stand_in_flow,top with stand-in units,placement,2899,6102,180.5 x 157.7,24,0,,,,,,flow_bring_up.rst
full_size_1,f946c84,synthesis,81983,17510,214.3 x 187.9,46.0,10.7,-17,,,,,first_full_placement.rst
full_size_1,f946c84,placement,86601,18888,214.3 x 187.9,49.4,11.6,17.5,0.0,3.5,,,first_full_placement.rst
clean_checkout,0caafcb,placement checks,66730,,200.1 x 177.1,49.2,,,,,,,first_full_placement.rst
one_tap,9431c51,synthesis,66730,15375,200.1 x 177.1,46.0,10.7,-35,,,,,one_tap_placement.rst
one_tap,9431c51,placement,70216,16514,200.1 x 177.1,49.2,11.2,19.3,0.0,5.3,,,one_tap_placement.rst
routed_1,9431c51,clock tree,,,200.1 x 177.1,51.0,,16.9,0.0,10.0,,,first_routed_layout.rst
routed_1,9431c51,global route,,,200.1 x 177.1,51.3,,12.9,0.0,10.0,0,,first_routed_layout.rst
routed_1,9431c51,sign-off timing,76298,17194,200.1 x 177.1,51.2,8.5,28.8,0.0,3.4,0,0,first_routed_layout.rst
routed_2,9431c51,global route,,,200.1 x 177.1,51.1,,13.3,0.0,10.1,0,,first_routed_layout.rst
routed_2,9431c51,detailed route,76165,17140,200.1 x 177.1,51.1,10.7,18.7,0.0,2.2,0,0,first_routed_layout.rst
routed_2,9431c51,sign-off timing,76165,17140,200.1 x 177.1,51.1,10.7,27.2,0.0,2.1,0,0,first_routed_layout.rst
update_engine_change,0920232,synthesis,66704,15401,200.4 x 177.1,46.0,,,,,,,placement_density.rst
update_engine_change,0920232,detailed route,,,200.4 x 177.1,51.1,7.7,12.8,0.0,3.9,7,0,placement_density.rst
hold_margin_20,0920232,detailed route,,,200.4 x 177.1,52.5,9.4,18.1,0.0,10.0,18,,placement_density.rst
density_055,0920232,detailed route,76014,17168,200.4 x 177.1,51.1,9.0,17.1,0.0,3.3,0,0,placement_density.rst
density_055,0920232,placement,70199,16541,200.4 x 177.1,49.3,12.5,,,,,,full_signoff.rst
sram_gates_x4,0920232,sign-off,75713,17062,200.4 x 177.1,50.7,11.4,24.5,0.0,4.6,0,0,full_signoff.rst
release_check,0920232,sign-off,75713,17062,200.4 x 177.1,50.7,11.4,24.5,0.0,4.6,0,0,full_signoff.rst
port_hold,0920232,sign-off timing,75897,17076,200.4 x 177.1,50.8,11.4,21.4,0.0,8.9,0,,port_hold.rst
predistorter_region_kept,0920232,sign-off timing,75611,17098,200.4 x 177.1,50.8,8.9,3.1,0.0,7.4,12,,predistorter_region.rst
predistorter_region_released,0920232,detailed route,74882,17008,200.4 x 177.1,50.6,11.5,17.0,0.0,8.4,14,,predistorter_region.rst
predistorter_region,0920232,sign-off timing,74395,17010,200.4 x 177.1,50.6,7.3,18.9,0.0,9.0,0,,predistorter_region.rst
dead_bits,0511824,synthesis,66957,15422,200.4 x 177.1,46.0,12.4,-16,,,,,dead_register_bits.rst
dead_bits,0511824,placement,70430,16559,200.4 x 177.1,49.3,12.9,25.6,0.0,3.2,,,dead_register_bits.rst
merge_detector_cancel,5c1fbe4,layout report,,,200.4 x 177.1,51.2,8.2,13.9,0.0,4.6,0,,closure_after_review.rst
closure,7d4f42e,sign-off,75938,17193,200.4 x 177.1,51.1,7.5,19.6,0.0,9.3,0,0,closure_after_review.rst
release_1_0,f3c52cd,sign-off,75938,17193,200.4 x 177.1,51.1,7.5,19.6,0.0,9.3,0,0,release_1_0.rst
one_lane_trial,one lane at one tap (uncommitted trial),sign-off layout report,65181,15610,192.8 x 168.5,50.9,7.6,17.5,0.0,9.6,0,,area_recovery.rst
lane_and_recip,223b670,sign-off (failed: old bump map and record),62029,15183,189.0 x 168.5,50.5,8.6,22.2,0.0,8.6,0,0,area_recovery.rst
release_1_1_closure,250a557,sign-off,61549,15044,189.2 x 166.3,50.7,6.6,38.5,0.0,8.9,0,0,area_recovery.rst
release_1_1,19eead2,sign-off,61549,15044,189.2 x 166.3,50.7,6.6,38.5,0.0,8.9,0,0,release_1_1.rst
eco_first,ead58a5 (patch with the engine stopped by the execute-cycle cancel),ECO layout (failed: setup -510.6 ps),61569,15044,189.2 x 166.3,50.7,6.6,-510.6,-21480.0,9.3,0,0,eco_release_1_2.rst
eco_registered_cancel,3fb77f3,ECO sign-off,61569,15044,189.2 x 166.3,50.7,6.6,35.3,0.0,8.9,0,0,eco_release_1_2.rst
release_1_2,4ca3ef3,sign-off of both levels (ECO layout figures),61569,15044,189.2 x 166.3,50.7,6.6,35.3,0.0,8.9,0,0,release_1_2.rst
release_1_2_final,26c810c,sign-off of both levels (ECO layout figures),61569,15044,189.2 x 166.3,50.7,6.6,35.3,0.0,8.9,0,0,release_1_2.rst
release_1_3_density_055,79b8974,final layout and project report (placement density 0.55),62150,,189.9 x 166.3,50.6,9.0,16.7,0.0,9.2,2,0,release_1_3.rst
release_1_3_density_053,79b8974,global route (placement density 0.53),,,189.9 x 166.3,,,,,,1,,release_1_3.rst
release_1_3_density_054,a29ee8c,sign-off with --record (placement density 0.54),62250,15084,189.9 x 166.3,50.8,7.0,19.2,0.0,9.0,0,0,release_1_3.rst
release_1_3,4c15a2c,sign-off (SIGNOFF OPEN: die-area goal pending),62250,15084,189.9 x 166.3,50.8,7.0,19.2,0.0,9.0,0,0,release_1_3.rst
release_1_3_1_record,bb2a0d9,ECO level sign-off with --record (SIGNOFF OPEN: cells_added tool row),62250,15084,189.9 x 166.3,50.8,7.0,19.2,0.0,9.0,0,0,release_1_3_1.rst
release_1_3_1,4ad415f,sign-off of both levels (release 1.3 layout SIGNOFF PASS; ECO layout SIGNOFF OPEN: cells_added tool row),62250,15084,189.9 x 166.3,50.8,7.0,19.2,0.0,9.0,0,0,release_1_3_1.rst
taps2_synth,dc4784e,synthesis of the two-tap derivative (outline frozen from it),80735,17253,211.7 x 187.9,46.0,10.7,,,,,,taps2_derivative.rst
taps2_place_1,dc4784e,placement of the derivative (report at SS; ideal clocks),84992,18579,211.7 x 187.9,49.3,11.7,-60.7,-74.8,-17.0,,,taps2_derivative.rst
taps2_layout_1,dc4784e,final layout of the derivative (report at SS; hold at FF),90003,19112,211.7 x 187.9,50.7,7.4,7.4,0.0,9.1,0,0,taps2_derivative.rst
taps2_record,072f6b9,derivative sign-off with --record (SIGNOFF PASS),90003,19112,211.7 x 187.9,50.7,7.4,8.1,0.0,8.8,0,0,taps2_derivative.rst
release_1_4,5e57666,sign-off of three levels (release 1.3 SIGNOFF PASS; ECO SIGNOFF OPEN: cells_added tool row; derivative SIGNOFF PASS),90003,19112,211.7 x 187.9,50.7,7.4,8.1,0.0,8.8,0,0,taps2_derivative.rst
taps2_synth_2,02caf18,synthesis of the derivative with release 1.5's delay detector,81080,17276,211.7 x 187.9,46.05,10.6,,,,,,taps2_detector.rst
taps2_layout_2a,02caf18,final layout with release 1.4's hold repair (set off on the command line); region 0.50/0.15; report at SS; hold at FF,90162,19160,211.7 x 187.9,50.8,8.5,11.0,0.0,8.8,1,0,taps2_detector.rst
taps2_layout_2b,c94f8bf,final layout with release 1.5's hold repair; region 0.50/0.15 (overflow failed),89853,19137,211.7 x 187.9,50.8,7.4,19.3,0.0,8.9,1,0,taps2_detector.rst
taps2_layout_c1,c94f8bf,final layout with region 0.47/0.15 (command line; not kept),90044,19116,211.7 x 187.9,50.7,8.8,12.7,0.0,3.5,0,0,taps2_detector.rst
taps2_layout_3,ac46a8f,final layout with region 0.50/0.10,90774,19190,211.7 x 187.9,50.9,8.1,16.8,0.0,4.4,0,0,taps2_detector.rst
taps2_record_2,ac46a8f,derivative sign-off with --record on taps2_layout_3 (SIGNOFF PASS; hold at FF +3.3 ps),90774,19190,211.7 x 187.9,50.9,8.1,22.8,0.0,3.3,0,0,taps2_detector.rst
taps2_layout_e,ac46a8f,final layout with a hold margin of 15 ps at both repairs (command line; not kept: 961 more hold buffers than taps2_layout_3),91612,19265,211.7 x 187.9,51.1,7.5,15.5,0.0,6.1,0,0,taps2_detector.rst
taps2_layout_f,ac46a8f,final layout with LVT repair buffers but release 1.4's repair options (command line; not kept: RF receive padding up to 160.4 ps),91850,19279,211.7 x 187.9,51.1,7.6,12.7,0.0,2.0,0,0,taps2_detector.rst
taps2_layout_4,3ea3565,final layout with the second hold pass to 14 ps after global route,91318,19234,211.7 x 187.9,51.0,8.0,20.2,0.0,6.0,0,0,taps2_detector.rst
taps2_record_3,3ea3565,derivative sign-off with --record on taps2_layout_4 (SIGNOFF PASS),91318,19234,211.7 x 187.9,51.0,8.0,27.1,0.0,6.0,0,0,taps2_detector.rst
release_1_5,c71d7ba,sign-off of three levels (release 1.3 SIGNOFF PASS; ECO SIGNOFF OPEN: cells_added tool row; derivative SIGNOFF PASS),91318,19234,211.7 x 187.9,51.0,8.0,27.1,0.0,6.0,0,0,taps2_detector.rst
fast_measure_1,5d43b75,placement of release 1.3.1's synthesized netlist at 1.152 GHz on release 1.3's outline (make fast-measure; 54281 cells synthesized),,,189.9 x 166.3,46.0,,-87.0,-6508.6,,,,fast_grade.rst
fast_layout_1,5d43b75 with the first period (868.0555 ps),final layout of the speed grade; sign-off timing only (sdc failed on the period's rounding),62197,15131,189.4 x 168.5,50.4,9.9,9.5,0.0,9.1,0,,fast_grade.rst
fast_layout_2,5d43b75,final layout of the speed grade; sign-off failed only on record (none yet),63020,15250,189.4 x 168.5,50.8,9.6,17.3,0.0,9.2,0,0,fast_grade.rst
fast_layout_3,3cebdf1,final layout with the derivative's repair as a hook after global route (kept),62738,15204,189.4 x 168.5,50.6,8.5,21.0,0.0,9.0,0,0,fast_grade.rst
fast_record_1,3cebdf1,speed grade sign-off with --record on fast_layout_3 (SIGNOFF PASS),62738,15204,189.4 x 168.5,50.6,8.5,21.0,0.0,9.0,0,0,fast_grade.rst
release_1_6,71106f4,sign-off of four levels (release 1.3 SIGNOFF PASS; ECO SIGNOFF OPEN: cells_added tool row; derivative SIGNOFF PASS; speed grade SIGNOFF PASS),62738,15204,189.4 x 168.5,50.6,8.5,21.0,0.0,9.0,0,0,fast_grade.rst
release_1_7_layout,bad0398,final layout of titmouse_dpd with the P update and COMMIT_DROPPED in the RTL (report at SS; hold at FF),61812,15050,189.9 x 166.3,50.6,8.0,18.1,0.0,9.0,0,,release_1_7.rst
release_1_7_taps2_1,bad0398,final layout of the derivative at placement density 0.54 (one gcell edge over; not kept),92045,,211.7 x 187.9,51.0,10.2,19.3,0.0,7.4,1,,release_1_7.rst
release_1_7_taps2_2,d579429,final layout of the derivative at placement density 0.53 (kept),92935,19259,211.7 x 187.9,51.1,8.9,14.1,0.0,3.8,0,,release_1_7.rst
release_1_7_fast,bad0398,final layout of the speed grade (report at SS; hold at FF),65258,15404,189.4 x 168.5,51.3,10.5,17.8,0.0,5.7,0,,release_1_7.rst
release_1_7_record,d579429,sign-off with --record of the three layouts (SIGNOFF PASS each; setup SS / hold FF: titmouse_dpd +27.6 / +8.8; taps2 +26.0 / +3.7; fast +23.2 / +7.0),61812,15050,189.9 x 166.3,50.6,8.0,27.6,0.0,8.8,0,0,release_1_7.rst
release_1_7,437eca4,sign-off of three levels from a clean checkout (titmouse_dpd SIGNOFF PASS; derivative SIGNOFF PASS; speed grade SIGNOFF PASS; 29 checks each; digests equal),61812,15050,189.9 x 166.3,50.6,8.0,27.6,0.0,8.8,0,0,release_1_7.rst
release_1_7_repeat,3e1b26e,sign-off of three levels from a clean checkout on a second machine (titmouse_dpd SIGNOFF PASS; derivative SIGNOFF PASS; speed grade SIGNOFF PASS; 29 checks each; digests equal; figures equal to the records),61812,15050,189.9 x 166.3,50.6,8.0,27.6,0.0,8.8,0,0,release_1_7.rst
