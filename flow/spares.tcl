# Spare cells, placed FIRM after the first global placement

source [file join [file dirname [info script]] regions.tcl]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Kit, units and grid
set kit {}
set units {}
set handle [open [file join [file dirname [info script]] spare_kit.txt]]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell { lappend kit [lrange $words 1 3] }
    unit { lappend units [lrange $words 1 3] }
    grid { lassign [lrange $words 1 3] grid_columns grid_rows grid_clock }
  }
}
close $handle

set cluster_width 0
foreach entry $kit {
  lassign $entry cell master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr cluster_width [expr {$count * [$master getWidth]}]
}

# Cluster centres
# A unit's two clusters go to the centres of the western and the eastern half of its cells, split at the
# median x of the first global placement.
set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach entry $units {
    set prefix [lindex $entry 1]
    if {[string match $prefix.* $name]} {
      set box [$inst getBBox]
      dict lappend unit_cells $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

set targets {}
foreach entry $units {
  lassign $entry cluster prefix clock
  if {![dict exists $unit_cells $prefix] || [llength [dict get $unit_cells $prefix]] < 2} {
    error "spares: unit $prefix has no cells to place its clusters by"
  }
  set cells [lsort -integer -index 0 [dict get $unit_cells $prefix]]
  set half [expr {[llength $cells] / 2}]
  set side 0
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] {
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend targets [list $cluster$side [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $clock]
    incr side
  }
}

for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $grid_columns)}]
    set y [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / (2 * $grid_rows)}]
    lappend targets [list grid_r${row}c$column $x $y $grid_clock]
  }
}

# Metal revision ties (flow/revision_ties.tcl), placed as one more run next to the western u_regs cluster
set revision_cells {}
set revision_width 0
for {set bit 0} {$bit < 4} {incr bit} {
  foreach side {lo hi} {
    set inst [$block findInst u_regs.revision_metal_${side}_$bit]
    if {$inst eq "NULL"} {
      error "spares: no metal revision tie u_regs.revision_metal_${side}_$bit"
    }
    lappend revision_cells $inst
    incr revision_width [[$inst getMaster] getWidth]
  }
}
foreach target $targets {
  if {[lindex $target 0] eq "regs0"} {
    lappend targets [list revision [lindex $target 1] [lindex $target 2] axi_clk]
  }
}

# Obstacles in each row: fixed cells, macros with their halos, and every placement blockage
set halo [expr {round($sram_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[$inst isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_obstacles {}
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set first [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
  set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend row_obstacles $index [list $x0 $x1]
  }
}

# Free runs of sites, row by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set runs {}
  set start [$box xMin]
  set blocked [expr {[dict exists $row_obstacles $index] ? [dict get $row_obstacles $index] : {}}]
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval x0 x1
    if {$x1 <= $start || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $start} {
      lappend runs [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend runs [list $start [$box xMax]]
  }
  lappend rows [list [$box xMin] [$box yMin] [$row getOrient] $runs]
}

# Nearest free run to each centre, on the row's sites
set clock_nets {}
foreach port {core_clk axi_clk} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list_file "name\tmaster\tcluster\tx_um\ty_um\torient"
set created 0
set spare_area 0.0
foreach target $targets {
  lassign $target cluster centre_x centre_y clock
  set width [expr {$cluster eq "revision" ? $revision_width : $cluster_width}]
  set best ""
  set best_distance ""
  foreach row_entry $rows {
    lassign $row_entry origin row_y orient runs
    set distance_y [expr {abs($row_y + $row_height / 2 - $centre_y)}]
    if {$best_distance ne "" && $distance_y >= $best_distance} {
      continue
    }
    foreach run $runs {
      lassign $run run_left run_right
      set low [expr {$origin + (($run_left - $origin + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$origin + (($run_right - $width - $origin) / $site_width) * $site_width}]
      if {$low > $high} {
        continue
      }
      set wanted [expr {$centre_x - $width / 2}]
      set x [expr {$origin + round(double($wanted - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $width / 2 - $centre_x) + $distance_y}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $x $row_y $orient]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free run of [expr {$width / double($dbu)}] um for cluster $cluster"
  }
  lassign $best cluster_x cluster_y orient

  # Take the run out of the free list
  set updated {}
  foreach row_entry $rows {
    lassign $row_entry origin row_y row_orient runs
    if {$row_y == $cluster_y} {
      set kept {}
      foreach run $runs {
        lassign $run run_left run_right
        if {$cluster_x >= $run_left && $cluster_x + $width <= $run_right} {
          if {$cluster_x > $run_left} {
            lappend kept [list $run_left $cluster_x]
          }
          if {$cluster_x + $width < $run_right} {
            lappend kept [list [expr {$cluster_x + $width}] $run_right]
          }
        } else {
          lappend kept $run
        }
      }
      set runs $kept
    }
    lappend updated [list $origin $row_y $row_orient $runs]
  }
  set rows $updated

  # The metal revision ties, already in the netlist, go in a run of their own beside the u_regs clusters
  if {$cluster eq "revision"} {
    set x $cluster_x
    foreach inst $revision_cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $cluster_y
      $inst setPlacementStatus FIRM
      puts $list_file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $cluster \
        [expr {$x / double($dbu)}] [expr {$cluster_y / double($dbu)}] $orient]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "spares: metal revision ties at %.3f %.3f um" [expr {$cluster_x / double($dbu)}] \
      [expr {$cluster_y / double($dbu)}]]
    continue
  }

  # Cells of the cluster, abutting in the row
  # The spare flop stays free of dont_touch until the tree is built (cts_post.tcl), since the tree builder
  # cannot connect a dont_touch sink. Every connection is made before dont_touch is set, which forbids them.
  set low_net [odb::dbNet_create $block spare_${cluster}_low]
  set cells {}
  set x $cluster_x
  foreach entry $kit {
    lassign $entry cell master_name count
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set flop [string match SDF* $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${cell}_$n]
      $inst setOrient $orient
      $inst setLocation $x $cluster_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[string match TIELO* $master_name]} {
            $iterm connect $low_net
          }
        } elseif {$flop && $pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$flop && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$flop && $pin eq "SI"} {
          # left for the chains
        } else {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
      puts $list_file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $master_name $cluster \
        [expr {$x / double($dbu)}] [expr {$cluster_y / double($dbu)}] $orient]
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr created
    }
  }
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  puts [format "spares: %s at %.3f %.3f um (%s), %.3f um from its centre %.3f %.3f, clock %s" $cluster \
    [expr {$cluster_x / double($dbu)}] [expr {$cluster_y / double($dbu)}] $orient [expr {$best_distance / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $clock]
}
close $list_file

puts [format "spares: %d clusters, %d cells, %.2f um2, listed in %s" [llength $targets] $created $spare_area \
  $::env(RESULTS_DIR)/spares.tsv]

# Supplies of the new cells, by the floorplan's own connection rules
global_connect
