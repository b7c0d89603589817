# Setup and hold at a saved stage, with the predistorter apart from the rest

read_db $::env(PLACED_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst slack of the endpoints in one unit, or in none of the units given
proc unit_slack {units inside delay} {
  set worst 1e30
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set in_unit 0
    foreach unit $units {
      if {[string match "${unit}.*" $name]} {
        set in_unit 1
      }
    }
    if {$in_unit != $inside} {
      continue
    }
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts "report setup_wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "report setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "report hold_wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts "report hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts "report predistorter_setup_wns [format %.1f [unit_slack u_pd 1 max]] ps"
puts "report other_setup_wns [format %.1f [unit_slack u_pd 0 max]] ps"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_tns
report_wns
