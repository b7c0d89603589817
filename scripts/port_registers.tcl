# Distance from each RF port pin to its register, and the delay of the cells and wire between them less hold
# padding, on a routed layout at one corner. An input register further than PORT_DISTANCE_IN um from its pin fails,
# and an output register further than PORT_DISTANCE_OUT um.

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limits [dict create in $::env(PORT_DISTANCE_IN) out $::env(PORT_DISTANCE_OUT)]
set failures 0
set rows 0

# Delay between two points of a path, less the hold-repair cells on it
proc inside_delay {path first_pin last_pin} {
  set inside 0
  set total 0.0
  set before 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$name eq $first_pin} {
      set inside 1
    } elseif {$inside} {
      set padding [expr {[sta::pin_direction $pin] eq "output" && [string match hold* [get_full_name [$pin instance]]]}]
      if {!$padding} {
        set total [expr {$total + $arrival - $before}]
      }
    }
    if {$name eq $last_pin} {
      return $total
    }
    set before $arrival
  }
  return -1
}

foreach port [concat [get_ports {rf_rx_valid rf_rx_data[*]}] [get_ports {rf_tx_valid rf_tx_data[*]}]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  }
  if {$path eq ""} {
    puts "port_registers: FAIL $name has no timed path"
    incr failures
    continue
  }
  set register_pin [get_full_name [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]]
  set register [[sta::find_pin $register_pin] instance]
  set inst [$block findInst [get_full_name $register]]
  set term [$block findBTerm $name]
  if {$inst eq "NULL" || $term eq "NULL"} {
    puts "port_registers: FAIL $name or its register is not in the layout"
    incr failures
    continue
  }
  set pin_box [$term getBBox]
  set cell_box [$inst getBBox]
  set distance [expr {(abs([$pin_box xCenter] - [$cell_box xCenter]) + abs([$pin_box yCenter] - [$cell_box yCenter])) \
    / double($dbu)}]
  if {$input} {
    set delay [inside_delay $path $name $register_pin]
  } else {
    set delay [inside_delay $path $register_pin $name]
  }
  set direction [expr {$input ? "in" : "out"}]
  set verdict [expr {$distance <= [dict get $limits $direction] ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL" || $delay < 0} {
    incr failures
  }
  puts [format "port_registers %-16s %-6s %-44s %6.1f um  %6.1f ps  %s" $name \
    $direction [get_full_name $register] $distance $delay $verdict]
  incr rows
}
puts "port_registers: $rows ports, $failures beyond [dict get $limits in] um (in) or [dict get $limits out] um (out) or unread"
if {$failures > 0 || $rows != 50} {
  puts "port_registers FAIL"
  exit 1
}
puts "port_registers PASS"
