# Timing, clock tree and predistorter figures of a routed layout at one corner

set corner $::env(CORNER)
set limits [dict create skew 40.0 port_spread 30.0 port_hold 20.0]
set failures 0
proc figure {name value {unit ps}} {
  puts [format "layout_report %s %s %s %s" $::corner $name $value $unit]
}
proc fail {text} {
  global failures
  puts "layout_report $::corner FAIL $text"
  incr failures
}

# Design and parasitics
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
# The SDC picks its port reference pins from the extracted clock arrivals, as sign-off does, so the SPEF
# comes first.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Setup and hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
figure setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Hold at the ports
# Chip-level timing through the block's models reads hold 4 to 6 ps worse than the block does, so port paths
# keep 20 ps at every corner. The reset pins have no hold check.
foreach {name ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  set worst 1e30
  foreach port $ports {
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == 1e30} {
    fail "no timed $name port"
    continue
  }
  figure ${name}_hold_wns [format %.1f $worst]
  if {$worst < [dict get $limits port_hold]} {
    fail "$name port hold [format %.1f $worst] ps under [dict get $limits port_hold] ps"
  }
}

# Predistorter apart from the rest
# Register and output endpoints count by the unit of their instance, ports with the rest of the block.
set worst [dict create u_pd 1e30 rest 1e30]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set part [expr {[string match "u_pd.*" [get_full_name $pin]] ? "u_pd" : "rest"}]
  if {$slack < [dict get $worst $part]} {
    dict set worst $part $slack
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < [dict get $worst rest]} {
    dict set worst rest $slack
  }
}
figure predistorter_setup_wns [format %.1f [dict get $worst u_pd]]
figure rest_setup_wns [format %.1f [dict get $worst rest]]

# Routed wire length by the unit that drives each net
set length [dict create u_pd 0 rest 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set part rest
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "u_pd.*" [[$iterm getInst] getName]]} {
      set part u_pd
    }
  }
  dict incr length $part [$wire getLength]
}
figure predistorter_wire_length [format %.0f [expr {[dict get $length u_pd] / double($dbu)}]] um
figure rest_wire_length [format %.0f [expr {[dict get $length rest] / double($dbu)}]] um

# Clock arrival at the registers
# A register's arrival is midway between its early and late clock arrival. Macros and clock gates are
# no registers of the tree.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
# Port registers are those on the paths of the data ports. Scan and reset pins have no port budget in the
# functional mode, and scan_en would reach every flop.
# Some timers name the fan-in and fan-out walks get_fanin and get_fanout.
if {[info commands all_fanout] eq ""} {
  interp alias {} all_fanout {} get_fanout
  interp alias {} all_fanin {} get_fanin
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ni {core_rst_n axi_rst_n}} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach pin [all_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach pin [all_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_registers [lsort -unique $port_registers]

foreach clock {core_clk axi_clk} {
  set times {}
  set port_times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set time [arrival $pin]
    lappend times $time
    if {[get_full_name $cell] in $port_registers} {
      lappend port_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set spread 0.0
  foreach time $port_times {
    set spread [expr {max($spread, abs($time - $mean))}]
  }
  figure ${clock}_registers [llength $times] ""
  figure ${clock}_insertion_mean [format %.1f $mean]
  figure ${clock}_insertion_min [format %.1f [tcl::mathfunc::min {*}$times]]
  figure ${clock}_insertion_max [format %.1f [tcl::mathfunc::max {*}$times]]
  figure ${clock}_skew [format %.1f $skew]
  figure ${clock}_port_registers [llength $port_times] ""
  figure ${clock}_port_spread [format %.1f $spread]
  dict set means $clock $mean
  if {$corner eq "slow" && $skew > [dict get $limits skew]} {
    fail "$clock skew [format %.1f $skew] ps over [dict get $limits skew] ps"
  }
  if {$spread > [dict get $limits port_spread]} {
    fail "$clock port registers [format %.1f $spread] ps from the mean, over [dict get $limits port_spread] ps"
  }
}
figure axi_to_core_insertion [format %.1f [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]]

puts "layout_report $corner [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
