source [file join [file dirname [info script]] .. .. flow open.tcl]

read_db $::env(RPF_ROUTED)
set block [ord::get_db_block]

# USED SPARES
# The routing session gives every spare gate don't-touch back. The used ones
# are logic now and lose it again, as they did in the netlist edit.
set file [open $::env(RPF_SPARES)]
set used [split [string trim [read $file]] \n]
close $file
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 195 "no used spare $name in $::env(RPF_ROUTED)"
  }
  $inst setDoNotTouch 0
}

# FILL AND CHECKS
# Nothing moved, so fill must find no gap. Any new instance stops the stage,
# because the change may not add a cell.
set count [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
if {[llength [$block getInsts]] != $count} {
  utl::error FLW 196 "fill added [expr {[llength [$block getInsts]] - $count}] cells to a metal-only change"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies
if {![design_is_routed]} {
  utl::error FLW 197 "some nets are not routed"
}

# OUTPUTS
# The netlist leaves out fill, decap and taps, as the base's does.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [[$inst getMaster] getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/6_final.v
utl::info FLW 198 "[llength $used] used spares, $count instances, written to $build/6_final"
