source [file join [file dirname [info script]] open.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TAPCELL* FILLER* DECAP*}]

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes a congestion report only when gcells overflow. A congested
# result is kept for its congestion map, and the stage stops there.
file delete $reports/5_1_grt_congestion.rpt
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -allow_congestion
set overflow 0
if {[file exists $reports/5_1_grt_congestion.rpt]} {
  set file [open $reports/5_1_grt_congestion.rpt]
  set overflow [expr {max(1, [regexp -all -line {violation type} [read $file]])}]
  close $file
}
set file [open $reports/5_1_grt_overflow.txt w]
puts $file "global route overflow in $overflow gcells"
close $file
if {$overflow} {
  write_db $build/5_1_grt_congested.odb
  utl::error FLW 70 "global route overflows in $overflow gcells, see 5_1_grt_congestion.rpt"
}

# REPAIR
estimate_parasitics -global_routing
# Nets of over a hundred loads met the slew limit on the router's estimate and
# missed it by 10% once extracted, so repair also splits them by fanout.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_port_hold_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# ASAP7 has no antenna rules and no diode cell, so the check is the whole step.
check_antennas -report_file $reports/5_1_grt_antennas.txt

# FILL
# Fill goes in before detailed routing, since decap cells added after it can
# break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# REPORT
estimate_parasitics -global_routing
report_tns
report_wns
report_design_area
write_db $build/5_1_grt.odb
