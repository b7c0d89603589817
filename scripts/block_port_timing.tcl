# Port slacks of the routed block, flat, at one mode and corner, read as sign-off reads the layout

source [file dirname [info script]]/port_slacks.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# The constraints pick the register nearest the mean clock arrival, so the parasitics come first. Reading
# them again afterwards refreshes the nets' reduced models, which the constraints' arrival queries froze.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set count [write_port_slacks $::env(PORT_SLACKS)]
puts "block_port_timing $::env(MODE) $::env(CORNER) $count ports,\
  worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
