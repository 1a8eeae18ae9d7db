source [file join [file dirname [info script]] .. open.tcl]

# The routed signal nets and the round's own clock nets, joined in one DEF,
# become the round's database.
set output $::env(ECO_OUTPUT)
read_def $::env(ECO_JOINED_DEF)
set block [ord::get_db_block]

# LAYER RESISTANCE AND CAPACITANCE
# read_def takes the technology from the LEF, which gives no layer or via
# resistance. The base's stages set them from the platform's figures and the
# PDN stage's M8 and M9 values, and extraction reads the via resistance from
# the database, so the round's database gets the same values as the base's.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# SPARE CELLS
# A DEF carries no don't-touch, so the spare gates, ties and tie nets get it
# back here, after global_connect, which skips don't-touch cells.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {![design_is_routed]} {
  utl::error FLW 140 "[file tail $output] has nets without wires"
}

# OUTPUTS
# The netlist leaves out fill, decap and taps, as the base's does.
write_db $output.odb
write_def $output.def
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [[$inst getMaster] getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $output.v
