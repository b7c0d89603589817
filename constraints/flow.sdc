# titmouse_dpd constraints for the layout flow: functional timing with scan_en left free

source constraints/func.sdc

# The flow frees scan_en so that repair also sees the shift paths through the scan muxes and pads their hold.
unset_case_analysis [get_ports scan_en]
