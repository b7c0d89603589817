# DEF and netlists of a saved stage

read_db $::env(PLACED_DB)
set views $::env(VIEWS)
write_def $views.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views.v

# A copy without the scan outputs, for the proof with scan_en held low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} ${views}_functional.v
