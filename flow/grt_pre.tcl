# Global route: the repair buffers and options that a design's settings add to the stage's timing repair

if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}

# The stage calls the flow's repair procedure without arguments, so the options are added to that procedure.
if {[info exists ::env(REPAIR_TIMING_ARGS)] && $::env(REPAIR_TIMING_ARGS) ne "" && [info procs repair_timing_plain] eq ""} {
  rename repair_timing_helper repair_timing_plain
  proc repair_timing_helper {args} {
    repair_timing_plain {*}$::env(REPAIR_TIMING_ARGS) {*}$args
  }
}
