source [file join [file dirname [info script]] open.tcl]

read_db $build/2_3_spares.odb
source [file join [file dirname [info script]] scan_swap.tcl]
check_supplies

read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR CELLS
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TAPCELL* FILLER* DECAP*}]

# CONSTRAINT CHECK
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
# Open SI pins wait for the chains that are stitched after placement, so they are not counted as unconstrained endpoints.
# The spare flops have every input tied low, so their pins are unclocked and
# unconstrained by design. Only pins of cells named spare_* are passed over.
set findings {}
foreach line [split [utl::teeStringEnd] \n] {
  if {[regexp {^\s+\S+/SI$|^\s+spare_\S+/(CLK|D|SE)$|^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$|^\s*$} $line]} continue
  lappend findings $line
}
if {[llength $findings]} {
  utl::error FLW 30 "check_setup is not clean: [lindex $findings 0]"
}

# GLOBAL PLACEMENT
buffer_ports -inputs -outputs
# buffer_ports skips an input held by case analysis, so scan_mode gets its buffer here.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# REPAIR
# Nets of over a hundred loads, such as the 128 select pins of a word
# multiplexer, met the slew limit on the estimates and missed it by 13% once
# routed. Each gets a buffer tree along its loads here.
estimate_parasitics -placement
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_tns
report_wns
report_design_area
write_db $build/3_place.odb
