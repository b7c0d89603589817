# Picture of a placed DEF, cells and pins without the power grid

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# The grid's straps would hide the cells, so this copy drops them.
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
save_image -resolution 0.15 $::env(IMAGE)
