set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

# LIBRARIES
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      error "clock: expected one $group $flavour library at corner $corner, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
# The fakeram macros have only a typical view, which serves every corner.
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DATABASE AND CONSTRAINTS
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CLOCK TREE
# Every register clock pin must sit behind at least one buffer or inverter, so a database from before
# clock tree synthesis fails here rather than reporting the arrivals on one unbuffered net.
proc clock_sinks {net levels} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $output ne ""} {
      lappend sinks {*}[clock_sinks $output [expr {$levels + 1}]]
    } elseif {[string match ICG* $master] && $output ne ""} {
      lappend sinks {*}[clock_sinks $output $levels]
    } else {
      lappend sinks [list [$inst getName] $levels]
    }
  }
  return $sinks
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "clock: no net on the port $port of $name"
  }
  set bare 0
  set sinks [clock_sinks [$term getNet] 0]
  foreach sink $sinks {
    if {[lindex $sink 1] == 0} {
      incr bare
    }
  }
  if {$bare} {
    error "clock: no clock tree, $bare of [llength $sinks] sinks of $name hang on $port without a buffer"
  }
  dict set clocks $name period [get_property $clock period]
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK ARRIVALS
# A register's arrival is taken midway between its early and late arrival, which removes the derates.
# Clock gates and macros are left out, so the mean is that of the flops alone.
# A spare flop has its clock tied low until it is used, and is left out
# while no clock reaches it.
set arrivals {}
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || $master in $::env(MACRO_MASTERS)} continue
  set reached [get_property $pin clocks]
  if {![llength $reached] && [string match spare_* [get_full_name $cell]]} {
    incr spares
    continue
  }
  if {[llength $reached] != 1} {
    error "clock: [get_full_name $pin] is reached by [llength $reached] clocks"
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  set arrival [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
  dict set arrivals [get_full_name $cell] [list [get_name $reached] $arrival]
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set lines [list "$::env(CHECK_ODB), corner $corner, parasitics $parasitics, $spares spare flops with tied clocks left out"]
lappend lines [format "%-12s %-9s %6s %8s %8s %8s %8s %8s" group clock flops "mean ps" "min ps" "max ps" spread "worst"]
dict for {name data} $clocks {
  set values {}
  dict for {cell entry} $arrivals {
    if {[lindex $entry 0] eq $name} {
      lappend values [lindex $entry 1]
    }
  }
  if {![llength $values]} {
    error "clock: $name reaches no flop"
  }
  lassign [statistics $values] mean low high
  dict set clocks $name mean $mean
  lappend lines [format "%-12s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8s" insertion $name [llength $values] $mean $low $high [expr {$high - $low}] ""]
}

# PORT REGISTERS
set groups {
  request {core_clk {req_valid req_source* req_group* req_iif* req_tag*} {}}
  response {core_clk {} {rsp_valid rsp_tag* rsp_rlp* rsp_class* rsp_action*}}
  control {ctl_clk {ctl_req ctl_write ctl_addr* ctl_wdata*} {ctl_ack ctl_rdata* ctl_irq}}
}
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
dict set groups "core scan" [list core_clk [lmap chain $core_chains {format {scan_in[%d]} $chain}] \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
dict set groups "control scan" {ctl_clk {scan_in[15]} {scan_out[15]}}
set failed 0
dict for {group data} $groups {
  lassign $data expected inputs outputs
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]
  }
  set offsets {}
  set values {}
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {![dict exists $arrivals $cell]} continue
    lassign [dict get $arrivals $cell] clock arrival
    if {$clock ne $expected} {
      lappend lines "FAIL $group register $cell is on $clock, not $expected"
      set failed 1
      continue
    }
    lappend values $arrival
    lappend offsets [list [expr {abs($arrival - [dict get $clocks $clock mean])}] $cell]
  }
  if {![llength $values]} {
    lappend lines "FAIL $group no port registers found"
    set failed 1
    continue
  }

  lassign [statistics $values] mean low high
  set period [dict get $clocks $expected period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] worst worst_cell
  lappend lines [format "%-12s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  limit %.1f ps %s" $group $expected [llength $values] \
    $mean $low $high [expr {$high - $low}] $worst $limit [expr {$worst <= $limit ? "ok" : "FAIL"}]]
  lappend lines "             worst at $worst_cell"
  if {$worst > $limit} {
    set failed 1
  }
}

# REPORT
lappend lines [expr {$failed ? "FAIL clock: port registers off the mean at $corner" : "ok   clock: port registers within the limit at $corner"}]
puts [join $lines \n]
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
if {$failed} {
  exit 1
}
