# Global-route overflow of the routes stored in a database, against the flow's layers and adjustments

read_db $::env(ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set report $::env(CONGESTION_REPORT)
file delete -force $report
# An empty incremental round changes no route and reports the congestion of those stored.
global_route -start_incremental -allow_congestion
global_route -end_incremental -allow_congestion -congestion_report_file $report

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
