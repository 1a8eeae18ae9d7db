source [file join [file dirname [info script]] open.tcl]

read_db $build/4_1_scan.odb
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TAPCELL* FILLER* DECAP*}]

# The platform prices clock wires at 51 ohm/um, against 19 on M5 where the
# tree runs, and the stock figure makes the tree builder add levels.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops, so their clock pins come off here and go back on after the tree.
# Each macro is noted with the clock gate of the flops that take its read data.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set votes {}
  foreach path_end [find_timing_paths -from [get_pins [$inst getName]/clk] -path_delay max \
                      -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set capture [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
    set clock_pin [$capture findITerm CLK]
    set gate ""
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      foreach pin [[$clock_pin getNet] getITerms] {
        if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
          set gate [[$pin getInst] getName]
        }
      }
    }
    dict incr votes $gate
  }
  set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  lappend macros $inst $gate
  [$inst findITerm clk] disconnect
}

# CLOCK TREES
# Dummy loads are left out, because their outputs drive nothing and the
# branch balance below evens out the leaves instead.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# CLOCK ROOT
# The root buffer beside the pin goes in after the tree, because the tree
# builder skips a net that already has a buffer. Without it the port's driver
# took 100 ps at SS over the wire to the tree's roots.
set clock_box [[$block findBTerm clk] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net clk -buffer_name clk_root_buffer -net_name clk_root \
  -location [list [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] \
                  [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]]

# MACRO CLOCK BUFFERS
# A macro gets its own buffer on its gate's clock input, so that the read
# path shares most of its clock branch with the capturing flops. A macro
# without a gate hangs beside a leaf that reaches clk through buffers alone.
proc free_running {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [expr {[$term getName] eq "clk"}]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      if {[free_running [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
      }
      break
    }
  }
}
foreach {macro gate} $macros {
  set pin [$macro findITerm clk]
  set rect [$pin getBBox]
  set pin_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  set pin_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  if {$gate ne ""} {
    set parent [[[$block findInst $gate] findITerm CLK] getNet]
    set source "the clock input of $gate"
  } else {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    set source "the input of [$best getName]"
  }
  $pin connect $parent
  set outside [expr {$pin_x < ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2 ? -3.0 : 3.0}]
  set name [string map {. _} [$macro getName]]
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -net [$parent getName] \
    -load_pins [get_pins [$macro getName]/clk] \
    -location [list [expr {double($pin_x) / $dbu + $outside}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  utl::info FLW 60 "[$macro getName] hangs on $source"
}

# LONG CLOCK LEAVES
# The tree builder left leaf buffers driving flops spread over 45 um, and
# those clock pins saw 118 ps of slew at TT against 60 allowed. The flops of
# such a leaf are split into groups whose bounding box is at most
# CLOCK_MAX_WIRE in half-perimeter. The leaf buffer moves to the middle of its
# first group, when it stands more than half that away, and each further
# group gets a copy on the same input, so no flop gains a buffer level. Behind a clock gate, each group gets a buffer.
# The tree builder's dummy loads, whose outputs are open, stay on the leaf.
proc split_sinks {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}
proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set flops_only 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver $inst
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      set box [$pin getBBox]
      lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      set flops_only 0
    }
  }
  if {$driver ne "" && $flops_only && [llength $sinks] > 1} {
    lappend leaf_nets $net $driver $sinks
  }
}
set split_count 0
foreach {net driver sinks} $leaf_nets {
  set groups [split_sinks $sinks [expr {$::env(CLOCK_MAX_WIRE) * $dbu}]]
  set cloned [string match BUF* [[$driver getMaster] getName]]
  lassign [centre [lindex $groups 0]] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {[llength $groups] == 1 && !($cloned && $distance > $::env(CLOCK_MAX_WIRE) * $dbu / 2)} continue
  set name [string map {. _ \\ {} [ _ ] _} [$net getName]]
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    if {$cloned && $index == 0} {
      $driver setLocation $x $y
    } else {
      if {$cloned} {
        set master [$driver getMaster]
        set input [[$driver findITerm A] getNet]
      } else {
        set master $leaf_master
        set input $net
      }
      set buffer [odb::dbInst_create $block $master ${name}_group_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_group_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $output
      }
    }
    incr index
  }
  incr split_count
  utl::info FLW 62 [format "%s: %d flops in %d groups, leaf moved %.0f um" [$net getName] [llength $sinks] [llength $groups] \
    [expr {$cloned ? double($distance) / $dbu : 0}]]
}
utl::info FLW 63 "$split_count clock leaves split or moved"

# BRANCH BALANCE
# The tree builder left gated branches up to 70 ps off the free-running flops
# at SS. A late gate or macro buffer moves one level up the tree and an early
# one gets a delay buffer, round by round. Delay buffers go in before the moves,
# since insert_buffer fails on parasitics left stale by a moved pin.
proc clock_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend sinks [sta::find_pin "[string map {\\ {}} [$inst getName]]/CLK"]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
detailed_placement
estimate_parasitics -placement
set root [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
set free [clock_sinks [[[$root getInst] findITerm Y] getNet]]
set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set branches $inst [list CLK [clock_sinks [[$inst findITerm GCLK] getNet]]]
  }
}
foreach {macro gate} $macros {
  foreach pin [[[$macro findITerm clk] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      dict set branches [$pin getInst] [list A [list [sta::find_pin "[$macro getName]/clk"]]]
    }
  }
}

# A buffer that a moved branch leaves without loads is removed, and so is
# its driver in turn when that was its only load. The spare buffers drive
# nothing by design and stay.
proc remove_loadless {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      utl::info FLW 64 "[$inst getName] drives nothing and is removed"
      set output_name [expr {$output ne "NULL" ? [string map {\\ {}} [$output getName]] : ""}]
      delete_instance [get_cells [string map {\\ {}} [$inst getName]]]
      if {$output_name ne ""} {
        delete_net [get_nets $output_name]
      }
      incr removed
      break
    }
  }
}

# CLOCK-PIN SLEW
# A clock gate or macro clock input that sees more than CLOCK_PIN_SLEW ps at
# TT hangs on a long branch. It gets a repeater of its own beside the pin,
# and the repeater's input takes its place in the balance.
proc repeat_slow_pins {} {
  upvar branches branches
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scene [list [sta::find_scene TT]]
  set count 0
  dict for {driver branch} $branches {
    lassign $branch input sinks
    set pins [list [sta::find_pin "[string map {\\ {}} [$driver getName]]/$input"]]
    if {$input eq "A"} {
      set pins [concat $pins $sinks]
    }
    set slow 0
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      if {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3]) > $::env(CLOCK_PIN_SLEW)} {
        set slow 1
      }
    }
    if {!$slow || [string match *_repeater* [$driver getName]]} continue
    set clock_pin [$driver findITerm $input]
    set box [$clock_pin getBBox]
    set name [string map {. _ \\ {} [ _ ] _} [$driver getName]]
    insert_buffer -buffer_cell $::env(CTS_REPEATER) -net [[$clock_pin getNet] getName] \
      -load_pins [lindex $pins 0] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name ${name}_repeater -net_name ${name}_repeated
    # insert_buffer appends a number to the name, so the repeater is found as the pin's new driver.
    set repeater ""
    foreach pin [[$clock_pin getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set repeater [$pin getInst]
      }
    }
    dict unset branches $driver
    dict set branches $repeater [list A $sinks]
    utl::info FLW 65 "[$driver getName]/$input gets a repeater"
    incr count
  }
  if {$count} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $count
}

for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  set target [mean_arrival $free]
  set early {}
  set late {}
  dict for {driver branch} $branches {
    set offset [expr {[mean_arrival [lindex $branch 1]] - $target}]
    if {$offset > $::env(GATE_TOLERANCE)} {
      lappend late $driver
    } elseif {$offset < -$::env(GATE_TOLERANCE)} {
      lappend early $driver
    }
  }
  foreach driver $early {
    set input [lindex [dict get $branches $driver] 0]
    lassign [$driver getLocation] x y
    set name [string map {. _ \\ {} [ _ ] _} [$driver getName]]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [[[$driver findITerm $input] getNet] getName] \
      -load_pins [sta::find_pin "[string map {\\ {}} [$driver getName]]/$input"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_delay_$round -net_name ${name}_clock_$round
  }
  foreach driver $late {
    set clock_pin [$driver findITerm [lindex [dict get $branches $driver] 0]]
    set net [$clock_pin getNet]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set buffer [$pin getInst]
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm A] getNet]
        break
      }
    }
  }
  remove_loadless
  estimate_parasitics -placement
  set repeated [repeat_slow_pins]
  utl::info FLW 61 [format "round %d: free flops at %.1f ps, %d branches delayed, %d moved up, %d pins repeated" \
    $round $target [llength $early] [llength $late] $repeated]
  if {![llength $early] && ![llength $late] && !$repeated} break
}

# TIMING REPAIR
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_port_hold_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORT
estimate_parasitics -placement
report_clock_latency
report_tns
report_wns
report_design_area
write_db $build/4_cts.odb
