# Clock tree: SRAM clocks back on, constraints read again, timing repair

foreach entry $::sram_clock_pins {
  lassign $entry pin net
  $pin connect $net
  puts "cts: [[$pin getInst] getName]/clk back on [$net getName]"
}

# SRAM clock gates
# Each SRAM's gate drives the macro's clock pin across its halo, and the smallest gate left that edge over
# the 320 ps slew limit at SS on the feedback pair. The gates take the x4 size, which repair never picks.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry pin net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $gate_master
      puts "cts: [[$iterm getInst] getName] sized to [$gate_master getName]"
    }
  }
}

# Port budgets count from the mean arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# axi_clk delay chain
# The axi_clk tree is far smaller than the core_clk tree, so it comes out about 170 ps earlier. Buffers after
# its pin bring its mean arrival at SS to within 10 ps of core_clk's, so that paths between the two clocks
# need no hold padding and the edges stay aligned as at the pins.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set axi_port [$block findBTerm axi_clk]
set axi_pin_box [$axi_port getBBox]
set axi_pin_location [list [expr {[$axi_pin_box xCenter] / double($dbu)}] [expr {[$axi_pin_box yCenter] / double($dbu) + 3.0}]]
for {set count 0} {$count < 24} {incr count} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
  puts "cts: axi_clk arrives [format %.1f $gap] ps before core_clk at SS, $count delay buffers"
  if {$gap < 10.0} {
    break
  }
  set cell [expr {$gap > 40.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $cell -location $axi_pin_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}
detailed_placement

# Spare flops
# The tree builder cannot connect a dont_touch sink, so the spare flops are held only now, ahead of repair.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops set dont_touch"

source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair buffers and options that a design's settings add (the derivative's, for its hold padding)
if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
set repair_args {}
if {[info exists ::env(REPAIR_TIMING_ARGS)] && $::env(REPAIR_TIMING_ARGS) ne ""} {
  set repair_args $::env(REPAIR_TIMING_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
