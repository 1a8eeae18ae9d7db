source [file join [file dirname [info script]] .. open.tcl]

# ROUND 1: VT SWAPS
# At 806 ps the frozen base fails setup at 677 endpoints at SS, worst -24.7 ps.
# Most of the failing paths run through chains of RVT XNOR and XOR cells: the
# ECC syndrome trees behind the macros' read data and behind the probe's raw
# words, and the key compares of the walkers. ASAP7's flavours share one
# footprint and one pin layout, so this round swaps the cells of every path
# within ECO_VT_MARGIN of failing to SLVT and changes no wire and no place.
# A swap that takes a hold check at SS or FF below ECO_VT_HOLD_MARGIN is
# undone and not tried again. SS counts too, because the tree's skew grows
# with its delay there, and an SLVT flop on a short scan path then misses. Cells with a clock net on a pin other than a register's
# clock pin (clock buffers, clock gates) are left alone.

set output $::env(ECO_OUTPUT)
set round [file tail $output]
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# The constraints come after it, since the port budgets' reference register
# is chosen from the timed tree.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

proc faster {master} {
  foreach flavour {_ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$flavour $master]} {
      return [string range $master 0 end-[string length $flavour]]_ASAP7_75t_SL
    }
  }
  return ""
}
proc on_clock_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK" && [[$pin getMTerm] getName] ne "CLK"} {
      return 1
    }
  }
  return 0
}
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}
proc figures {} {
  return [format "setup SS %.1f ps (TNS %.1f ps), hold FF %.1f ps, hold SS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow min]]]
}
proc failing_paths {limit} {
  set lines {}
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  lappend lines "  [llength $ends] endpoints failing setup at SS; the worst $limit:"
  foreach path_end [lrange $ends 0 [expr {$limit - 1}]] {
    lappend lines [format "  %7.1f ps  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return $lines
}

set report [list "$round at $::env(CLOCK_PERIOD) ps: Vt swaps to SLVT, extracted parasitics of [file tail $::env(ECO_SPEF)]" \
              "before: [figures]"]
lappend report {*}[failing_paths 20]
set swapped {}
set held {}
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
                      -endpoint_path_count $::env(ECO_VT_PATHS) -slack_max $::env(ECO_VT_MARGIN)] {
    foreach inst [path_cells $path_end] {
      set master [faster [[$inst getMaster] getName]]
      if {$master eq "" || [dict exists $held [$inst getName]] || [on_clock_net $inst]} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster $master]
      incr count
    }
  }
  set undone 0
  foreach path_end [find_timing_paths -path_delay min -scenes {SS FF} -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_VT_HOLD_MARGIN)] {
    foreach inst [path_cells $path_end] {
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        dict set held [$inst getName] 1
        incr undone
      }
    }
  }
  lappend report "pass $pass: $count swapped, $undone undone for hold, [figures]"
  if {!$count} break
}
lappend report "after: [figures]" {*}[failing_paths 20]
lappend report "cells swapped to SLVT: [dict size $swapped]; no cell added, removed or moved; no wire changed"
set file [open $reports/${round}_repair.txt w]
puts $file [join $report \n]
puts $file "\nswaps:"
dict for {name master} [lsort -stride 2 $swapped] {
  puts $file "  $name $master -> [[[$block findInst $name] getMaster] getName]"
}
close $file
puts [join $report \n]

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
