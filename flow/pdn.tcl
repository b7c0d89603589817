# Power grid: kit rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9 with the block's pins on M9

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Regions
source [file join [file dirname [info script]] regions.tcl]

# The predistorter and the SRAM row draw about twice the block's average power density, so they get straps
# between the regular ones: extra M5 straps over the predistorter's columns, extra M6 straps over its rows
# and over the SRAM row.
set predistorter_columns [expr {int(($core_width - $predistorter_left) / $strap_pitch)}]
set predistorter_rows [expr {int(($sram_row_bottom - $predistorter_bottom) / $strap_pitch)}]
set sram_rows [expr {int(($core_height - $sram_row_bottom) / $strap_pitch)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

# M7 straps over the whole core
# With M7 only over the predistorter, the western half reached 3.1% of static drop at its bumps, since the
# M8 straps met the M6 straps there only through stacked vias. M7 straps at the M5 pitch take 15% of M7's
# tracks, where signals use about a tenth.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $strap_pitch -offset 1.5

# Predistorter columns and rows
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$predistorter_left + 3.0}] -number_of_straps $predistorter_columns
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {$predistorter_bottom + 3.213}] -number_of_straps $predistorter_rows

# SRAM row
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {$sram_row_bottom + 3.213}] -number_of_straps $sram_rows

# Vias between the layers. The cut pitches on the upper vias keep the cuts of pdngen's arrays apart as
# the rule deck asks; M8 and M9 meet M6 through a stack where the SRAM halos cut the M7 straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs' supply pins are M4 rails across the whole macro. M5 straps at half the core pitch join them
# and reach the core's M6 straps, and M7 straps above add the SRAM row's share of the vertical mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo [lrepeat 4 $sram_halo] \
  -orient {R0 MY MX R180}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.448 -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
