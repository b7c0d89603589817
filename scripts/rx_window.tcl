# RF receive inputs of a routed layout at one corner: slacks and the delay of the hold-repair cells on each path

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

# Hold-repair cells carry the repair's name prefix.
proc repair_delay {path} {
  set total 0.0
  set before 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[sta::pin_direction $pin] eq "output" && [string match hold* [get_full_name [$pin instance]]]} {
      set total [expr {$total + $arrival - $before}]
    }
    set before $arrival
  }
  return $total
}

set rows 0
foreach port [concat [get_ports rf_rx_valid] [get_ports {rf_rx_data[*]}]] {
  set name [get_full_name $port]
  set late [lindex [find_timing_paths -from $port -path_delay max] 0]
  set early [lindex [find_timing_paths -from $port -path_delay min] 0]
  if {$late eq "" || $early eq ""} {
    puts "rx_window: $name has no timed path"
    exit 1
  }
  puts [format "rx_window %-16s setup %7.1f ps  hold %7.1f ps  repair cells late %6.1f ps  early %6.1f ps" $name \
    [get_property $late slack] [get_property $early slack] \
    [repair_delay $late] [repair_delay $early]]
  incr rows
}
puts "rx_window: $rows inputs"
