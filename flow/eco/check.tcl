# ROUTING CHECK
# The router's own checker looks at the areas that a round rerouted, in the
# round's database or the frozen base's, so that the two can be compared.
read_db $::env(ECO_CHECK_DB)
set report [open $::env(ECO_CHECK_REPORT) w]
set boxes [open $::env(ECO_CHECK_BOXES)]
set count 0
foreach line [split [read $boxes] \n] {
  if {[llength $line] != 4} continue
  drt::check_drc -box $line -output_file $::env(ECO_CHECK_REPORT).box -marker_name eco
  set box [open $::env(ECO_CHECK_REPORT).box]
  puts -nonewline $report [read $box]
  close $box
  incr count
}
close $boxes
close $report
file delete $::env(ECO_CHECK_REPORT).box
if {!$count} {
  utl::error FLW 150 "no area to check in $::env(ECO_CHECK_BOXES)"
}
