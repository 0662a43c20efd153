# ----------------------------------------------------------------------------
# scan_replace.tcl  plain flip-flops to scan flip-flops
# ----------------------------------------------------------------------------
# scan_replace crashes on this platform, so each DFFHQN is rebuilt here as the
# SDFH of the same drive and threshold, with SE on scan_en. SI stays open
# until the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en drives no net"
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    continue
  }

  # Synchronizer stages stay plain flip-flops outside the chains.
  set name [$inst getName]
  if {[string match *reset_sync* $name] || [string match *sync_stage* $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no scan flip-flop for $master_name"
  }

  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$data eq "NULL" || $clock eq "NULL"} {
    utl::error FLW 915 "$name has no data or clock net"
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE]  connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr replaced
}

utl::info FLW 913 "scan replace: $replaced flip-flops, [llength $kept] synchronizer stages kept"
foreach name $kept {
  utl::info FLW 914 "kept $name"
}
