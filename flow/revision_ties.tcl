# Metal revision ties, before the floorplan's tie repair

# Synthesis ties the four metal revision flops' D inputs together. Each bit gets a tie-low cell of its own and a
# spare tie-high cell beside it, so that a metal-only change can move one bit's D wire. Both are RVT, a flavour
# that the tie repair does not take, and dont_touch, so that no later step merges or removes them. The bit's net
# becomes dont_touch only when the spares are placed (spares.tcl), since the scan swap rebuilds the flop on it.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]

for {set bit 0} {$bit < 4} {incr bit} {
  set flop [$block findInst "u_regs.metal_revision\[$bit\]\$_DFF_P_"]
  if {$flop eq "NULL"} {
    error "revision_ties: no metal revision flop for bit $bit"
  }
  set pin [$flop findITerm D]
  set old [$pin getNet]
  $pin disconnect

  set low [odb::dbInst_create $block $tie_low "u_regs.revision_metal_lo_$bit"]
  set high [odb::dbInst_create $block $tie_high "u_regs.revision_metal_hi_$bit"]
  set net [odb::dbNet_create $block "u_regs.revision_metal_$bit"]
  [$low findITerm L] connect $net
  $pin connect $net
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # The shared tie goes once nothing else reads it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}
puts "revision_ties: 4 metal revision bits tied low, each beside a spare tie-high cell"
