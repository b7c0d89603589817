# titmouse_dpd_fast functional mode at 1.152 GHz (times in ps, capacitance in fF)

# Clocks
# axi_clk is core_clk divided by two outside the block, with rising edges aligned, so both start at time
# zero and every path between them is timed in one core_clk period.
create_clock -name core_clk -period 868.055 -waveform {0 434.0275} [get_ports core_clk]
create_clock -name axi_clk -period 1736.11 -waveform {0 868.055} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# Paths between the two clocks carry another 20 ps, the skew between the core_clk and axi_clk pins that the
# integration notes allow at the chip level.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 50
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 50
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 28

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# East edge, RF front end, 65% of the core period
set_output_delay {*}$core_outside -max 565 [get_ports {rf_tx_valid rf_tx_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rf_tx_valid rf_tx_data[*]}]
set_input_delay {*}$core_outside -max 565 [get_ports {rf_rx_valid rf_rx_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rf_rx_valid rf_rx_data[*]}]

# West edge, symbol stream, 45% of the core period
set_input_delay {*}$core_outside -max 391 [get_ports {sym_valid sym_data[*] sym_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_valid sym_data[*] sym_last}]
set_output_delay {*}$core_outside -max 391 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# West edge, AXI4-Lite and interrupt, 50% of the axi_clk period
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                           s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 869 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 869 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# South edge, scan
# Scan ports keep the 40% share of the period that they have in shift mode, so that the chain ends stay timed.
# Chain 15 holds the axi_clk flops.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                                 scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                  scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 348 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 348 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 695 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 695 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# South edge, resets
# The reset pins are asynchronous to both clocks and enter the two-flop synchronizers. Each gets a zero input
# delay on its own clock only to give its paths a start point; the maximum delay of half a core_clk period
# from the pin replaces the clocked check, and the hold check is dropped.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay 434 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
