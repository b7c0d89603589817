# Floorplan regions for the power grid and placement, in um from the core's lower-left corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set strap_pitch 5.4
set sram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set sram_halo 2.0

# The predistorter takes the east of the datapath band below the SRAM row, from the fractions of the core that
# the flow's settings give (PREDISTORTER_WEST, PREDISTORTER_SOUTH), and the SRAM row the top 86 um. Their edges
# fall on the strap pitch.
foreach setting {PREDISTORTER_WEST PREDISTORTER_SOUTH} {
  if {![info exists ::env($setting)]} {
    error "regions: the flow's settings give no $setting"
  }
}
set predistorter_left [expr {floor($::env(PREDISTORTER_WEST) * $core_width / $strap_pitch) * $strap_pitch}]
set predistorter_bottom [expr {floor($::env(PREDISTORTER_SOUTH) * $core_height / $strap_pitch) * $strap_pitch}]
set sram_row_bottom [expr {floor(($core_height - $sram_height - $sram_halo) / $strap_pitch) * $strap_pitch}]
