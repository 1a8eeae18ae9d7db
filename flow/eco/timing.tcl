source [file join [file dirname [info script]] .. open.tcl]

set database $::env(ECO_DATABASE)
read_db $database
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(FLOW_SDC)

# FIGURES
set lines [list "$database at $::env(CLOCK_PERIOD) ps, parasitics extracted"]
foreach {check corner min_max} {setup SS max hold FF min hold SS min} {
  set scene [sta::find_scene $corner]
  set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  lappend lines [format "  %-5s %s  WNS %7.1f ps  TNS %9.1f ps  %d endpoints failing" $check $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] [llength $paths]]
}
puts [join $lines \n]
set file [open $::env(ECO_REPORT) w]
puts $file [join $lines \n]
close $file
