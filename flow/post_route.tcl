source [file join [file dirname [info script]] open.tcl]

set round $::env(ROUND)
read_db $::env(POST_INPUT)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TAPCELL* FILLER* DECAP*}]
foreach corner $corners {
  read_spef -corner $corner $::env(POST_SPEF)
}
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# FIGURES
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
set_port_hold_margin
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set file [open $reports/5_2_post_rounds.txt a]
puts $file [format "round %d, extracted: setup SS %.1f ps, hold FF %.1f ps (with margins), slew misses %d, capacitance misses %d" \
  $round $setup $hold $slew $capacitance]
close $file
set clean [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0}]
if {$clean || $round > $::env(POST_ROUTE_ROUNDS)} {
  set file [open $build/scratch/5_2_post_done w]
  puts $file [expr {$clean ? "converged" : "stopped after $::env(POST_ROUTE_ROUNDS) rounds"}]
  close $file
  exit
}

# REPAIR
# Repairs run on the extracted parasitics of every net they leave alone.
# Cells already placed are locked while the new and resized ones are
# legalized, so that the rest of the placement stays as it was routed.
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
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(POST_REPAIR_MARGIN) -cap_margin $::env(POST_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# NEW WIRES
# Routing only the changed nets stopped in the third pass on scan inputs of
# cells that were not touched (DRT-1231, a pin without access point). Every
# signal wire is therefore removed and the block is routed again from its
# guides, which the changed nets have from the incremental global route.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr changed_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $reports/5_2_post_rounds.txt a]
puts $file [format "round %d, repair: %d cells new or resized, %d nets changed, every signal net routed again" \
  $round [dict size $changed] $changed_nets]
close $file

# FILL AND ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
detailed_route -output_drc $reports/5_2_post_drc_$round.rpt -output_maze $build/scratch/5_2_post_maze.log -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  utl::error FLW 100 "round $round leaves nets unrouted"
}
if {$violations} {
  write_db $build/5_2_post_violations.odb
  utl::error FLW 101 "round $round ends with $violations routing violations, see 5_2_post_drc_$round.rpt"
}
write_db $build/5_2_post_$round.odb
