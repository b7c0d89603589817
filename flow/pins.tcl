# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# West edge: symbol stream and AXI4-Lite, the whole edge
set_io_pin_constraint -region left:* -pin_names [port_names $block {sym_* s_axi_* irq}]

# East edge, below the SRAM row: RF transmit in the upper half, RF receive in the lower half
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set sram_bottom [expr {$core_top - $sram_height - 4.0}]
set middle [expr {($sram_bottom + 4.0) / 2.0}]
set_io_pin_constraint -region right:[format %.3f [expr {$middle + 1.0}]]-[format %.3f $sram_bottom] \
  -pin_names [port_names $block {rf_tx_*}]
set_io_pin_constraint -region right:4.000-[format %.3f [expr {$middle - 1.0}]] \
  -pin_names [port_names $block {rf_rx_*}]

# South edge: clocks, resets and scan in the middle third
set_io_pin_constraint -region bottom:[format %.3f [expr {$die_width / 3.0}]]-[format %.3f [expr {2.0 * $die_width / 3.0}]] \
  -pin_names [port_names $block {core_clk axi_clk core_rst_n axi_rst_n scan_*}]
