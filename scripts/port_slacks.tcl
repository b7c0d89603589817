# Worst setup and hold slack through each data port, one line a port, for compare_port_slacks.py

proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return -
  }
  format %.2f $slack
}

# A port held by case analysis reads a slack of no meaning, so it is listed as untimed.
proc write_port_slacks {path} {
  set handle [open $path w]
  puts $handle "port\tdirection\tsetup_ps\thold_ps"
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      puts $handle "$name\t$direction\t-\t-"
    } else {
      puts $handle "$name\t$direction\t[port_slack $port max]\t[port_slack $port min]"
    }
    incr count
  }
  close $handle
  return $count
}
