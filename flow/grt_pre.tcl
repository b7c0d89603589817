# Global route: the repair buffers, options and hold pass that a design's settings add to the stage's timing repair

if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}

# Nets on the earliest path from each port that matches the pattern to its first register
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

# The stage calls the flow's repair procedure without arguments, so the options and the second hold pass are added
# to that procedure. Detailed routing took up to about 8 ps of hold off short scan-in paths that the stage left
# at its margin, so the second pass pads ends inside the block to a wider margin. The paths from the ports named
# in HOLD_KEEP_PORTS keep the first pass's padding, since every ps of it at FF costs them about 2 ps at SS.
set extra_repair [expr {[info exists ::env(REPAIR_TIMING_ARGS)] && $::env(REPAIR_TIMING_ARGS) ne ""}]
set extra_hold [expr {[info exists ::env(GRT_HOLD_MARGIN)] && $::env(GRT_HOLD_MARGIN) ne ""}]
if {($extra_repair || $extra_hold) && [info procs repair_timing_plain] eq ""} {
  rename repair_timing_helper repair_timing_plain
  proc repair_timing_helper {args} {
    set options {}
    if {[info exists ::env(REPAIR_TIMING_ARGS)]} {
      set options $::env(REPAIR_TIMING_ARGS)
    }
    repair_timing_plain {*}$options {*}$args
    if {[info exists ::env(GRT_HOLD_MARGIN)] && $::env(GRT_HOLD_MARGIN) ne ""} {
      set kept {}
      if {[info exists ::env(HOLD_KEEP_PORTS)]} {
        set kept [port_path_nets $::env(HOLD_KEEP_PORTS)]
      }
      puts "grt: second hold pass to $::env(GRT_HOLD_MARGIN) ps, [llength $kept] port path nets kept"
      if {[llength $kept]} {
        set_dont_touch $kept
      }
      repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$options -verbose
      if {[llength $kept]} {
        unset_dont_touch $kept
      }
    }
  }
}
