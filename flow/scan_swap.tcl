# Scan flop swap after the floorplan

# Every rising-edge flop but the reset synchronizers' becomes the scan flop of the same drive and flavour.
# The two cells differ in pins, so each flop is rebuilt under its own name with its nets, and its SE pin joins
# scan_en. Scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers {u_rst_core.* u_rst_axi.*}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$kept != 4} {
  error "scan_swap: expected the four flops of the two reset synchronizers, found $kept"
}
