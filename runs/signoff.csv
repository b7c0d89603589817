name,figure,value
titmouse_dpd,bench_tx_samples_per_cycle,1
titmouse_dpd,bench_update_cycles,24609
titmouse_dpd,cell_area_um2,9477.41
titmouse_dpd,core_area_um2,30058.1
titmouse_dpd,die_area_um2,31578.2
titmouse_dpd,excepted_endpoints,4
titmouse_dpd,exceptions,6
titmouse_dpd,hold_slack_ns,0.008821
titmouse_dpd,max_delays_ns,0.488
titmouse_dpd,period_ns,0.976562
titmouse_dpd,power_mw,25.9025
titmouse_dpd,setup_slack_ns,0.027628
titmouse_dpd,synth_cells,55095
titmouse_dpd,timed_endpoints,43176
titmouse_dpd,wire_length_um,323712
titmouse_dpd_eco,bench_tx_samples_per_cycle,1
titmouse_dpd_eco,bench_update_cycles,24609
titmouse_dpd_eco,cell_area_um2,9512.12
titmouse_dpd_eco,core_area_um2,30058.1
titmouse_dpd_eco,die_area_um2,31578.2
titmouse_dpd_eco,excepted_endpoints,4
titmouse_dpd_eco,exceptions,6
titmouse_dpd_eco,hold_slack_ns,0.008954
titmouse_dpd_eco,max_delays_ns,0.488
titmouse_dpd_eco,period_ns,0.976562
titmouse_dpd_eco,power_mw,26.3475
titmouse_dpd_eco,setup_slack_ns,0.019157
titmouse_dpd_eco,synth_cells,54277
titmouse_dpd_eco,timed_endpoints,43958
titmouse_dpd_eco,wire_length_um,327924
titmouse_dpd_fast,bench_tx_samples_per_cycle,1
titmouse_dpd_fast,bench_update_cycles,24609
titmouse_dpd_fast,cell_area_um2,9831.85
titmouse_dpd_fast,core_area_um2,30379.1
titmouse_dpd_fast,die_area_um2,31906.4
titmouse_dpd_fast,excepted_endpoints,4
titmouse_dpd_fast,exceptions,6
titmouse_dpd_fast,hold_slack_ns,0.00695
titmouse_dpd_fast,max_delays_ns,0.434
titmouse_dpd_fast,period_ns,0.868055
titmouse_dpd_fast,power_mw,29.6051
titmouse_dpd_fast,setup_slack_ns,0.023235
titmouse_dpd_fast,synth_cells,57534
titmouse_dpd_fast,timed_endpoints,43176
titmouse_dpd_fast,wire_length_um,337239
titmouse_dpd_taps2,bench_tx_samples_per_cycle,1
titmouse_dpd_taps2,bench_update_cycles,31786
titmouse_dpd_taps2,cell_area_um2,13686.7
titmouse_dpd_taps2,core_area_um2,38081.2
titmouse_dpd_taps2,die_area_um2,39789.1
titmouse_dpd_taps2,excepted_endpoints,4
titmouse_dpd_taps2,exceptions,6
titmouse_dpd_taps2,hold_slack_ns,0.003677
titmouse_dpd_taps2,max_delays_ns,0.488
titmouse_dpd_taps2,period_ns,0.976562
titmouse_dpd_taps2,power_mw,31.3468
titmouse_dpd_taps2,setup_slack_ns,0.026037
titmouse_dpd_taps2,synth_cells,83640
titmouse_dpd_taps2,timed_endpoints,55444
titmouse_dpd_taps2,wire_length_um,559211
