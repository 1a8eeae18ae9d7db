source [file join [file dirname [info script]] .. open.tcl]

# ROUND 2: SIZING, PIN SWAPS AND BUFFER REMOVAL
# After round 1 every cell on the failing paths is SLVT, and what fails is
# the depth of the walkers' next-address logic into the macro address pins.
# The resizer's own moves need global routes for each net they touch, and the
# frozen base's guides do not cover every pin (RSZ-0074), so this round tries
# its moves itself on the extracted parasitics. On the worst path of each
# failing endpoint it tries every other drive of the same cell, every swap of
# the critical input with a logically equivalent pin, and the removal of each
# buffer, and keeps the move that gains the most at that endpoint without
# losing total negative slack. A net whose pins change loses its extracted
# parasitics, so its extracted wire capacitance is kept as a lumped load.

set output $::env(ECO_OUTPUT)
set round [file tail $output]
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]

# STARTING POINT
proc net_pins {net} {
  return [lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [$net getITerms] {
    dict set clock_cells [[$pin getInst] getName] 1
  }
}

# CELLS UNDER CLOCK WIRES
# A moved or resized cell has its M1 and M2 nets routed again, and a clock
# wire over it would have to move too. Cells within 2 um across and a row
# above or below a clock wire on M1 or M2 are therefore left alone, since
# legalizing a larger cell can shift it that far.
set bins {}
set boxes [open $::env(ECO_CLOCK_BOXES)]
while {[gets $boxes line] >= 0} {
  lassign $line x1 y1 x2 y2
  for {set column [expr {$x1 / 10000}]} {$column <= $x2 / 10000} {incr column} {
    for {set row [expr {$y1 / 10000}]} {$row <= $y2 / 10000} {incr row} {
      dict lappend bins $column,$row [list $x1 $y1 $x2 $y2]
    }
  }
}
close $boxes
set near_clock 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - 2000}]
  set y1 [expr {[$box yMin] - 270}]
  set x2 [expr {[$box xMax] + 2000}]
  set y2 [expr {[$box yMax] + 270}]
  set hit 0
  for {set column [expr {$x1 / 10000}]} {$column <= $x2 / 10000 && !$hit} {incr column} {
    for {set row [expr {$y1 / 10000}]} {$row <= $y2 / 10000 && !$hit} {incr row} {
      if {![dict exists $bins $column,$row]} continue
      foreach wire [dict get $bins $column,$row] {
        lassign $wire wx1 wy1 wx2 wy2
        if {$wx1 < $x2 && $x1 < $wx2 && $wy1 < $y2 && $y1 < $wy2} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict set clock_cells [$inst getName] 1
    incr near_clock
  }
}
utl::info FLW 123 "$near_clock cells near clock wires on M1 or M2 are left alone"

# CELL FAMILIES
# Drives of one function and flavour, without the barred x1p and xp sizes.
set family_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(.+)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> function drive flavour]
        && ![regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP|DHL|DLL)} $function]} {
      dict lappend family_masters $function/$flavour [$master getName]
    }
  }
}
proc other_drives {master} {
  if {![regexp {^(.+)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive flavour]
      || ![dict exists $::family_masters $function/$flavour]} {
    return {}
  }
  return [lsearch -all -inline -not -exact [dict get $::family_masters $function/$flavour] $master]
}

# Inputs that can trade nets: every input of a symmetric gate, and the inputs
# of one product or sum term (A1, A2, ...) of an AND-OR cell.
proc equivalent_pins {inst pin_name} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+)[0-9]*x} $master -> family]} {
    return {}
  }
  set inputs [lmap term [[$inst getMaster] getMTerms] {
    expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}
  }]
  if {$family in {AND OR NAND NOR XOR XNOR MAJ}} {
    return [lsearch -all -inline -not -exact $inputs $pin_name]
  }
  if {$family in {AO AOI OA OAI} && [regexp {^([A-Z])[0-9]$} $pin_name -> letter]} {
    return [lsearch -all -inline -not -exact [lsearch -all -inline -regexp $inputs "^${letter}\[0-9\]\$"] $pin_name]
  }
  return {}
}

# LUMPED WIRES
proc wire_capacitance {net} {
  utl::redirectStringBegin
  report_net -corner SS [$net getName]
  set text [utl::redirectStringEnd]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
    utl::error FLW 120 "no wire capacitance reported for [$net getName]"
  }
  return $capacitance
}
proc lump {net capacitance} {
  set_load $capacitance [sta::find_net [$net getName]]
}

# MOVES
# Each move is applied, timed and undone unless it is kept. An undo record
# holds what puts the netlist back.
proc resize {inst master} {
  set old [[$inst getMaster] getName]
  $inst swapMaster [$::db findMaster $master]
  return [list resize $inst $old]
}
proc swap_pins {inst first second} {
  set pin_a [$inst findITerm $first]
  set pin_b [$inst findITerm $second]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  set load_a [wire_capacitance $net_a]
  set load_b [wire_capacitance $net_b]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  lump $net_a $load_a
  lump $net_b $load_b
  return [list swap $inst $first $second]
}
proc detach {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set input_load [wire_capacitance $input]
  set output_load [wire_capacitance $output]
  set loads [lmap pin [$output getITerms] {expr {[$pin getInst] eq $inst ? [continue] : $pin}}]
  foreach pin $loads {
    $pin disconnect
    $pin connect $input
  }
  lump $input [expr {$input_load + $output_load}]
  return [list detach $loads $input $output $input_load $output_load]
}
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set record [list unbuffer [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$output getName] [$input getName] \
                [lmap pin [$output getITerms] {expr {[$pin getInst] eq $inst ? [continue] : [list [[$pin getInst] getName] [[$pin getMTerm] getName]]}}] \
                [wire_capacitance $input] [wire_capacitance $output]]
  detach $inst
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}
proc undo {record} {
  switch [lindex $record 0] {
    detach {
      lassign $record - loads input output input_load output_load
      foreach pin $loads {
        $pin disconnect
        $pin connect $output
      }
      lump $input $input_load
      lump $output $output_load
    }
    resize {
      lassign $record - inst old
      $inst swapMaster [$::db findMaster $old]
    }
    swap {
      lassign $record - inst first second
      swap_pins $inst $first $second
    }
    unbuffer {
      lassign $record - name master location orient output_name input_name loads input_load output_load
      set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set input [$::block findNet $input_name]
      set output [odb::dbNet_create $::block $output_name]
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      foreach load $loads {
        set pin [[$::block findInst [lindex $load 0]] findITerm [lindex $load 1]]
        $pin disconnect
        $pin connect $output
      }
      lump $input $input_load
      lump $output $output_load
    }
  }
}
proc candidates {inst input_name} {
  set moves {}
  foreach master [other_drives [[$inst getMaster] getName]] {
    lappend moves [list resize $master]
  }
  foreach other [equivalent_pins $inst $input_name] {
    lappend moves [list swap $input_name $other]
  }
  if {[string match BUFx* [[$inst getMaster] getName]] && [[[$inst findITerm Y] getNet] getBTerms] eq ""
      && [[[$inst findITerm A] getNet] getSigType] eq "SIGNAL"} {
    lappend moves [list unbuffer]
  }
  return $moves
}
# A trial leaves a buffer in place with no load, and only a kept removal
# deletes it, so that an undone trial keeps every object and wire.
proc apply_move {inst move {trial 0}} {
  switch [lindex $move 0] {
    resize { return [resize $inst [lindex $move 1]] }
    swap { return [swap_pins $inst [lindex $move 1] [lindex $move 2]] }
    unbuffer { return [expr {$trial ? [detach $inst] : [unbuffer $inst]}] }
  }
}
# The search's worst and total slack came out wrong after the trial moves,
# so the setup figures are read from the paths instead.
proc figures {} {
  set worst [lmap path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 1] {get_property $path_end slack}]
  set failing [lmap path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
                                -slack_max 0] {get_property $path_end slack}]
  return [format "setup SS %.1f ps (TNS %.1f ps), hold FF %.1f ps, hold SS %.1f ps" \
    [tcl::mathfunc::min {*}$worst] [tcl::mathop::+ 0 {*}$failing] \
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

set report [list "$round at $::env(CLOCK_PERIOD) ps: sizing, pin swaps and buffer removal, extracted parasitics of [file tail $::env(ECO_SPEF)]" \
              "before: [figures]"]
lappend report {*}[failing_paths 20]
remove_fillers

# REPAIR
set margin $::env(ECO_SETUP_MARGIN)
set stuck {}
set kept {}
set moves {}
for {set step 1} {$step <= $::env(ECO_MOVES)} {incr step} {
  set path_end ""
  foreach candidate [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} break
  # The path's points are gone once anything is timed again, so its stages are read first.
  set stages {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} continue
    lappend stages [list [$inst getName] [get_property $pin lib_pin_name]]
  }
  set endpoint [get_property $path_end endpoint]
  set endpoint_name [get_full_name $endpoint]
  set start [get_property $endpoint slack_max]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set best ""
  set best_gain 0.3
  foreach stage $stages {
    lassign $stage name input_name
    set inst [$block findInst $name]
    foreach move [candidates $inst $input_name] {
      set record [apply_move $inst $move 1]
      set gain [expr {[get_property $endpoint slack_max] - $start}]
      set loss [expr {$total - [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]}]
      undo $record
      if {$gain > $best_gain && $loss < 0.5} {
        set best [list $name $move]
        set best_gain $gain
      }
      set inst [$block findInst $name]
    }
  }
  if {$best eq ""} {
    dict set stuck $endpoint_name 1
    lappend kept [format "step %d: no move gains at %s (%.1f ps)" $step $endpoint_name $start]
    continue
  }
  lassign $best name move
  lappend moves [list $name $move [apply_move [$block findInst $name] $move]]
  lappend kept [format "step %d: %s %s at %s, %.1f -> %.1f ps" $step $name $move $endpoint_name $start \
    [get_property $endpoint slack_max]]
}
lappend report {*}$kept "after repair: [figures]"

# REPLAY
# The global router drops the wires of every net whose pins it sees change,
# trial moves included. The kept moves are therefore undone and made again
# inside the incremental global route, so that only their nets lose wires.
foreach move [lreverse $moves] {
  undo [lindex $move 2]
}
global_route -start_incremental
foreach move $moves {
  lassign $move name step
  apply_move [$block findInst $name] $step
}
lappend report "after replay: [figures]"
set undone_hold [find_timing_paths -path_delay min -scenes {SS FF} -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
if {[llength $undone_hold]} {
  utl::error FLW 121 "$round leaves [llength $undone_hold] hold misses at SS or FF"
}

# PLACEMENT
# Cells already placed are locked while the resized ones are legalized. A Vt
# swap keeps the footprint and the pin shapes, so such a cell stays locked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[regsub {_(L|R|SL)$} [lindex [dict get $before $name] 0] {}] ne [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# NEW WIRES
# Only the nets whose pins changed or moved lose their wires, and any other
# net that the global router left without wires is routed again too. A clock
# net among them stops the round.
global_route -end_incremental
set rewired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
                   || ([$net getWire] eq "NULL" && [dict exists $wired $name])}]
  foreach pin [$net getITerms] {
    if {[dict exists $changed [[$pin getInst] getName]]} {
      set moved 1
    }
  }
  if {!$moved} continue
  if {[$net getSigType] eq "CLOCK"} {
    utl::error FLW 122 "$round changed the pins of clock net $name"
  }
  dict set rewired $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set removed 0
dict for {name state} $before {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [lindex $state 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
lappend report "[dict size $changed] cells resized, $removed buffers removed, [dict size $rewired] nets routed again"

# FILL AND GUIDES
# The rewired nets are routed in a session of their own, with every other
# net held as fixed shapes (flow/eco/route.tcl).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
set file [open $reports/${round}_repair.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
write_db ${output}_placed.odb
write_def ${output}_placed.def
write_guides ${output}_placed.guide
set file [open ${output}_placed.nets w]
puts $file [join [lsort [dict keys $rewired]] \n]
close $file
set file [open ${output}_placed.cells w]
foreach name [lsort [dict keys $changed]] {
  set box [[$block findInst $name] getBBox]
  puts $file "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
