source [file join [file dirname [info script]] open.tcl]

read_db $::env(VT_INPUT)
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

# FASTER FLAVOURS
# The last setup misses after routing are mended by Vt swaps alone. ASAP7's
# flavours share footprint and pin shapes, so a swap keeps every wire, and
# the extracted parasitics stay valid. Cells on clock nets are left alone.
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
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK" && ![string match CLK [[$pin getMTerm] getName]]} {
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

set file [open $reports/5_3_vt_swaps.txt w]
puts $file [format "before: setup SS %.1f ps, hold FF %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
set swapped {}
set held {}
for {set pass 1} {$pass <= $::env(VT_PASSES)} {incr pass} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::env(VT_SETUP_MARGIN)] {
    foreach inst [path_cells $path_end] {
      set master [faster [[$inst getMaster] getName]]
      if {$master eq "" || [dict exists $held [$inst getName]] || [on_clock_net $inst]} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster $master]
      incr count
    }
  }

  # A swap that takes a hold check below its margin at FF is undone.
  set undone 0
  foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::env(VT_HOLD_MARGIN)] {
    foreach inst [path_cells $path_end] {
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        dict set held [$inst getName] 1
        incr undone
      }
    }
  }
  puts $file [format "pass %d: %d swapped, %d undone for hold, setup SS %.1f ps, hold FF %.1f ps" $pass $count $undone \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  if {!$count} break
}
puts $file "cells swapped to SLVT: [dict size $swapped]"
dict for {name master} $swapped {
  puts $file "  $name $master -> [[[$block findInst $name] getMaster] getName]"
}
close $file

write_db $build/5_3_vt.odb
