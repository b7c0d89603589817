# SRAM placement along the north edge

# Two pairs face their pin edges (fakeram pins are on the left edge, M4) across a 20 um channel. The transmit
# pair stands west of the update engine and the feedback pair in the north-east corner. Every SRAM is flush
# with the core's north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set channel [expr {round(20.0 * $dbu)}]

# Macro x positions snap to 0.432 um, a multiple of both the site width and the M5 pitch.
set x_step [expr {round(0.432 * $dbu)}]

proc find_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: expected one SRAM in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient"
}

set tx0 [find_macro $block u_ram_tx0]
set tx1 [find_macro $block u_ram_tx1]
set fb0 [find_macro $block u_ram_fb0]
set fb1 [find_macro $block u_ram_fb1]
set width [[$tx0 getMaster] getWidth]
set height [[$tx0 getMaster] getHeight]
set y [expr {$core_top - $height}]

# Feedback pair in the north-east corner
set fb1_x [expr {$core_right - $width}]
set fb0_x [expr {$fb1_x - $channel - $width}]
put_macro $fb1 $fb1_x $y R0
put_macro $fb0 $fb0_x $y MY

# Transmit pair a quarter of the core width from the west edge, leaving the north-west corner to the
# register file
set tx0_x [expr {$core_left + round(0.25 * ($core_right - $core_left) / $x_step) * $x_step}]
set tx1_x [expr {$tx0_x + $width + $channel}]
put_macro $tx0 $tx0_x $y MY
put_macro $tx1 $tx1_x $y R0

# The update engine needs room between the pairs.
if {$tx1_x + $width + round(10.0 * $dbu) > $fb0_x} {
  error "macros: the core is too narrow for the SRAM row and the update engine between its pairs"
}
