source [file join [file dirname [info script]] open.tcl]

set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
proc result {name passed detail} {
  lappend ::results [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
}
proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# UTILIZATION
# The starting figure counts the synthesized cells, so it is read from the
# floorplan checkpoint in a database of its own.
set start [odb::dbDatabase_create]
odb::read_db $start $build/2_1_floorplan.odb
set start_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  }
}
set start_util [expr {100 * $start_area / $core_area}]
result "start utilization" [expr {abs($start_util - $::env(CORE_UTILIZATION)) < 0.5}] [format "%.1f%% of the core" $start_util]
set ratio [expr {double([$core dx]) / [$core dy]}]
result "outline" [expr {abs($ratio - $::env(CORE_ASPECT)) < 0.05}] [format "core %.2f x %.2f um, width to height %.2f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $ratio]

# MACROS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_ram_([sgwo][0-9r])\..*u_macro$} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
result "macro count" [expr {[dict size $banks] == 19}] "[dict size $banks] banks found"

set expected {
  s0 R180 s1 MX s2 R180 s3 MX s4 R180 s5 MX s6 R180 sr MX
  g0 MY g1 R0 g2 MY g3 R0 g4 MY g5 R0 gr MY
  w0 R0 w1 R180 o0 R180 o1 R0
}
set wrong {}
dict for {bank orientation} $expected {
  if {![dict exists $banks $bank] || [[dict get $banks $bank] getOrient] ne $orientation} {
    lappend wrong $bank
  }
}
result "macro orientation" [expr {![llength $wrong]}] [expr {[llength $wrong] ? "wrong: $wrong" : "pins face their channels"}]

# One M4 pitch is allowed between a macro and its core edge.
set loose {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set gap [expr {[string match {[sw]0} $bank] || [string match {[s]?} $bank] || $bank eq "o0"
    ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {$gap > 0.048 * $dbu + 1} {
    lappend loose $bank
  }
}
result "macro edges" [expr {![llength $loose]}] [expr {[llength $loose] ? "off the edge: $loose" : "flush with the north and south core edges"}]

set overlapping {}
foreach first {w0 w1 o0 o1} {
  foreach second {w0 w1 o0 o1} {
    if {$first >= $second} continue
    set a [[dict get $banks $first] getBBox]
    set b [[dict get $banks $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      lappend overlapping $first/$second
    }
  }
}
result "84 um macros in x" [expr {![llength $overlapping]}] [expr {[llength $overlapping] ? "overlap: $overlapping" : "no two share an x range"}]

# KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  dict for {bank macro} $banks {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
result "macro halos" [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result "channel blockages" [expr {$soft >= 8}] "$soft soft blockages in the trie pin channels"

# PINS
proc port_side {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    req_* { set side west }
    rsp_* { set side east }
    scan_* { set side south }
    default { set side north }
  }
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set layer_expected [expr {$side in {west east} ? $::env(PIN_LAYER_H) : $::env(PIN_LAYER_V)}]
  if {[port_side $term] ne $side || $layer ne $layer_expected} {
    lappend misplaced $name
  }
}
result "pin sides" [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "request west, response east, control north, scan south"}]
set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
result "clock pin" [expr {$offset < 0.15}] [format "%.0f%% of the width from the centre" [expr {100 * $offset}]]

# SCAN
# Every flop is a scan flop with SE on scan_en, behind buffers at most, except
# the synchronizer stages and the spare flops, whose inputs are tied low.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan 0
set spare_flops 0
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match DFF* $master]} {
    if {![string match $::env(SYNC_PATTERN) [$inst getName]]} {
      lappend plain [$inst getName]
    }
  } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enables $net]} {
      dict set enables $net [source_port $net]
    }
    if {[dict get $enables $net] ne $::env(SCAN_ENABLE)} {
      lappend plain [$inst getName]
    }
  }
}
result "scan flops" [expr {![llength $plain]}] [expr {[llength $plain] ? "not scan or not enabled: [lrange $plain 0 4]" : "$scan scan flops and clock gates on $::env(SCAN_ENABLE), $spare_flops spare flops off the chains"}]
lappend results "note scan chains           stitched after placement, not checked at $stage"

# ROUTING LAYERS
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getLength] > 0} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
        break
      }
    }
  }
}
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set mesh [[$shape getTechLayer] getName] 1
      }
    }
  }
}
result "routing layers" [expr {$layers_ok && ![llength $high] && [dict exists $mesh M8] && [dict exists $mesh M9]}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high] signal nets above M7, grid on [lsort [dict keys $mesh]]"

# REPORT
set file [open $reports/${stage}_check.txt w]
puts $file [join $results \n]
close $file
puts [join $results \n]
write_def $build/$stage.def
if {[llength [lsearch -all $results FAIL*]]} {
  utl::error FLW 40 "$stage misses floorplan or scan targets"
}
