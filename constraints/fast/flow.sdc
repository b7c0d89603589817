# titmouse_dpd_fast constraints for the layout flow: functional timing with scan_en left free

source constraints/fast/func.sdc

# The flow frees scan_en so that repair also sees the shift paths through the scan muxes and pads their hold.
unset_case_analysis [get_ports scan_en]

# Hold at the input ports
# Hold read through the block's timing models at the chip level came out 4 to 6 ps worse than in the block,
# which a 10 ps repair margin does not cover. The flow therefore sees every clocked input 20 ps earlier for
# hold than sign-off does, so repair pads the input paths alone to 30 ps while internal paths keep 10 ps.
# Sign-off's func.sdc keeps a minimum input delay of 0.
set input_hold_lead 20
set core_inputs [get_ports {rf_rx_valid rf_rx_data[*] sym_valid sym_data[*] sym_last scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -min -$input_hold_lead $core_inputs
set_input_delay {*}$axi_outside -min -$input_hold_lead [concat $axi_inputs [get_ports {scan_in[15]}]]
