# Scan chain stitching by location after the first global placement

# Chains 0 to 14 share the core_clk flops, balanced within one flop, and chain 15 holds the axi_clk flops.
# Each core chain takes a vertical strip of the die, runs north through the strip's western half and back
# south through its eastern half, so both of its ends lie near the scan pins on the south edge.
set block [ord::get_db_block]
set core_chains 15

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Snake order within one strip: north on the western half, south on the eastern half
proc snake {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

proc stitch {block chain flops} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }

  # The scan output is tied low until now: take it off the tie cell and give it the chain's last flop.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIELO* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
}

# Scan flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    core_clk { lappend core_flops $entry }
    axi_clk { lappend axi_flops $entry }
    default { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  }
}

# Core chains, one strip each
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  set strip [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
  stitch $block $chain [snake $strip]
  puts "scan_stitch: chain $chain core_clk $size flops"
}

# The axi_clk chain
stitch $block 15 [snake $axi_flops]
puts "scan_stitch: chain 15 axi_clk [llength $axi_flops] flops"
