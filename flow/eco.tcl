# Functional ECO on the routed database of release 1.1
# Run in the flow's environment. The netlist edit itself is a hook (ECO_NETLIST_TCL) that makes the layout take on
# ECO_TARGET, the patched RTL's synthesis with the release's scan chains. Only new and resized cells are placed,
# and only the nets that the edit touched are routed again.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Cells and nets before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [$inst getLocation] [$inst getOrient]]
}
set wired_before [dict create]
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    dict set wired_before [$net getName] 1
  }
}

# Fill comes out, and the global router follows the edit
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# Every placed cell is locked through the edit and its repairs
set locked_names [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set locked_names [$inst getName] 1
  }
}

source $::env(ECO_NETLIST_TCL)

# A new register takes the clock net of the nearest register of its own unit, so that it joins the built tree
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clock [$inst findITerm CLK]
  if { [dict exists $before $name] || $clock eq "NULL" } {
    continue
  }
  set unit [lindex [split $name .] 0]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e30
  foreach other [$block getInsts] {
    set other_clock [$other findITerm CLK]
    if { $other eq $inst || $other_clock eq "NULL" || [$other_clock getNet] eq "NULL" \
         || ![string match "$unit.*" [$other getName]] || ![dict exists $before [$other getName]] } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if { $distance < $best } {
      set best $distance
      set nearest $other
    }
  }
  if { $nearest eq "" } {
    error "eco: no register of $unit near the new register $name"
  }
  set net [[$nearest findITerm CLK] getNet]
  $clock disconnect
  $clock connect $net
  puts "eco: new register $name clocked from [$net getName], as [$nearest getName]"
}

# The edit moves gate inputs onto new nets as they stand, unbuffered, so slew, load and fanout are repaired on
# the new nets. Timing is judged afterwards on the extracted layout: the flow's constraints alone, without the
# port budgets that the clock tree step sets, would read false misses at the ports.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design

# Unchanged cells stay locked while new and resized ones are legalized, and then take their status back
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend added $name
    $inst setPlacementStatus PLACED
  } elseif { [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0] } {
    lappend resized $name
    $inst setPlacementStatus PLACED
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $locked_names [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" } {
    lappend locked $inst
  }
}
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] 1
}
set removed {}
dict for {name record} $before {
  if { ![dict exists $after $name] && ![string match "FILLER_*" $name] } {
    lappend removed $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Cells that did not move keep their place
foreach inst $locked {
  lassign [dict get $before [$inst getName]] master status location orient
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    error "eco: [$inst getName] moved from $location $orient ($master $status) to [$inst getLocation] [$inst getOrient] ([[$inst getMaster] getName])"
  }
}

# Wires of nets on new or resized cells go, so that the router takes them up again
set moved_nets [dict create]
foreach name [concat $added $resized] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set moved_nets [$net getName] 1
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Nets without wires are routed again: those of the edit and those on new or resized cells
set rerouted {}
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && $pins > 1 } {
    lappend rerouted [$net getName]
  }
}

# Registers whose data the edit reaches: forward from every changed net through logic to register and macro pins
set registers [dict create]
set seen [dict create]
set front {}
foreach name $rerouted {
  lappend front [$block findNet $name]
}
while { [llength $front] } {
  set next {}
  foreach net $front {
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] } {
        if { [[$term getMTerm] getName] ni {CLK SE SI} } {
          dict set registers [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend next [$out getNet]
        }
      }
    }
  }
  set front $next
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Record of the edit
set record [open $::env(ECO_RECORD) w]
foreach {kind names} [list added $added removed $removed resized $resized rerouted $rerouted \
                         register [dict keys $registers]] {
  foreach name [lsort $names] {
    puts $record "$kind\t$name"
  }
}
close $record
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $rerouted] nets rerouted, [dict size $registers] registers and macros reached"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
