# Setup and hold of the paths through the nets that a metal-only change joined, at one corner

set corner $::env(CORNER)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# The plan's cells, pin by pin: the worst path through each pin that exists in this layout
set plan [open $::env(ECO_PLAN)]
set failures 0
while { [gets $plan line] >= 0 } {
  if { [string match "#*" $line] || [string match "cell\t*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [split $line "\t"] cell pin
  set found [get_pins -quiet "[string map {[ \\[ ] \\]} $cell]/$pin"]
  if { [llength $found] == 0 } {
    puts "eco_paths $corner FAIL no pin $cell/$pin"
    incr failures
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $found -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts [format "eco_paths %s %s %-40s %s untimed" $corner $delay "$cell/$pin" [get_full_name [lindex $found 0]]]
      continue
    }
    set path [lindex $paths 0]
    puts [format "eco_paths %s %s %-40s %8.1f ps to %s" $corner $delay "$cell/$pin" \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
close $plan
exit [expr {$failures ? 1 : 0}]
