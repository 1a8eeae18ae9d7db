source [file join [file dirname [info script]] .. open.tcl]

# HELD NETS
# The router rewires clock nets next to the nets that it routes, and the ECO
# keeps every clock wire. Holding the clock nets alone left scan pins without
# an access point (DRT-1231), so the round's DEF comes in with every net but
# the rewired ones turned into a special net, whose shapes the router avoids.
set round [file tail $::env(ECO_OUTPUT)]
read_def $::env(ECO_HELD_DEF)
read_guides $::env(ECO_HELD_GUIDES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route -output_drc $reports/${round}_drc.rpt -output_maze $build/scratch/${round}_maze.log -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  utl::error FLW 130 "$round leaves nets unrouted"
}
if {$violations} {
  write_def $build/scratch/${round}_violations.def
  utl::error FLW 131 "$round ends with $violations routing violations, see ${round}_drc.rpt"
}
write_def $::env(ECO_ROUTED_DEF)
