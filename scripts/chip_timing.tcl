# Chip-side timing of the hand-off views: the block's LEF and Liberty model in a small top, one mode and corner

source [file dirname [info script]]/port_slacks.tcl

set views $::env(VIEWS)
set block_name $::env(VIEW_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work

# Technology, abstract and libraries
read_lef $::env(TECH_LEF)
read_lef $views/${block_name}.lef
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL)

# Top with one instance of the block, each pin on a port of its own name
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  error "chip_timing: the abstract has no macro $block_name"
}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses [$mterm getName] {}
    dict set directions [$mterm getName] $direction
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base"
  lappend connections "    .$base\($base\)"
}
set top $work/chip_top.v
set handle [open $top w]
puts $handle "module chip_top ([join [dict keys $buses] {, }]);"
puts $handle "[join $declarations ";\n"];"
puts $handle "  $block_name u_dpd (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design chip_top

# Port constraints
# The hand-off SDC holds the block's constraints as signed off. Its port delays count from a register
# inside the block, which the model hides, so each such delay is moved onto the clock pin by that
# register's arrival as the timer takes it there: the late one for maximum delays and the early one for
# minimum delays, of inputs and outputs alike. What names other inside objects is covered by the model
# and left out.
set arrival {}
set handle [open $views/${block_name}_${mode}_${corner}_reference.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] clock pin early late
  dict set arrival $clock [dict create early $early late $late]
}
close $handle

proc moved_delay {command args} {
  set value [lindex $args 0]
  set options [lrange $args 1 end]
  set clock [get_name [lindex $options [expr {[lsearch -exact $options -clock] + 1}]]]
  set sides {}
  foreach side {min max} {
    if {"-$side" in $options} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set shift [dict get $::arrival $clock [expr {$side eq "max" ? "late" : "early"}]]
    set moved [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    set rest [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    $command $moved -$side {*}$rest
  }
}

set handle [open $views/${block_name}_${mode}_$corner.sdc]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line]} {
    continue
  }
  if {[regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]} {
    regsub {^(set_(input|output)_delay) } $line {moved_delay \1 } line
  } elseif {[regexp {get_(pins|cells|lib_cells|nets) } $line]} {
    incr dropped
    continue
  }
  eval $line
}
puts "chip_timing left out $dropped constraints on objects inside the block"

# Clock pin skew
# The SDC carries the skew allowed between the two clock pins as inter-clock uncertainty over each clock's
# own, and the chip applies it with the rest. A port path between the clocks would show it.
foreach check {setup hold} {
  set own {}
  set between {}
  set own_pattern [string map [list CHECK $check] {^set_clock_uncertainty -CHECK (\S+) (\w+)$}]
  set pair_pattern [string map [list CHECK $check] {^set_clock_uncertainty .* -\w+_to \[get_clocks \{(\w+)\}\]\s+-CHECK (\S+)$}]
  foreach line [split $text \n] {
    if {[regexp $own_pattern $line -> value clock]} {
      dict set own $clock $value
    }
  }
  foreach line [split $text \n] {
    if {[regexp $pair_pattern $line -> clock value]} {
      lappend between [expr {$value - [dict get $own $clock]}]
    }
  }
  if {![llength $between]} {
    error "chip_timing: the SDC sets no $check uncertainty between the clocks"
  }
  puts "chip_timing clock pin skew in the $check uncertainty: [format %.1f [tcl::mathfunc::min {*}$between]] ps"
}
set crossing 0
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  incr crossing [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max]]
}
puts "chip_timing port paths between the clocks: $crossing"

# Slack through each port
set count [write_port_slacks $::env(PORT_SLACKS)]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
puts "chip_timing $mode $corner $count ports, worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
