source [file join [file dirname [info script]] open.tcl]

set stage $::env(STAGE)
set period $::env(PERIOD)
set ::env(CLOCK_PERIOD) $period
read_db $build/$stage.odb
set ::clock_tree_built [expr {$stage ni {3_place 4_1_scan}}]
source $platform/setRC.tcl

# PARASITICS
# Extracted parasitics reach only the first corner of a session, so each
# corner reads them back from a SPEF. The constraints follow them, since the
# port budgets' reference register is chosen from the timed tree.
if {$stage in {5_route 5_2_post 5_3_vt 6_final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[llength $corners] > 1} {
    file mkdir $build/scratch
    write_spef $build/scratch/${stage}_$period.spef
    foreach corner $corners {
      read_spef -corner $corner $build/scratch/${stage}_$period.spef
    }
  }
  read_constraints $::env(FLOW_SDC)
  set parasitics "extracted"
} elseif {$stage eq "5_1_grt"} {
  read_constraints $::env(FLOW_SDC)
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  read_constraints $::env(FLOW_SDC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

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
puts $file "$stage at $period ps, SS, parasitics $parasitics"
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
set spares 0
set spare_area 0.0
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
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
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
puts $file [format "spares %d cells, %.0f um2; without them utilization %.1f%%, SLVT %.1f%% of cells" $spares $spare_area \
  [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / max(1, $cells - $spares)}]]
close $file

# SUMMARY
# Setup is read at SS and hold at FF, each from its own scene when the
# session holds several corners.
proc scene_slack {corner min_max} {
  if {[llength [sta::scenes]] > 1} {
    set scene [sta::find_scene $corner]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
  }
  return [list [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]
}
set file [open $reports/${stage}_summary_$period.txt w]
puts $file "$stage at $period ps, parasitics $parasitics"
foreach {check corner min_max} {setup SS max hold FF min setup TT max hold TT min} {
  if {$corner ni $corners} continue
  lassign [scene_slack $corner $min_max] worst total
  puts $file [format "  %-5s %s  WNS %7.1f ps  TNS %9.1f ps" $check $corner $worst $total]
}
# The clock groups leave out the bounded crossings and asynchronous inputs.
set scene_option [expr {[llength [sta::scenes]] > 1 ? "-scenes SS" : ""}]
foreach group {core_clk ctl_clk} {
  set path_end [lindex [find_timing_paths -path_delay max {*}$scene_option -path_group $group -sort_by_slack] 0]
  if {$path_end ne ""} {
    puts $file [format "  setup SS  WNS %7.1f ps  in the %s group" [get_property $path_end slack] $group]
  }
}
puts $file [format "  cells %d, utilization %.1f%%, SLVT %.1f%% of cells" $cells \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts $file [format "  spares %d cells, without them utilization %.1f%%" $spares \
  [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
# Clock-pin slew is held to 60 ps at TT on every register. The clock gates
# and macros are shown beside them. The spare flops' clocks are tied low.
if {$::clock_tree_built && "TT" in $corners} {
  set scene [list [sta::find_scene TT]]
  set register_pins [lsearch -all -inline -not -glob [lmap pin [all_registers -clock_pins] {get_full_name $pin}] spare_*]
  foreach {kind clock_pins} [list registers [get_pins $register_pins] "gates and macros" \
      [concat [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] \
              [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name == clk"]]] {
    set worst 0.0
    set over 0
    foreach pin $clock_pins {
      foreach vertex [$pin vertices] {
        set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 60} {
          incr over
        }
      }
    }
    puts $file [format "  clock-pin slew TT  worst %.1f ps, %d of %d pins over 60 ps (%s)" $worst $over [llength $clock_pins] $kind]
  }
}
# The write data pins are held stable by the staging rule, so hold repair
# should leave them alone. Buffers named by hold repair are counted on them.
if {$::clock_tree_built} {
  set pins 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {![string match wd_in* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      incr pins
      set net [$pin getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        if {[string match hold* [$driver getName]]} {
          incr buffers
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts $file "  hold buffers on write data: $buffers on $pins wd_in pins"
}
foreach name [list ${stage}_overflow.txt ${stage}_violations.txt] {
  if {[file exists $reports/$name]} {
    set count [open $reports/$name]
    puts $file "  [string trim [read $count]]"
    close $count
  }
}
close $file

# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival of the registers, so every
# register on a port path should be clocked close to that mean. An arrival is
# the midpoint of its early and late figures at one corner.
if {$::clock_tree_built && $period == 840} {
  proc clock_arrivals {pin} {
    set found {}
    foreach min_max {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock prop)*" [$path tag]]} continue
        set corner [lindex [$path tag] 1]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $corner $min_max]} {
          dict set found $corner $min_max $time
        } else {
          dict set found $corner $min_max [$min_max $time [dict get $found $corner $min_max]]
        }
      }
      $paths finish
    }
    return [dict map {corner times} $found {expr {([dict get $times min] + [dict get $times max]) / 2}}]
  }
  proc clock_pin {inst} {
    return [get_pins [get_full_name $inst]/CLK]
  }

  set sums {}
  set counts {}
  foreach pin [get_pins -of_objects [get_cells -filter "(ref_name =~ SDFH*||ref_name =~ DFF*) && name !~ spare_*"] -filter "name == CLK"] {
    set clock [get_name [get_property $pin clocks]]
    dict for {corner time} [clock_arrivals $pin] {
      if {![dict exists $sums $clock $corner]} {
        dict set sums $clock $corner 0.0
      }
      dict set sums $clock $corner [expr {[dict get $sums $clock $corner] + $time}]
      dict incr counts $clock,$corner
    }
  }

  set groups [list \
    "request inputs" core_clk from [get_ports {req_*}] \
    "response outputs" core_clk to [get_ports {rsp_*}] \
    "control inputs" ctl_clk from [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}] \
    "control outputs" ctl_clk to [get_ports {ctl_ack ctl_rdata* ctl_irq}] \
    "core scan chain ends" core_clk both [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}] \
  ]
  set file [open $reports/${stage}_clocks.txt w]
  puts $file "$stage clock arrivals in ps, midway between early and late, parasitics $parasitics"
  puts $file ""
  puts $file [format "%-22s %-8s %-6s %9s %9s %9s %9s" clock corner "" registers mean "" ""]
  dict for {clock corners} $sums {
    dict for {corner sum} $corners {
      dict set means $clock $corner [expr {$sum / [dict get $counts $clock,$corner]}]
      puts $file [format "%-22s %-8s %-6s %9d %9.1f" $clock $corner "" [dict get $counts $clock,$corner] [dict get $means $clock $corner]]
    }
  }
  puts $file ""
  puts $file [format "%-22s %-8s %9s %9s %9s %12s" "port registers" corner registers earliest latest "off the mean"]
  foreach {name clock direction ports} $groups {
    set registers {}
    if {$direction in {from both}} {
      foreach path_end [find_timing_paths -from [get_ports -filter "direction == input" $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    if {$direction in {to both}} {
      foreach path_end [find_timing_paths -to [get_ports -filter "direction == output" $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end startpoint]
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set arrivals {}
    foreach register [dict keys $registers] {
      set pin [get_pins -quiet $register/CLK]
      if {$pin eq ""} continue
      dict for {corner time} [clock_arrivals $pin] {
        dict lappend arrivals $corner $time
      }
    }
    dict for {corner times} $arrivals {
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set mean [dict get $means $clock $corner]
      puts $file [format "%-22s %-8s %9d %9.1f %9.1f %12.1f" $name $corner [llength $times] $earliest $latest \
        [expr {max($latest - $mean, $mean - $earliest)}]]
    }
  }
  close $file
}
