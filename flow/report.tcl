source [file join [file dirname [info script]] open.tcl]

set stage $::env(STAGE)
set period $::env(PERIOD)
set ::env(CLOCK_PERIOD) $period
read_db $build/$stage.odb
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# PATH STAGES
set trie_macros {u_ram_s* u_ram_g*}
set probe_macros {u_ram_w* u_ram_o*}
set walkers {u_source_walker.* u_group_walker.*}
set stages [list \
  "trie read and correct" [list -from [get_pins [lmap m $trie_macros {string cat $m /clk}]]] \
  "node decode to next address" [list -to [get_pins [concat {*}[lmap m $trie_macros {list $m/addr_in* $m/ce_in $m/we_in}]]]] \
  "node decode to node registers" [list -from [get_cells $walkers] -to [get_cells $walkers]] \
  "hash to bucket address" [list -to [get_pins [concat {*}[lmap m {u_ram_w*} {list $m/addr_in* $m/ce_in $m/we_in}]]]] \
  "bucket and overflow read" [list -from [get_pins [lmap m $probe_macros {string cat $m /clk}]]] \
  "probe to overflow address" [list -to [get_pins [concat {*}[lmap m {u_ram_o*} {list $m/addr_in* $m/ce_in $m/we_in}]]]] \
  "probe and response registers" [list -from [get_cells {u_probe.* u_response.*}] -to [get_cells {u_probe.* u_response.*}]] \
  "staging write data" [list -to [get_pins {u_ram_*/wd_in*}]] \
  "staging crossing" [list -from [get_cells {u_table_port.u_ctl_port.*}] -to [get_cells {u_table_port.u_core_cmd.*}]] \
  "request ports" [list -from [get_ports {req_*}]] \
  "response ports" [list -to [get_ports {rsp_*}]] \
]

set file [open $reports/${stage}_timing_$period.txt w]
puts $file "$stage at $period ps, SS, parasitics estimated from placement"
puts $file [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

puts $file "\nworst 20 endpoints"
puts $file [format "%-9s %-60s %s" slack startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $path_end slack] [get_property $path_end startpoint] [get_property $path_end endpoint]]
}
foreach item [lrange [lsort -real -index 0 $ends] 0 19] {
  lassign $item slack start end
  puts $file [format "%-9.1f %-60s %s" $slack [get_full_name $start] [get_full_name $end]]
}

puts $file "\nby stage"
puts $file [format "%-30s %9s %9s  %s" stage worst failing "worst path"]
set worst {}
foreach {name arguments} $stages {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set first [lindex [find_timing_paths -path_delay max {*}$arguments -sort_by_slack] 0]
  if {$first eq ""} {
    puts $file [format "%-30s %9s" $name "no path"]
    continue
  }
  set start [get_property $first startpoint]
  set end [get_property $first endpoint]
  puts $file [format "%-30s %9.1f %9d  %s -> %s" $name [get_property $first slack] [llength $paths] [get_full_name $start] [get_full_name $end]]
  dict set worst $name [list $start $end]
}
close $file

# One full path for each stage.
dict for {name ends} $worst {
  set file [open $reports/${stage}_timing_$period.txt a]
  puts $file "\n$name"
  close $file
  report_checks -path_delay max -from [lindex $ends 0] -to [lindex $ends 1] -fields {fanout cap slew} -digits 1 \
    >> $reports/${stage}_timing_$period.txt
}

# CELLS
set cells 0
set physical 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $reports/${stage}_timing_$period.txt a]
puts $file [format "cells %d (taps and endcaps %d more), cell area %.0f um2, macro area %.0f um2" $cells $physical $cell_area $macro_area]
puts $file [format "utilization %.1f%%, SLVT %.1f%% of cells" [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $file
