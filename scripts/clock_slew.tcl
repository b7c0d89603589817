# Worst slew at the clock pins of registers and clock gates, and at the SRAMs' clock pins, of a routed layout at one
# corner in one mode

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

set label "$::env(CORNER) $::env(MODE)"
set limits [dict create registers $::env(CLOCK_SLEW_LIMIT) macros $::env(MACRO_CLOCK_SLEW_LIMIT)]
set groups [dict create registers {} macros {}]
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  dict lappend groups [expr {[string match fakeram* $master] ? "macros" : "registers"}] $pin
}
set failures 0
foreach group {registers macros} {
  set limit [dict get $limits $group]
  set pins [dict get $groups $group]
  set worst 0.0
  set worst_pin ""
  set counted 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    incr counted
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$counted == 0 || $counted != [llength $pins]} {
    puts "clock_slew $label FAIL slew read on $counted of the [llength $pins] clock pins of $group"
    incr failures
    continue
  }
  puts [format "clock_slew %s %s: %d clock pins, worst %.1f ps at %s (at most %s ps)" $label $group $counted $worst \
    $worst_pin $limit]
  if {$worst > $limit} {
    puts "clock_slew $label FAIL $group"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "clock_slew $label PASS"
