# Checks of a placed database: constraints, macros and supplies

set failures 0
proc fail {text} {
  global failures
  puts "check_flow: FAIL $text"
  incr failures
}

read_db $::env(PLACED_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Each pattern of an object query in the SDC must match something, unless the query says -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [COMMAND_unchecked {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
      return $found
    }
    set patterns {}
    set options {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [COMMAND_unchecked -quiet {*}$options $pattern]]} {
        error "COMMAND $pattern matches nothing"
      }
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  fail "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::${command}_unchecked ::$command
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# Inputs without a delay are left to the sign-off check, since the asynchronous resets have none.
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  fail "timing setup:\n$setup_report"
}

# Macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 4} {
  fail "expected four SRAMs, found [llength $macros]"
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
    }
  }
}
# The platform gives M8 and M9 no resistance; the extraction rules' values let the grid be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {![llength [[$block findNet $net] getBTerms]]} {
    fail "supply $net has no block pin"
  }
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

puts "check_flow: [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
