# Exit status 1 is a fault in the spares, 2 a census that could not run.
proc cannot_run {message} {
  set line "FAIL spares: cannot run, $message"
  if {[info exists ::env(CHECK_REPORT)]} {
    catch {
      set file [open $::env(CHECK_REPORT) w]
      puts $file $line
      close $file
    }
  }
  puts stderr $line
  exit 2
}

# An error inside the census is a census that could not run, not a fault.
if {![info exists ::census_running]} {
  set ::census_running 1
  if {[catch {source [info script]} message]} {
    cannot_run $message
  }
  exit 0
}
foreach name {CHECK_ODB CHECK_SPARES_PLAN CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set database $::env(CHECK_ODB)
set plan_file $::env(CHECK_SPARES_PLAN)
set used_names [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]

# GROUP CONTENTS
# The same kinds as flow/spares.tcl, typed in again so that the plan is
# held to them rather than trusted.
set kind_cells {
  inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
  nand3 NAND3x1 and4 AND4x1 nor3 NOR3x1 or4 OR4x1 aoi21 AOI21x1 oai21 OAI21x1
  xor2 XOR2x1 xnor2 XNOR2x1 ao22 AO22x1 flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}
set tied_high {nand2 nand3 and4}
set tie_outputs {tielo {L low} tiehi {H high}}

# PLAN
if {![file exists $plan_file]} {
  cannot_run "no plan $plan_file"
}
set header "name,master,group,kind,x_um,y_um,orient,target_x_um,target_y_um,origin"
set file [open $plan_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $lines 0] ne $header} {
  cannot_run "$plan_file line 1 is not the plan header"
}
set plan {}
set groups {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line ,]
  lassign $fields name master group kind x y orient
  if {[llength $fields] != 10 || ![regexp {^(spare_g\d+)_(\w+)$} $name -> prefix suffix] || $prefix ne $group
      || $suffix ne $kind || ![dict exists $kind_cells $kind] || ![string is double -strict $x]
      || ![string is double -strict $y] || $orient ni {R0 R90 R180 R270 MY MX MXR90 MYR90} || $master eq ""} {
    cannot_run "$plan_file line $number cannot be read: $line"
  }
  if {[dict exists $plan $name]} {
    cannot_run "$plan_file line $number names $name again"
  }
  dict set plan $name [list $master $group $kind $x $y $orient]
  dict lappend groups $group $kind
}
if {![dict size $plan]} {
  cannot_run "$plan_file holds no spares"
}
foreach name $used_names {
  if {![dict exists $plan $name]} {
    cannot_run "the used spare $name is not in $plan_file"
  }
}

# DATABASE
if {![file exists $database]} {
  cannot_run "no database $database"
}
if {[catch {read_db $database} message]} {
  cannot_run "$database cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {message} {
  lappend ::faults $message
}

# GROUPS
dict for {group kinds} $groups {
  set missing {}
  dict for {kind cell} $kind_cells {
    if {$kind ni $kinds} {
      lappend missing $kind
    } elseif {[$block findInst ${group}_$kind] eq "NULL"} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    fault "$group is incomplete, without [join $missing {, }]"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
    fault "[$inst getName] ([[$inst getMaster] getName]) is not in the plan"
  }
}

# PLACE, MASTER AND STATUS
# A DEF has no FIRM, and writes it as FIXED. The ECO rounds' databases are
# read back from DEF, so FIXED passes too.
set spares {}
set area 0.0
dict for {name entry} $plan {
  lassign $entry master group kind x y orient
  if {![regexp "^[dict get $kind_cells $kind]_ASAP7_75t_(L|R|SL)\$" $master]} {
    fault "$name is a $kind in the plan but its master there is $master"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is missing"
    continue
  }
  dict set spares $name $inst
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} {
    fault "$name is a $actual, the plan has $master"
  }
  lassign [$inst getLocation] ix iy
  if {$ix != round($x * $dbu) || $iy != round($y * $dbu)} {
    fault [format "%s is at %.3f %.3f um, the plan has %.3f %.3f" $name [expr {double($ix) / $dbu}] \
      [expr {double($iy) / $dbu}] $x $y]
  }
  if {[$inst getOrient] ne $orient} {
    fault "$name is oriented [$inst getOrient], the plan has $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fault "$name is [$inst getPlacementStatus], not FIRM"
  }
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# TIES AND OPEN OUTPUTS
# A used spare may be rewired and may lose don't-touch. Every other spare
# keeps each input on its own group's tie net and each output open.
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
dict for {name inst} $spares {
  if {$name in $used_names} continue
  lassign [dict get $plan $name] master group kind
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    fault "$name has lost don't-touch"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [net_name $iterm]
    if {[$mterm getIoType] eq "INPUT"} {
      set tie ${group}_[expr {$kind in $tied_high ? "high" : "low"}]
      if {$net ne $tie} {
        fault "$name/$pin is on [expr {$net eq "" ? "no net" : $net}], not $tie"
      }
    } elseif {[dict exists $tie_outputs $kind]} {
      lassign [dict get $tie_outputs $kind] tie_pin level
      if {$pin eq $tie_pin && $net ne "${group}_$level"} {
        fault "$name/$pin drives [expr {$net eq "" ? "no net" : $net}], not ${group}_$level"
      }
    } elseif {$net ne ""} {
      fault "$name/$pin drives $net"
    }
  }
}

# TIE NETS
# A tie net has one driver, its own tie cell, and reaches its own group only.
dict for {group kinds} $groups {
  foreach {kind level} {tielo low tiehi high} {
    set net [$block findNet ${group}_$level]
    if {$net eq "NULL"} {
      if {"${group}_$kind" ni $used_names} {
        fault "${group}_$level is missing"
      }
      continue
    }
    if {![$net isDoNotTouch]} {
      fault "${group}_$level has lost don't-touch"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $owner/[[$iterm getMTerm] getName]
      }
      if {![string match ${group}_* $owner]} {
        fault "${group}_$level reaches $owner/[[$iterm getMTerm] getName] outside its group"
      }
    }
    foreach term [$net getBTerms] {
      fault "${group}_$level reaches the port [$term getName]"
    }
    set own ${group}_$kind/[lindex [dict get $tie_outputs $kind] 0]
    if {$drivers ne [list $own]} {
      fault "${group}_$level is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not $own alone"
    }
  }
}

# CLOCK NETS
# Every spare is held off the clock nets, used or not, since the ECO keeps
# the clock tree as it is.
foreach port {clk ctl_clk} {
  if {[$block findBTerm $port] eq "NULL"} {
    cannot_run "$database has no port $port"
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net "sig type CLOCK"
  }
}
set queue {}
foreach port {clk ctl_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    lappend queue $net $port
  }
}
set reached {}
while {[llength $queue]} {
  set queue [lassign $queue net port]
  if {[dict exists $reached $net]} continue
  dict set reached $net 1
  dict set clock_nets $net "from $port"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend queue [$output getNet] $port
    }
  }
}
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      fault "$name/[[$iterm getMTerm] getName] is on the clock net [$net getName] ([dict get $clock_nets $net])"
    }
  }
}

# SCAN CHAINS
# A spare flop is on a chain when its SI or SE is driven by anything but a
# tie cell, or when its QN reaches a scan input or a scan output through
# buffers and inverters.
proc scan_reach {net seen} {
  set found {}
  if {$net eq "NULL" || [dict exists $seen $net]} {
    return $found
  }
  dict set seen $net 1
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [$term getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [$inst getName]/SI
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      lappend found {*}[scan_reach [[$inst findITerm Y] getNet] $seen]
    }
  }
  return $found
}
dict for {name inst} $spares {
  if {[lindex [dict get $plan $name] 2] ne "flop"} continue
  foreach pin {SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set sources [lmap term [$net getBTerms] {$term getName}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend sources [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $sources]} {
      fault "$name is on a scan chain, its $pin is driven from [join $sources {, }]"
    }
  }
  set loads [scan_reach [[$inst findITerm QN] getNet] {}]
  if {[llength $loads]} {
    fault "$name is on a scan chain, its QN reaches [join [lrange $loads 0 3] {, }]"
  }
}

# ROW POINTS
# Rows whose centre line lies in a soft blockage are pin channel rows. The
# pieces of a row outside every channel are free rows.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free_rows {}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yCenter]}]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign $channel cx1 cy1 cx2 cy2
    if {$y < $cy1 || $y > $cy2} continue
    set left {}
    foreach piece $pieces {
      lassign $piece x1 x2
      if {$x2 <= $cx1 || $x1 >= $cx2} {
        lappend left $piece
        continue
      }
      lappend channel_rows [list [expr {double(max($x1, $cx1)) / $dbu}] [expr {double(min($x2, $cx2)) / $dbu}] \
        [expr {double($y) / $dbu}]]
      if {$x1 < $cx1} {
        lappend left [list $x1 $cx1]
      }
      if {$x2 > $cx2} {
        lappend left [list $cx2 $x2]
      }
    }
    set pieces $left
  }
  foreach piece $pieces {
    lassign $piece x1 x2
    lappend free_rows [list [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {![llength $free_rows]} {
  cannot_run "$database has no standard-cell rows"
}

# DISTANCE TO THE NEAREST SPARE
# The distance to the nearest spare changes by at most the step along a row,
# so from a point at distance d no point closer than (worst - d) can beat the
# worst found so far, and the scan skips that far ahead. The figure is exact
# to 0.1 um on the row centre lines.
proc worst_distance {rows points} {
  set worst 0.0
  set where {}
  foreach row $rows {
    lassign $row x1 x2 y
    set near {}
    foreach point $points {
      lassign $point px py
      lappend near $px [expr {($py - $y) * ($py - $y)}]
    }
    set x $x1
    while 1 {
      set best 1e30
      foreach {px dy2} $near {
        set d2 [expr {($x - $px) * ($x - $px) + $dy2}]
        if {$d2 < $best} {
          set best $d2
        }
      }
      set distance [expr {sqrt($best)}]
      if {$distance > $worst} {
        set worst $distance
        set where [list $x $y]
      }
      if {$x >= $x2} break
      set x [expr {min($x2, $x + max(0.1, $worst - $distance))}]
    }
  }
  return [list $worst {*}$where]
}
set distances {}
dict for {kind cell} $kind_cells {
  set points {}
  set masters {}
  dict for {name inst} $spares {
    if {[lindex [dict get $plan $name] 2] ne $kind || $name in $used_names} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict incr masters [[$inst getMaster] getName]
  }
  if {![llength $points]} {
    dict set distances $kind [list 0 {} {} {}]
    continue
  }
  set free [worst_distance $free_rows $points]
  set channel [expr {[llength $channel_rows] ? [worst_distance $channel_rows $points] : {0.0 {} {}}}]
  dict set distances $kind [list [llength $points] [dict keys $masters] $free $channel]
}

# REPORT
set used_count 0
foreach name $used_names {
  if {[dict exists $spares $name]} {
    incr used_count
  }
}
set row_length 0.0
foreach row $free_rows {
  set row_length [expr {$row_length + [lindex $row 1] - [lindex $row 0]}]
}
set channel_length 0.0
foreach row $channel_rows {
  set channel_length [expr {$channel_length + [lindex $row 1] - [lindex $row 0]}]
}
set report [list "$database against $plan_file" \
  [format "%d groups of %d kinds, %d spares in the plan, %d found, %d used, %d tied, spare cell area %.1f um2" \
    [dict size $groups] [dict size $kind_cells] [dict size $plan] [dict size $spares] $used_count \
    [expr {[dict size $spares] - $used_count}] $area] \
  [format "rows %.0f um outside the pin channels, %.0f um in %d channels, measured on row centre lines" \
    $row_length $channel_length [llength $channels]] \
  "worst distance from a row point to the nearest tied spare of each kind, um:" \
  [format "  %-6s %-20s %5s %8s %-17s %9s %-17s" kind master tied free at "channels" at]]
dict for {kind entry} $distances {
  lassign $entry count masters free channel
  if {!$count} {
    lappend report [format "  %-6s %-20s %5d %8s" $kind - 0 "none"]
    continue
  }
  lassign $free free_worst free_x free_y
  lassign $channel channel_worst channel_x channel_y
  if {$channel_worst > $free_worst} {
    set all [format "%9.1f %-17s" $channel_worst [format "(%.1f, %.1f)" $channel_x $channel_y]]
  } else {
    set all [format "%9.1f %-17s" $free_worst "same"]
  }
  lappend report [format "  %-6s %-20s %5d %8.1f %-17s %s" $kind [join $masters /] $count $free_worst \
    [format "(%.1f, %.1f)" $free_x $free_y] $all]
}
if {[llength $used_names]} {
  lappend report "used: [join [lsort $used_names] {, }]"
}
if {[llength $faults]} {
  lappend report "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]:"
  foreach message [lrange $faults 0 99] {
    lappend report "  $message"
  }
  if {[llength $faults] > 100} {
    lappend report "  and [expr {[llength $faults] - 100}] more"
  }
  lappend report FAIL
} else {
  lappend report PASS
}
set file [open $::env(CHECK_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {[llength $faults]} {
  exit 1
}
