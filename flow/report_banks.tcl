source [file join [file dirname [info script]] open.tcl]

set stage $::env(STAGE)
set period $::env(PERIOD)
set ::env(CLOCK_PERIOD) $period
read_db $build/$stage.odb
set ::clock_tree_built [expr {$stage ni {3_place 4_1_scan}}]
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
if {$stage in {5_route 6_final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

proc worst {arguments} {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 40 "no path for $arguments"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set file [open $reports/${stage}_banks_$period.txt w]
puts $file "$stage at $period ps, SS, worst setup slack by walker stage"

# READ AND CORRECT
puts $file "\nread and correct (macro clock to the node register)"
foreach bank {s0 s1 s2 s3 s4 s5 s6 sr g0 g1 g2 g3 g4 g5 gr} {
  lassign [worst [list -from [get_pins u_ram_$bank.macro.u_macro/clk]]] slack end
  puts $file [format "  %-3s %8.1f ps  %s" $bank $slack $end]
}

# DECODE
puts $file "\ndecode (node register to the next address or best-match register)"
foreach {walker levels prefix} {u_source_walker 6 s u_group_walker 5 g} {
  lassign [worst [list -from [get_cells $walker.first_word*]]] slack end
  puts $file [format "  %-3s %8.1f ps  %s" ${prefix}0 $slack $end]
  for {set level 1} {$level <= $levels} {incr level} {
    lassign [worst [list -from [get_cells $walker.level\[$level\].word*]]] slack end
    puts $file [format "  %-3s %8.1f ps  %s" $prefix$level $slack $end]
  }
  lassign [worst [list -from [get_cells $walker.result_address*]]] slack end
  puts $file [format "  %-3s %8.1f ps  %s" ${prefix}r $slack $end]
}
close $file
