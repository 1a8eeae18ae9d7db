source [file join [file dirname [info script]] open.tcl]

read_db $build/2_2_pdn.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP CONTENTS
# The NAND and AND inputs are tied high and every other input low, so each
# tie cell drives about half of the group.
set flavour [lindex $::env(VT_LIST) 0]
set group_cells {
  inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
  nand3 NAND3x1 and4 AND4x1 nor3 NOR3x1 or4 OR4x1 aoi21 AOI21x1 oai21 OAI21x1
  xor2 XOR2x1 xnor2 XNOR2x1 ao22 AO22x1 flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}
set tied_high {nand2 nand3 and4}
set masters {}
dict for {kind cell} $group_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 160 "no master ${cell}_ASAP7_75t_$flavour for the spare $kind"
  }
  dict set masters $kind $master
}

# ROW SEGMENTS
# Soft blockages mark the trie pin channels, which stay free for wires and
# hold buffers. Every row inside one is left out.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_channel {x y} {
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $channel
    }
  }
  return ""
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_channel [$box xCenter] [$box yCenter]] ne ""} continue
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}
set segments [lsort -integer -index 2 [lsort -integer -index 0 $segments]]
proc on_row {x y} {
  foreach segment $::segments {
    lassign $segment x1 x2 y1 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# GRID
# A point on a free row gets a group. A point in a pin channel sends its
# group to the channel's mouth on the middle band, once for each channel.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set targets {}
set mouths {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set channel [in_channel $x $y]
    if {$channel ne ""} {
      if {$channel in $mouths} continue
      lappend mouths $channel
      lassign $channel x1 y1 x2 y2
      set mouth_y [expr {$y1 > [$core yCenter] ? $y1 - 2 * $dbu : $y2 + 2 * $dbu}]
      lappend targets [list [expr {($x1 + $x2) / 2}] $mouth_y mouth]
    } elseif {[on_row $x $y]} {
      lappend targets [list $x $y grid]
    }
  }
}

# REGIONS THE GRID MISSES
# Narrow strips between macros can fall between grid points. Row points are
# sampled every 2 um on every fourth row, and the one farthest from any group
# gets a group of its own until every sample is within SPARE_REACH.
set samples {}
foreach segment $segments {
  lassign $segment x1 x2 y1 y2
  if {(($y1 - [$core yMin]) / ($y2 - $y1)) % 4} continue
  for {set x $x1} {$x <= $x2} {incr x [expr {2 * $dbu}]} {
    lappend samples [list $x [expr {($y1 + $y2) / 2}]]
  }
  lappend samples [list $x2 [expr {($y1 + $y2) / 2}]]
}
set nearest [lmap sample $samples {expr {1e12}}]
proc cover {target} {
  lassign $target tx ty
  set index 0
  foreach sample $::samples distance $::nearest {
    lassign $sample sx sy
    set d [expr {hypot($sx - $tx, $sy - $ty)}]
    if {$d < $distance} {
      lset ::nearest $index $d
    }
    incr index
  }
}
foreach target $targets {
  cover $target
}
set reach [expr {$::env(SPARE_REACH) * $dbu}]
while 1 {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} break
  set sample [lindex $samples [lsearch -exact -real $nearest $worst]]
  lappend targets [list {*}$sample fill]
  cover [lindex $targets end]
}

# LEGAL PLACES
# A group takes two neighbouring rows. Its cells are packed left to right
# from the point, past taps and earlier groups, and the nearest rows that
# hold the whole group within 8 um of width are taken.
set rows_at {}
foreach segment $segments {
  dict lappend rows_at [lindex $segment 2] $segment
}
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set first [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
proc pack {segment start kinds} {
  lassign $segment x1 x2 y1 y2
  set site [expr {round(0.054 * $::dbu)}]
  set x [expr {$x1 + (max($start, $x1) - $x1 + $site - 1) / $site * $site}]
  set boxes [expr {[dict exists $::occupied $y1] ? [dict get $::occupied $y1] : {}}]
  set places {}
  foreach kind $kinds {
    set width [[dict get $::masters $kind] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $boxes {
        lassign $box bx1 bx2
        if {$bx1 < $x + $width && $bx2 > $x} {
          set x [expr {$x1 + ($bx2 - $x1 + $site - 1) / $site * $site}]
          set moved 1
        }
      }
    }
    if {$x + $width > $x2} {
      return ""
    }
    lappend places $kind $x
    incr x $width
  }
  return $places
}
proc group_right {places} {
  return [expr {[lindex $places end] + [[dict get $::masters [lindex $places end-1]] getWidth]}]
}
set kinds [dict keys $group_cells]
set half [expr {([llength $kinds] + 1) / 2}]
set lower_kinds [lrange $kinds 0 [expr {$half - 1}]]
set upper_kinds [lrange $kinds $half end]
set span [expr {4 * $dbu}]
set groups {}
foreach target $targets {
  lassign $target tx ty
  set best ""
  set best_distance 0
  dict for {row_y lowers} $rows_at {
    if {abs($row_y - $ty) > 3 * $dbu} continue
    foreach lower $lowers {
      lassign $lower lx1 lx2 ly1 ly2
      if {$tx < $lx1 - 10 * $dbu || $tx > $lx2 + 10 * $dbu || ![dict exists $rows_at $ly2]} continue
      foreach upper [dict get $rows_at $ly2] {
        lassign $upper ux1 ux2
        if {$ux2 <= $lx1 || $ux1 >= $lx2} continue
        for {set shift 0} {$shift <= 6 * $dbu} {incr shift [expr {$dbu / 2}]} {
          foreach start [list [expr {$tx - $span / 2 - $shift}] [expr {$tx - $span / 2 + $shift}]] {
            set low [pack $lower $start $lower_kinds]
            set high [pack $upper $start $upper_kinds]
            if {$low eq "" || $high eq ""} continue
            set left [expr {min([lindex $low 1], [lindex $high 1])}]
            set right [expr {max([group_right $low], [group_right $high])}]
            if {$right - $left > 8 * $dbu} continue
            set distance [expr {hypot(($left + $right) / 2 - $tx, $ly2 - $ty)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $lower $low $upper $high]
              set best_distance $distance
            }
          }
          if {$best ne ""} break
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 161 [format "no free rows for a spare group near %.1f %.1f um" [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
  }
  lappend groups [list $target {*}$best]
  foreach {segment places} [lrange [lindex $groups end] 1 end] {
    set y1 [lindex $segment 2]
    foreach {kind x} $places {
      dict lappend occupied $y1 [list $x [expr {$x + [[dict get $masters $kind] getWidth]}]]
    }
  }
}

# INSERTION
# Every spare is fixed, so that placement, the tree and every repair leave it
# where it is. The gates and ties are also don't-touch. The flop is not,
# because a don't-touch flop stops the tree builder (ODB-0370).
set plan [open $build/2_3_spares.csv w]
puts $plan "name,master,group,kind,x_um,y_um,orient,target_x_um,target_y_um,origin"
set index 0
foreach group $groups {
  lassign $group target lower low upper high
  set prefix [format spare_g%02d $index]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set placed {}
  foreach {segment places} [list $lower $low $upper $high] {
    lassign $segment x1 x2 y1 y2 orient
    foreach {kind x} $places {
      set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y1
      $inst setPlacementStatus FIRM
      dict set placed $kind $inst
    }
  }
  [[dict get $placed tielo] findITerm L] connect $low_net
  [[dict get $placed tiehi] findITerm H] connect $high_net
  dict for {kind inst} $placed {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      [$inst findITerm [$mterm getName]] connect [expr {$kind in $tied_high ? $high_net : $low_net}]
    }
    lassign [$inst getLocation] x y
    puts $plan [format "%s,%s,%s,%s,%.3f,%.3f,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $prefix $kind \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
      [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}] [lindex $target 2]]
  }
  incr index
}
close $plan
global_connect
check_supplies

# global_connect skips don't-touch cells, so don't-touch is set after it.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# REPORT
set origins {}
foreach group $groups {
  dict incr origins [lindex $group 0 2]
}
set cells [expr {[llength $groups] * [dict size $group_cells]}]
set file [open $reports/2_3_spares.txt w]
puts $file [format "%d spare groups of %d cells, %d cells, pitch %.0f um, reach %.0f um" [llength $groups] \
  [dict size $group_cells] $cells $::env(SPARE_PITCH) $::env(SPARE_REACH)]
puts $file "  grid [dict get $origins grid], channel mouths [dict get $origins mouth], misses filled [expr {[dict exists $origins fill] ? [dict get $origins fill] : 0}]"
puts $file [format "  farthest row sample %.1f um from a group" [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]]
close $file
utl::info FLW 162 "[llength $groups] spare groups, $cells cells"

write_db $build/2_3_spares.odb
