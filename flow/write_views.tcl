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

# The spare cells drive nothing of the design, so the proof's copy leaves them out. A spare flop's place on its
# chain is bridged: the next scan input takes the spare's own scan input.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    lappend spares $inst
  }
}
foreach inst $spares {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL"} {
    set from [$scan_in getNet]
    set to [[$inst findITerm QN] getNet]
    if {$from ne "NULL" && $to ne "NULL"} {
      foreach iterm [$to getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $from
        }
      }
      foreach bterm [$to getBTerms] {
        $bterm disconnect
        $bterm connect $from
      }
    }
  }
}
foreach inst $spares {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} ${views}_functional.v
