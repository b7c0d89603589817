# Hand-off views of the final layout, one step of one mode and corner in each session

set step $::env(STEP)
set views $::env(VIEWS)
set block_name $::env(VIEW_NAME)
set work $::env(HANDOFF_WORK)
file mkdir $views $work

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "write_handoff: $path is missing or empty"
  }
  puts "write_handoff wrote $path ([file size $path] bytes)"
}

# Layout and libraries
if {[info exists ::env(FINAL_DB)]} {
  read_db $::env(FINAL_DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(FINAL_DEF)
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast corner share one SPEF. The rules leave
# the cut resistances at zero, and with the platform's values the SPEF equals sign-off's.
if {$step eq "parasitics"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${block_name}.spef
  written $views/${block_name}.spef
  exit
}

# Abstract and netlist
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/${block_name}.lef
  written $views/${block_name}.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/${block_name}.v
  written $views/${block_name}.v
  exit
}

# Constraints and parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set handle [open $::env(MODE_SDC)]
set constraints [read $handle]
close $handle

# The model is written without the input drivers. The integrating level gives its own, and
# write_timing_model would count the clock driver into every arc once more.
if {$step eq "model"} {
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
}
set copy $work/${mode}_${corner}_$step.sdc
set handle [open $copy w]
puts $handle $constraints
close $handle

# The constraints pick the register nearest the mean clock arrival as the port budgets' reference, so the
# parasitics come first, as in sign-off. Reading them again refreshes the nets that the choice timed.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Timing model
if {$step eq "model"} {
  set name [expr {$mode eq "func" ? "${block_name}_$corner" : "${block_name}_${mode}_$corner"}]
  if {[info commands all_fanout] eq ""} {
    interp alias {} all_fanout {} get_fanout
  }

  # The integrating level drives each pin into its whole wire as one lumped load and then adds the wire
  # delay that the model holds behind the pin. Early checks leave that wire out, so that hold errs to the
  # safe side.
  foreach port [all_inputs] {
    set_timing_derate -net_delay -early 0.0 [get_nets [get_name $port]]
  }

  # A reset pin is bounded by a maximum delay that ignores clock latency. An arc against the clock pin
  # carries that bound only if the synchronizer's first flop counts no latency.
  foreach pin [all_fanout -from [get_ports $::env(RESET_PORTS)] -endpoints_only -flat] {
    set_clock_latency 0 [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }

  # Clock-to-output arcs take no derates, so the clock pin's wire is taken off their early tables by hand
  # after writing. Those are the tables of the timing groups with an sdf_cond.
  set wire {}
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set delay 0.0
    foreach edge [get_timing_edges -from $port] {
      foreach property {delay_max_rise delay_max_fall} {
        set delay [expr {max($delay, [get_property $edge $property])}]
      }
    }
    dict set wire [get_name $port] $delay
    puts "write_handoff clock pin wire [get_name $port] [format %.2f $delay] ps"
  }

  write_timing_model -library_name $name -cell_name $block_name $views/$name.lib
  written $views/$name.lib

  set handle [open $views/$name.lib]
  set lines [split [read $handle] \n]
  close $handle
  set related ""
  set type ""
  set early 0
  set table ""
  set shifted 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set early 0
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      if {$early && $type eq "rising_edge" && [dict exists $wire $related]} {
        set table $related
        incr shifted
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^(.*")([-0-9.,e]+)(".*)$} $line -> head numbers tail]} {
      set less [dict get $wire $table]
      set line $head[join [lmap number [split $numbers ,] { format %.2f [expr {$number - $less}] }] ,]$tail
    }
    lappend result $line
  }
  set expected [expr {2 * [llength [all_outputs]]}]
  if {$shifted != $expected} {
    error "write_handoff: $shifted early clock-to-output tables in $name.lib, $expected expected"
  }
  set handle [open $views/$name.lib w]
  puts -nonewline $handle [join $result \n]
  close $handle
  written $views/$name.lib
  exit
}

# Constraints as signed off, and the clock arrival at each reference register, which a level that sees
# only the model needs to place the port budgets
write_sdc -no_timestamp $views/${block_name}_${mode}_$corner.sdc
written $views/${block_name}_${mode}_$corner.sdc
if {![array exists ::clock_arrival::chosen]} {
  error "write_handoff: the constraints chose no reference register"
}
set handle [open $views/${block_name}_${mode}_${corner}_reference.tsv w]
puts $handle "clock\treference_pin\tearly_ps\tlate_ps"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock
  puts $handle [format "%s\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $handle
written $views/${block_name}_${mode}_${corner}_reference.tsv
