# Hand-off views of the final layout at one corner: Liberty model and SDC, with the LEF abstract and the
# netlist written at the slow corner

set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

read_db $::env(FINAL_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The model is written from a copy of the constraints without the input drivers, since the integrating
# level gives its own. With the driver, every arc would carry its delay once more.
set handle [open $::env(MODE_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set copy $views/constraints_without_drivers_$corner.sdc
set handle [open $copy w]
puts $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

write_timing_model -library_name titmouse_dpd_$corner $views/titmouse_dpd_$corner.lib
write_sdc -no_timestamp $views/titmouse_dpd_$corner.sdc

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/titmouse_dpd.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/titmouse_dpd.v
}
