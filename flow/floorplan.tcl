source [file join [file dirname [info script]] open.tcl]

read_verilog $build/1_synth.v
link_design farad_mle
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CORE SIZE
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# North macros sit flush with the core top and keep their M4 pins on track only
# when the row count is 4 modulo 8, so the height is rounded to such a count.
set row_height 0.27
set site_width 0.054
set rows [expr {int(round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height))}]
set rows [expr {$rows - ($rows % 8) + 4}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO ROWS
# Each macro has its pins on its left edge. A macro whose pins face east is
# flipped about the y axis, and a north macro is mirrored about the x axis so
# that its address pins face the middle band.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_ram_([sgwo][0-9r])\..*u_macro$} [$inst getName] -> bank]} {
    utl::error FLW 10 "macro [$inst getName] belongs to no bank"
  }
  dict set banks $bank $inst
}
set expected {
  s0 fakeram7_256x32 s1 fakeram_256x64 s2 fakeram_256x64 s3 fakeram_256x64 s4 fakeram_256x64
  s5 fakeram_256x64 s6 fakeram_256x64 sr fakeram_256x64 g0 fakeram7_256x32 g1 fakeram_256x64
  g2 fakeram_256x64 g3 fakeram_256x64 g4 fakeram_256x64 g5 fakeram_256x64 gr fakeram_256x64
  w0 fakeram7_256x256 w1 fakeram7_256x256 o0 fakeram_256x128 o1 fakeram_256x128
}
dict for {bank master} $expected {
  if {![dict exists $banks $bank] || [[[dict get $banks $bank] getMaster] getName] ne $master} {
    utl::error FLW 11 "bank $bank is not one $master"
  }
}

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
proc snap {x} {
  return [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
}
proc width_of {bank} {
  return [um [[[dict get $::banks $bank] getMaster] getWidth]]
}
proc height_of {bank} {
  return [um [[[dict get $::banks $bank] getMaster] getHeight]]
}

# Pins face east for the first macro of a pair and west for the second. A pin
# channel opens wherever one of the two neighbours has its pins on that side.
set placements {}
foreach {row side} {{s0 s1 s2 s3 s4 s5 s6 sr} north {g0 g1 g2 g3 g4 g5 gr} south} {
  set x $core_left
  set previous west
  set index 0
  foreach bank $row {
    set pins [expr {$index % 2 ? "west" : "east"}]
    if {$previous eq "east" || $pins eq "west"} {
      set x [expr {$x + $::env(PAIR_CHANNEL)}]
    }
    set x [snap $x]
    dict set placements $bank [list $x $side $pins]
    set x [expr {$x + [width_of $bank]}]
    set previous $pins
    incr index
  }
  set row_end($side) $x
}

# The way macros face each other across the correction channel, with W1 under
# the east end of the source row. The overflow pair follows.
set x [snap [expr {$row_end(south) + $::env(PAIR_CHANNEL)}]]
dict set placements w1 [list $x south east]
set x [snap [expr {max($x + [width_of w1] + $::env(WAY_CHANNEL), $row_end(north))}]]
dict set placements w0 [list $x north west]
set x [snap [expr {$x + [width_of w0]}]]
dict set placements o0 [list $x north east]
set x [snap [expr {$x + [width_of o0] + $::env(PAIR_CHANNEL)}]]
dict set placements o1 [list $x south west]

# A macro sits flush with its core edge, or one M4 pitch short of it where its
# pins would otherwise fall between tracks.
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_H)]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
proc on_track {bank y orientation side} {
  set master [[dict get $::banks $bank] getMaster]
  set box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orientation in {MX R180}} {
    set center [expr {[$master getHeight] - $center}]
  }
  set y [expr {round($y * $::dbu)}]
  set offset [expr {($y + $center - $::track_origin) % $::track_step}]
  if {$side eq "north"} {
    return [um [expr {$y - $offset}]]
  }
  return [um [expr {$offset ? $y + $::track_step - $offset : $y}]]
}

# W0 keeps its read data low and W1 keeps its read data high, so both data
# edges meet near mid-height, the one exception to the mirroring rule.
dict for {bank placement} $placements {
  lassign $placement x side pins
  set mirrored [expr {($side eq "north") != ($bank in {w0 w1})}]
  set orientation [dict get {0west R0 0east MY 1west MX 1east R180} $mirrored$pins]
  if {$side eq "north"} {
    set y [on_track $bank [expr {$core_top - [height_of $bank]}] $orientation north]
  } else {
    set y [on_track $bank $core_bottom $orientation south]
  }
  place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $y] -orientation $orientation
}

# MACRO LEGALITY
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set boxes {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 12 "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 13 "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      utl::error FLW 14 "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# PIN CHANNEL BLOCKAGES
# Soft blockages keep the placer's logic out of the trie pin channels and
# leave them to wires and repair buffers.
foreach {first second} {s0 s1 s2 s3 s4 s5 s6 sr g0 g1 g2 g3 g4 g5} {
  set left [[dict get $banks $first] getBBox]
  set right [[dict get $banks $second] getBBox]
  create_blockage -soft -region [list [um [$left xMax]] [um [$left yMin]] [um [$right xMin]] [um [$left yMax]]]
}
set left [[dict get $banks gr] getBBox]
set right [[dict get $banks w1] getBBox]
create_blockage -soft -region [list [um [$left xMax]] [um [$left yMin]] [um [$right xMin]] [um [$left yMax]]]

# PINS
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}
set band_bottom [expr {$core_bottom + [height_of g0] + $::env(MACRO_HALO)}]
set band_top [expr {$core_top - [height_of s0] - $::env(MACRO_HALO)}]
set north_left [expr {$row_end(north) + $::env(MACRO_HALO)}]
set north_right [expr {[um [[[dict get $banks w0] getBBox] xMin]] - $::env(MACRO_HALO)}]
set south_left [expr {[um [[[dict get $banks w1] getBBox] xMax]] + $::env(MACRO_HALO)}]
set south_right [expr {[um [[[dict get $banks o1] getBBox] xMin]] - $::env(MACRO_HALO)}]

place_pin -pin_name clk -layer $::env(PIN_LAYER_V) -pin_size {0.024 0.5} -force_to_die_boundary \
  -location [list [expr {($north_left + $north_right) / 2}] $die_height]
set_io_pin_constraint -region left:$band_bottom-$band_top \
  -pin_names [port_names {req_valid req_source* req_group* req_iif* req_tag*}]
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names [port_names {rsp_valid rsp_tag* rsp_rlp* rsp_class* rsp_action*}]
set_io_pin_constraint -region top:$north_left-$north_right \
  -pin_names [port_names {rst_n ctl_clk ctl_rst_n ctl_req ctl_write ctl_addr* ctl_wdata* ctl_ack ctl_rdata* ctl_irq}]
set_io_pin_constraint -region bottom:$south_left-$south_right \
  -pin_names [port_names {scan_en scan_mode scan_in* scan_out*}]
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# REPORT
set file [open $reports/2_1_floorplan.txt w]
puts $file [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $file [format "macro area %.0f um2, cell area %.0f um2, utilization %.1f%%" $macro_area $cell_area \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  puts $file [format "%-3s %-18s %-5s x %8.3f y %8.3f" $bank [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $file

write_db $build/2_1_floorplan.odb
