set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no net $::env(SCAN_ENABLE) for the scan enables"
}

# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour, with SE on the
# scan enable and SI left open for stitching. Synchronizer stages stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[string match $::env(SYNC_PATTERN) $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
utl::info FLW 21 "$swapped flops swapped to scan flops, $kept synchronizer stages kept"
