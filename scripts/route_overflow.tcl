# Global-route overflow of a database, routed afresh with the flow's layers and adjustments

read_db $::env(ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set report $::env(CONGESTION_REPORT)
file delete -force $report
global_route -allow_congestion -congestion_report_file $report

# The report lists one marker for each gcell edge short of tracks.
set markers 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
puts "route_overflow gcell edges over capacity: $markers"
puts "route_overflow [expr {$markers ? "FAIL" : "PASS"}]"
exit [expr {$markers ? 1 : 0}]
