# Global route: timing repair with the design's repair buffers and options, then a second hold pass
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), and this hook runs in its place after global route.

estimate_parasitics -global_routing
if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
set repair_options {}
if {[info exists ::env(REPAIR_TIMING_ARGS)] && $::env(REPAIR_TIMING_ARGS) ne ""} {
  set repair_options $::env(REPAIR_TIMING_ARGS)
}

# Design rules
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup, and hold to the flow's margin
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 {*}$repair_options -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Second hold pass
# Detailed routing takes up to about 8 ps of hold off short scan-in paths that end at the margin, so ends inside
# the block are padded to GRT_HOLD_MARGIN. The paths from the ports in HOLD_KEEP_PORTS keep the first pass's
# padding, since every ps of it at FF costs them about 2 ps at SS.
proc port_path_nets {pattern} {
  set nets {}
  foreach port [get_ports $pattern] {
    foreach path [find_timing_paths -from $port -path_delay min] {
      foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
          }
        }
      }
    }
  }
  return $nets
}
estimate_parasitics -global_routing
set kept [port_path_nets $::env(HOLD_KEEP_PORTS)]
puts "grt: second hold pass to $::env(GRT_HOLD_MARGIN) ps, [llength $kept] port path nets kept"
set_dont_touch $kept
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$repair_options -verbose
unset_dont_touch $kept
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_wns
write_guides $::env(RESULTS_DIR)/route.guide
