# Placement regions and blockages, set before global placement

source [file join [file dirname [info script]] regions.tcl]

# Predistorter region
# The power grid doubles its M5 and M6 straps over the predistorter's rectangle, so the predistorter's cells
# are held inside it. The placer keeps every other cell out of the region, and cts_pre.tcl releases it
# before the tree is built.
set core_left [$core xMin]
set core_bottom [$core yMin]
set region [odb::dbRegion_create $block predistorter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {$core_left + round($predistorter_left * $dbu)}] [expr {$core_bottom + round($predistorter_bottom * $dbu)}] \
  [$core xMax] [expr {$core_bottom + round($sram_row_bottom * $dbu)}]
set group [odb::dbGroup_create $region predistorter]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_pd.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "place_regions: no predistorter cell (u_pd.*) in the netlist"
}
puts "place_regions: $members predistorter cells held in x [format %.3f $predistorter_left] to\
  [format %.3f $core_width], y [format %.3f $predistorter_bottom] to [format %.3f $sram_row_bottom] um of the core"

# Channel between the SRAM pairs
# With the predistorter below the eastern SRAMs, cells that the placer puts between the two pairs reach the
# rest of their unit only under the corner of the transmit pair, where global routing then overflows. A
# soft blockage keeps global placement out of the widest gap in the SRAM row; buffers may still go there.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
if {[llength $srams] < 2} {
  error "place_regions: expected the SRAM row, found [llength $srams] macros"
}
set srams [lsort -integer -index 0 $srams]
set widest 0
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 1]}]
  if {$gap > $widest} {
    set widest $gap
    set channel [list [lindex $west 1] [lindex $east 0] [expr {min([lindex $west 2], [lindex $east 2])}]]
  }
}
set halo [expr {round($sram_halo * $dbu)}]
lassign $channel channel_left channel_right channel_bottom
set blockage [odb::dbBlockage_create $block [expr {$channel_left + $halo}] [expr {$channel_bottom - $halo}] \
  [expr {$channel_right - $halo}] [$core yMax]]
$blockage setSoft
puts "place_regions: soft blockage between the SRAM pairs, x [expr {($channel_left + $halo) / double($dbu)}] to\
  [expr {($channel_right - $halo) / double($dbu)}] um"
