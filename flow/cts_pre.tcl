# Clock tree: placement regions, wire model and SRAM clock pins

# The placement regions have done their work once the cells are placed. They go before the tree is built,
# because clock and repair buffers join no group and would be kept out of them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "cts: placement group [$group getName] released"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The tree's wires are priced as M5, where its trunks run, in place of the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave their gates' nets while the tree is built, or the builder puts the four macros on
# a tree of their own, clocked well ahead of the registers. cts_post.tcl hangs them back on the same nets.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::sram_clock_pins [list $pin $net]
  $pin disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName]"
}
