# Metal-only ECO on the final layout of the release
# Run in the flow's environment. The spare cells and metal revision ties that the release placed take the change,
# as eco/plan.tsv lists it, and only the nets whose pins change are routed again. No cell is added, removed,
# moved or resized, and fill stays in place.

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [$inst getLocation] [$inst getOrient]]
}

# The plan
set rows {}
set plan [open $::env(ECO_PLAN)]
while { [gets $plan line] >= 0 } {
  if { [string match "#*" $line] || [string match "cell\t*" $line] || [string trim $line] eq "" } {
    continue
  }
  lappend rows [split $line "\t"]
}
close $plan
if { [llength $rows] == 0 } {
  error "eco: the plan $::env(ECO_PLAN) has no rows"
}

# The global router follows the change
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# Pins move as the plan says. Spare cells and the revision ties are dont_touch, which blocks a change of their
# pins, so the flag is lifted for the change and set again after it.
set touched_nets [dict create]
set touched_cells [dict create]
set created {}
foreach row $rows {
  lassign $row cell pin leaves joins new
  set inst [$block findInst $cell]
  if { $inst eq "NULL" } {
    error "eco: no cell $cell"
  }
  set term [$inst findITerm $pin]
  if { $term eq "NULL" } {
    error "eco: $cell has no pin $pin"
  }
  set current [$term getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
  if { $current_name ne $leaves } {
    error "eco: $cell/$pin is on $current_name, and the plan expects $leaves"
  }
  set net [$block findNet $joins]
  if { $new eq "yes" } {
    if { $net ne "NULL" } {
      error "eco: the new net $joins exists already"
    }
    set net [odb::dbNet_create $block $joins]
    $net setSigType SIGNAL
    lappend created $joins
  } elseif { $net eq "NULL" } {
    error "eco: no net $joins"
  }
  if { [$inst isDoNotTouch] } {
    dict set touched_cells $cell 1
    $inst setDoNotTouch 0
  }
  foreach changed [list $current $net] {
    if { $changed ne "NULL" } {
      if { [$changed isDoNotTouch] } {
        $changed setDoNotTouch 0
        dict set touched_nets [$changed getName] dont_touch
      } elseif { ![dict exists $touched_nets [$changed getName]] } {
        dict set touched_nets [$changed getName] free
      }
    }
  }
  $term disconnect
  $term connect $net
  puts "eco: $cell/$pin from $leaves to $joins"
}

# The wires of every net whose pins changed go, and the router takes them up again
set rerouted {}
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

dict for {name flag} $touched_nets {
  if { $flag eq "dont_touch" } {
    [$block findNet $name] setDoNotTouch 1
  }
}
dict for {name flag} $touched_cells {
  [$block findInst $name] setDoNotTouch 1
}

# No cell was added, removed, moved, flipped or resized
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    puts "eco: ERROR cell $name was added"
    incr changed_cells
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  if { $now ne [dict get $before $name] } {
    puts "eco: ERROR cell $name changed from [dict get $before $name] to $now"
    incr changed_cells
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  puts "eco: ERROR cell $name was removed"
  incr changed_cells
}
if { $changed_cells } {
  error "eco: $changed_cells cells changed"
}

# Antenna rules on the new wires. A violation stops the stage: the change may mend it by routing on another
# layer, never by a diode.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]
if { $antenna_violations } {
  error "eco: $antenna_violations nets break the antenna rules"
}

# Record of the change
set record [open $::env(ECO_RECORD) w]
foreach row $rows {
  puts $record "pin\t[join [lrange $row 0 3] \t]"
}
foreach name [lsort $created] {
  puts $record "created\t$name"
}
foreach name [lsort $rerouted] {
  puts $record "rerouted\t$name"
}
close $record
puts "eco: [llength $rows] pins moved, [llength $created] nets created, [llength $rerouted] nets routed again,\
  [dict size $touched_cells] dont_touch cells changed, 0 cells added, removed, moved or resized"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
