name,figure,value
titmouse_dpd,bench_tx_samples_per_cycle,1
titmouse_dpd,bench_update_cycles,20513
titmouse_dpd,cell_area_um2,11574.8
titmouse_dpd,core_area_um2,33890.9
titmouse_dpd,die_area_um2,35503.3
titmouse_dpd,excepted_endpoints,4
titmouse_dpd,exceptions,6
titmouse_dpd,hold_slack_ns,0.0093
titmouse_dpd,max_delays_ns,0.488
titmouse_dpd,period_ns,0.976562
titmouse_dpd,power_mw,27.1526
titmouse_dpd,setup_slack_ns,0.019587
titmouse_dpd,synth_cells,67889
titmouse_dpd,timed_endpoints,50744
titmouse_dpd,wire_length_um,422521
