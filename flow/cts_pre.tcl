# Clock tree: wire model and SRAM clock pins

# The tree's wires are priced as M5, where its trunks run, in place of the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave their gates' nets while the tree is built, or the builder puts the four macros on
# a tree of their own, clocked well ahead of the registers. cts_post.tcl hangs them back on the same nets.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::sram_clock_pins [list $pin $net]
  $pin disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName]"
}
