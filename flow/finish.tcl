source [file join [file dirname [info script]] open.tcl]

read_db $build/5_3_vt.odb
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
global_connect
check_supplies
if {![design_is_routed]} {
  utl::error FLW 90 "some nets are not routed"
}

# NAMES
# The tree stage gave each split clock leaf's new buffer and its output net the
# same name, which Verilog and SPEF readers refuse. Such a net takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]
    $net rename ${name}_net
    utl::info FLW 91 "net $name renamed ${name}_net, since an instance has its name"
  }
}

# OUTPUTS
# Nothing is extracted in this session, since extraction drops the router's
# patches from the database. The netlist leaves out fill, decap and taps.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [[$inst getMaster] getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/6_final.v
