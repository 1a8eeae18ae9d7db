source [file join [file dirname [info script]] open.tcl]

read_db $build/5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/scratch/5_route_maze.log -verbose 1

# CHECKS
set violations [drt::detailed_route_num_drvs]
set file [open $reports/5_route_violations.txt w]
puts $file "detailed route violations $violations"
close $file
check_antennas -report_file $reports/5_route_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 80 "some nets are not routed"
}
if {$violations} {
  write_db $build/5_route_violations.odb
  utl::error FLW 81 "detailed route ends with $violations violations, see 5_route_drc.rpt"
}

write_db $build/5_route.odb
