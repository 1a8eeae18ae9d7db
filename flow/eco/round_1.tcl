source [file join [file dirname [info script]] .. open.tcl]

set output $::env(ECO_OUTPUT)
set round [file tail $output]
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TAPCELL* FILLER* DECAP*}]

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# The constraints come after it, since the port budgets' reference register
# is chosen from the timed tree.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# CLOCK NETWORK
# Every cell on a clock net is held, registers and macros too, so that no
# clock pin moves and no clock wire needs a new route.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [sta::find_net [$net getName]]
  foreach pin [$net getITerms] {
    dict set clock_cells [[$pin getInst] getName] 1
  }
}
set_dont_touch $clock_nets
set_dont_touch [lmap name [dict keys $clock_cells] {sta::find_instance $name}]
puts "held: [llength $clock_nets] clock nets, [dict size $clock_cells] cells on them"

set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]

# REPAIR
proc net_pins {net} {
  return [lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,vt_swap"

# Cells already placed are locked while the resized ones are legalized. A Vt
# swap keeps the footprint and the pin shapes, so such a cell stays locked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[regsub {_(L|R|SL)$} [lindex [dict get $before $name] 0] {}] ne [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
global_route -end_incremental
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]

# NEW WIRES
# Routing only the changed nets stopped in the second pass on the scan input
# of a register that no repair touched (DRT-1231, a pin without access point),
# as the base's repair after routing did. Every signal wire is therefore
# removed and the block is routed again from its guides. The clock nets keep
# their wires, and a round that changed a clock net's pins stops here.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set rewired [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {[$net getSigType] eq "CLOCK"} {
    if {$rewired} {
      utl::error FLW 110 "$round changed the pins of clock net $name"
    }
    continue
  }
  incr changed_nets $rewired
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $reports/${round}_repair.txt w]
puts $file [format "%s at %s ps: setup SS %.1f ps before repair (extracted), %.1f ps after (new wires estimated)" \
  $round $::env(CLOCK_PERIOD) $setup_before $setup_after]
puts $file [format "%d cells new or resized to another footprint, %d nets changed, every signal net but the clock nets routed again" \
  [dict size $changed] $changed_nets]
close $file

# FILL AND ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
detailed_route -output_drc $reports/${round}_drc.rpt -output_maze $build/scratch/${round}_maze.log -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  utl::error FLW 111 "$round leaves nets unrouted"
}
if {$violations} {
  write_db $build/${round}_violations.odb
  utl::error FLW 112 "$round ends with $violations routing violations, see ${round}_drc.rpt"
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
