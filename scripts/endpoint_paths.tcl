# Worst setup path to each of the worst endpoints of a saved stage at SS, written as JSON for
# scripts/endpoint_causes.py

read_db $::env(STAGE_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
estimate_parasitics -placement
read_sdc $::env(STAGE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

report_wns
report_tns
report_checks -path_delay max -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 -fields {fanout} \
  -format json > $::env(PATHS_JSON)

# Causes that the worst endpoints may not show: SRAM pins, clock-gate enables and the ports of each interface
proc worst_pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set sram_outputs {}
set sram_inputs {}
set gate_enables {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        lappend sram_outputs $pin
      } elseif {![string match */clk [get_full_name $pin]]} {
        lappend sram_inputs $pin
      }
    }
  } elseif {[string match ICG* $master]} {
    lappend gate_enables [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
  }
}
puts "endpoint_paths sram_read [worst_pin_slack $sram_outputs] ps"
puts "endpoint_paths sram_write [worst_pin_slack $sram_inputs] ps"
puts "endpoint_paths clock_gate_enable [worst_pin_slack $gate_enables] ps"
foreach {name pattern} {rf_in rf_rx_* rf_out rf_tx_* sym sym_* axi s_axi_* scan scan_*} {
  puts "endpoint_paths port_$name [worst_pin_slack [get_ports $pattern]] ps"
}
if {$propagated} {
  report_clock_skew -setup
}
