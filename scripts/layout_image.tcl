# Picture of the routed layout: cells, signal wires and the SRAMs, without the power grid

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The grid's straps would hide the routing, so this copy drops them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}
save_image -resolution 0.5 $::env(IMAGE)
