source [file join [file dirname [info script]] .. .. flow open.tcl]

set output $::env(RPF_OUTPUT)
set route [expr {[info exists ::env(RPF_ROUTE)] && $::env(RPF_ROUTE)}]
read_db $::env(RPF_INPUT)
set block [ord::get_db_block]

# KINDS
# The spare kinds that this change uses, and the tie of each kind's inputs.
set kind_cells {
  inv1 INVx1 nor2 NOR2x1 nand3 NAND3x1 and4 AND4x1 nor3 NOR3x1 or4 OR4x1
  aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1
}
set tied_high {nand2 nand3 and4}

# PLAN
set plan {}
set file [open $::env(RPF_PLAN)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] name master group kind
  dict set plan $name [list $master $group $kind]
}
close $file

# REGISTER OUTPUTS
# Each term is the QN of a register, so it is the inverse of the RTL signal
# named. The bit numbers follow the packing of each delay line's last stage:
# bucket_entry[9:0] and bucket_hit are stage[93:84] and stage[111] of the
# bucket delay, and star_entry[9:0], star_found and walk_ded are
# stage[191:182], stage[209] and stage[180] of the result delay
# (eco/rpf/taps.tcl proves this on the RTL).
set registers {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set registers star_iif${bit}_n [format {u_result_delay.stage\[%d\]_reg} [expr {182 + $bit}]]
  dict set registers overflow_iif${bit}_n [format {u_probe.overflow_entry\[%d\]_reg} $bit]
  dict set registers bucket_iif${bit}_n [format {u_probe.u_bucket_delay.stage\[%d\]_reg} [expr {84 + $bit}]]
}
dict set registers star_found_n {u_result_delay.stage\[209\]_reg}
dict set registers overflow_hit_n u_probe.overflow_hit_reg
dict set registers bucket_hit_n {u_probe.u_bucket_delay.stage\[111\]_reg}
dict set registers walk_ded_n {u_result_delay.stage\[180\]_reg}
dict set registers probe_ded_n u_probe.probe_ded_reg

# NEW LOGIC
# Each row is a spare, its output net and its inputs by pin. An input that is
# not listed stays on its tie, so that a NAND3 or AND4 keeps a free input
# high and an OR4, NOR3 or AO22 keeps it low. action0 and action1 are the
# nets that drove the D pins of rsp_action before the change. The two gates
# on them are taken from the group nearest the flops, since the reset path
# into rsp_action[0] runs through them and loses least there.
set gates {
  spare_g23_or4   rpf_star_zero_0_3         {A star_iif0_n B star_iif1_n C star_iif2_n D star_iif3_n}
  spare_g23_nor3  rpf_star_ones_0_5         {A rpf_star_zero_0_3 B star_iif4_n C star_iif5_n}
  spare_g37_nor3  rpf_star_ones_6_8         {A star_iif6_n B star_iif7_n C star_iif8_n}
  spare_g23_nor2  rpf_star_ones_9_found     {A star_iif9_n B star_found_n}
  spare_g23_and4  rpf_star_wild             {A rpf_star_ones_0_5 B rpf_star_ones_6_8 C rpf_star_ones_9_found}
  spare_g25_or4   rpf_overflow_zero_0_3     {A overflow_iif0_n B overflow_iif1_n C overflow_iif2_n D overflow_iif3_n}
  spare_g25_nor3  rpf_overflow_ones_0_5     {A rpf_overflow_zero_0_3 B overflow_iif4_n C overflow_iif5_n}
  spare_g26_nor3  rpf_overflow_ones_6_7_hit {A overflow_iif6_n B overflow_iif7_n C overflow_hit_n}
  spare_g25_nor2  rpf_overflow_ones_8_9     {A overflow_iif8_n B overflow_iif9_n}
  spare_g25_and4  rpf_overflow_wild         {A rpf_overflow_ones_0_5 B rpf_overflow_ones_6_7_hit C rpf_overflow_ones_8_9}
  spare_g37_or4   rpf_bucket_zero_0_3       {A bucket_iif0_n B bucket_iif1_n C bucket_iif2_n D bucket_iif3_n}
  spare_g37_nor2  rpf_bucket_ones_0_4       {A rpf_bucket_zero_0_3 B bucket_iif4_n}
  spare_g26_or4   rpf_bucket_zero_5_8       {A bucket_iif5_n B bucket_iif6_n C bucket_iif7_n D bucket_iif8_n}
  spare_g26_nor2  rpf_bucket_ones_5_9       {A rpf_bucket_zero_5_8 B bucket_iif9_n}
  spare_g25_inv1  rpf_bucket_hit            {A bucket_hit_n}
  spare_g25_nand3 rpf_bucket_not_wild       {A rpf_bucket_hit B rpf_bucket_ones_0_4 C rpf_bucket_ones_5_9}
  spare_g25_aoi21 rpf_fallback_not_wild     {A1 overflow_hit_n A2 rpf_star_wild B rpf_overflow_wild}
  spare_g25_oai21 rpf_winner_wild           {A1 rpf_bucket_hit A2 rpf_fallback_not_wild B rpf_bucket_not_wild}
  spare_g26_nand3 rpf_action_kept           {A walk_ded_n B probe_ded_n C rpf_winner_wild}
  spare_g33_ao22  rpf_action_d0             {A1 action0 A2 rpf_action_kept}
  spare_g33_and4  rpf_action_d1             {D action1 C rpf_action_kept}
}

# SPARES
# Every spare must be of its kind in the plan and in the database, and still
# unused: each input on its group's tie, the output open and don't-touch set.
set inputs {}
set spares {}
foreach {name new_net pins} $gates {
  lappend spares $name
  if {![dict exists $plan $name]} {
    utl::error FLW 170 "$name is not in the spare plan $::env(RPF_PLAN)"
  }
  lassign [dict get $plan $name] planned group kind
  if {![regexp {^spare_g\d+_(\w+)$} $name -> suffix] || $suffix ne $kind || ![dict exists $kind_cells $kind]} {
    utl::error FLW 171 "$name is a $kind in the plan, not a kind that this change uses"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 172 "$name is missing from the database"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $planned || ![regexp "^[dict get $kind_cells $kind]_ASAP7_75t_(L|R|SL)\$" $master]} {
    utl::error FLW 173 "$name is $master, where the plan has $planned for a $kind"
  }
  if {![$inst isDoNotTouch]} {
    utl::error FLW 174 "$name has no don't-touch, so it is not an unused spare"
  }
  set tie ${group}_[expr {$kind in $tied_high ? "high" : "low"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT" && $net_name ne $tie} {
      utl::error FLW 175 "$name/[$mterm getName] is on $net_name, not $tie, so the spare is used"
    }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      utl::error FLW 176 "$name/[$mterm getName] drives $net_name, so the spare is used"
    }
  }
  dict for {pin signal} $pins {
    if {[$inst findITerm $pin] eq "NULL" || [[[$inst findITerm $pin] getMTerm] getIoType] ne "INPUT"} {
      utl::error FLW 177 "$name has no input $pin"
    }
    dict set inputs $signal 1
  }
  if {[$block findNet $new_net] ne "NULL"} {
    utl::error FLW 178 "the database already has a net $new_net"
  }
}

# TERMS
# A register output that repair has buffered is taken from the copy nearest
# the spare that reads it, through buffers only, so the new wire stays short.
proc output_net {register pin} {
  set inst [$::block findInst $register]
  if {$inst eq "NULL"} {
    utl::error FLW 180 "no register $register"
  }
  set iterm [$inst findITerm $pin]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $iterm eq "NULL"} {
    utl::error FLW 181 "$register ([[$inst getMaster] getName]) is not a flop with a $pin pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 182 "$register/$pin drives no net"
  }
  return [$iterm getNet]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_copy {net spare} {
  lassign [centre $spare] sx sy
  set best ""
  set best_distance 0
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [centre $inst] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set copy [[$inst findITerm Y] getNet]
        if {$copy ne "NULL"} {
          lappend queue $copy
        }
      }
    }
  }
  return $best
}
dict for {term register} $registers {
  if {![dict exists $inputs $term]} {
    utl::error FLW 183 "the term $term is read by no spare"
  }
  dict set term_nets $term [output_net $register QN]
}

# RESPONSE REGISTERS
# Each rsp_action flop must reach its own port through inverters and buffers
# with an odd count of inversions, since the flop has only QN.
proc reaches_port {net port inverted seen} {
  if {[dict exists $seen $net]} {
    return 0
  }
  dict set seen $net 1
  foreach term [$net getBTerms] {
    if {[$term getName] eq $port && !$inverted} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [reaches_port $next $port [expr {$inverted ^ [string match INV* $master]}] $seen]} {
        return 1
      }
    }
  }
  return 0
}
set actions {}
foreach bit {0 1} {
  set register [format {u_response.rsp_action\[%d\]_reg} $bit]
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    utl::error FLW 184 "no register $register"
  }
  if {![reaches_port [output_net $register QN] "rsp_action\[$bit\]" 1 {}]} {
    utl::error FLW 185 "$register does not drive the port rsp_action\[$bit\] with its QN inverted"
  }
  set d [$flop findITerm D]
  set net [$d getNet]
  if {$net eq "NULL"} {
    utl::error FLW 186 "$register/D is on no net"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [llength [$net getBTerms]]} {
    utl::error FLW 187 "[$net getName] on $register/D has $drivers drivers, not one gate"
  }
  dict set actions action$bit [list $d $net]
}

# EDIT
# The incremental global route sees every net that the edit changes. Don't-
# touch is cleared on each used spare and, while its pins are cut from it, on
# each tie net, which keeps its other spares and gets don't-touch back.
if {$route} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}
set touched {}
set cut_ties {}
foreach {name new_net pins} $gates {
  dict set touched $new_net 1
  odb::dbNet_create $block $new_net
}
dict for {bit entry} $actions {
  lassign $entry d net
  dict set touched [$net getName] 1
  $d disconnect
  $d connect [$block findNet rpf_action_d[string index $bit end]]
}
set report {}
foreach {name new_net pins} $gates {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect [$block findNet $new_net]
  set line "$name [[$inst getMaster] getName]: Y $new_net"
  dict for {pin signal} $pins {
    if {[dict exists $term_nets $signal]} {
      set net [nearest_copy [dict get $term_nets $signal] $inst]
      set label "[$net getName] ($signal)"
    } elseif {[dict exists $actions $signal]} {
      set net [lindex [dict get $actions $signal] 1]
      set label "[$net getName] ($signal)"
    } else {
      set net [$block findNet $signal]
      if {$net eq "NULL" || ![dict exists $touched $signal]} {
        utl::error FLW 188 "$name/$pin reads $signal, which no spare of this change drives"
      }
      set label $signal
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict set cut_ties $tie 1
    dict set touched [$tie getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
    append line ", $pin $label"
  }
  lappend report $line
}
foreach tie [dict keys $cut_ties] {
  $tie setDoNotTouch 1
}

# CHECKS
# Every new net has exactly one driver and at least one load, and every input
# of a used spare is on a net.
foreach {name new_net pins} $gates {
  set net [$block findNet $new_net]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    utl::error FLW 189 "$new_net has $drivers drivers and $loads loads"
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 190 "$name/[[$iterm getMTerm] getName] is left on no net"
    }
  }
}
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    utl::error FLW 191 "the change touches the clock net $name"
  }
}

# WIRES
# The global router gives every touched net new guides, and the touched nets
# lose their old wires for the detailed router.
if {$route} {
  global_route -end_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# OUTPUTS
set file [open $output.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $output.spares w]
puts $file [join [lsort $spares] \n]
close $file
set file [open $output.txt w]
puts $file "[llength $spares] spares used, [dict size $touched] nets touched, [dict size $cut_ties] tie nets cut"
puts $file [join $report \n]
close $file
write_db $output.odb
if {$route} {
  write_def $output.def
  write_guides $output.guide
  close [open $output.cells w]
}
utl::info FLW 192 "[llength $spares] spares used, [dict size $touched] nets touched"
