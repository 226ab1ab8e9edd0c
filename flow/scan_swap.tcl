# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour, with SE on scan_en and SI left open
# until the chains are stitched after global placement. The reset synchronisers keep their
# plain flops and stay off the chains. The new instance takes the old one's name, so the SDC
# and the netlist keep their register names.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 940 "No scan_en net in the netlist"
}

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
    if {[string match *u_sync_* [$inst getName]]} {
      continue
    }
    lappend flops $inst SDFHx${drive}_$flavour
  }
}

set swapped 0
foreach {inst scan_master} $flops {
  set master [$db findMaster $scan_master]
  if {$master eq "NULL"} {
    utl::error FLW 941 "No scan flop $scan_master for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 942 "Swapped $swapped flops for scan flops"
