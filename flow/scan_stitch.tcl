source [file join [file dirname [info script]] open.tcl]

read_db $build/3_place.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The spare flops join no chain, since their inputs are tied in their groups.
set flops {clk {} ctl_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 50 "scan flop [$inst getName] is clocked from '$port', not clk or ctl_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list [$inst getName] $x $y]
}

# CHAIN ORDER
# A chain runs up one column of flops and down the next, so it ends where it
# started.
proc serpentine {members columns} {
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $members $first $last]]
  }
  return [lmap member $order {lindex $member 0}]
}

# The first and last flops of a chain are port registers, whose clock must
# arrive near the mean, so each chain starts and ends on an ungated flop.
proc ungated_ends {order} {
  set block [ord::get_db_block]
  set ungated [lmap name $order {
    expr {[[[[$block findInst $name] findITerm CLK] getNet] getName] eq "clk"}
  }]
  set positions [lsearch -all $ungated 1]
  if {[llength $positions] < 2} {
    return $order
  }
  set first [lindex $positions 0]
  set last [lindex $positions end]
  set head [lindex $order $first]
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  set order [lreplace $order $first $first]
  return [list $head {*}$order $tail]
}

set core_chains 15
set core [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lrange $core [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  lappend chains [ungated_ends [serpentine $members 2]]
}
lappend chains [serpentine [dict get $flops ctl_clk] 4]

# SCAN PORTS
# The core chains take their bits in the order of the pins from west to east,
# so that no two port wires cross.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bits {}
for {set bit 0} {$bit < $core_chains} {incr bit} {
  set x 0
  foreach port {scan_in scan_out} {
    set x [expr {$x + [[[$block findBTerm "$port\[$bit\]"] getBBox] xMin]}]
  }
  lappend bits [list $bit $x]
}
set bits [lmap item [lsort -integer -index 1 $bits] {lindex $item 0}]
lappend bits 15

# STITCHING
# SDFH has QN alone, so every chain inverts between neighbours. Each output
# keeps its buffer from synthesis, which takes the last QN in place of a tie.
# An AND gate with scan_en sits ahead of that buffer, so that scan_out is 0 in
# functional operation: the last flop of a chain may hold data that no reset
# clears, and an output must be known once the reset has ended.
set listing {}
set ties {}
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
foreach pin [$enable_net getITerms] {
  if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
    set enable_net [[[$pin getInst] findITerm Y] getNet]
    break
  }
}
foreach members $chains bit $bits {
  set input [$block findBTerm "scan_in\[$bit\]"]
  set output [$block findBTerm "scan_out\[$bit\]"]
  set net [$input getNet]
  foreach name $members {
    set scan_in [[$block findInst $name] findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  foreach pin [[$output getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer [$pin getInst]
      set buffer_input [$buffer findITerm A]
      dict set ties [[$buffer_input getNet] getName] 1
      $buffer_input disconnect
      set gate [odb::dbInst_create $block $and_master scan_out_${bit}_gate]
      set gated [odb::dbNet_create $block scan_out_${bit}_gated]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $enable_net
      [$gate findITerm Y] connect $gated
      $buffer_input connect $gated
      $gate setLocation {*}[$buffer getLocation]
      $gate setPlacementStatus PLACED
    }
  }
  set clock [expr {$bit == 15 ? "ctl_clk" : "core_clk"}]
  dict set listing $bit "chain $bit, scan_in\[$bit\] to scan_out\[$bit\], $clock, [llength $members] flops\n[string map {\\ {}} [join $members \n]]\n"
}
set file [open $reports/scan_chains.txt w]
foreach bit [lsort -integer [dict keys $listing]] {
  puts $file [dict get $listing $bit]
}
close $file
utl::info FLW 51 "[llength $chains] chains stitched: [lmap members $chains {llength $members}] flops"

# UNUSED TIES
foreach name [dict keys $ties] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# PORT BUFFERS
foreach bit $bits {
  set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.5}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net "scan_in\[$bit\]" -location [list $x $y] \
    -buffer_name scan_in_${bit}_buffer -net_name scan_in_${bit}_buffered
}

# REPAIR
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TAPCELL* FILLER* DECAP*}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $build/4_1_scan.odb
