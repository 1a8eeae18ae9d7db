set handoff $::env(CHECK_HANDOFF)
set modes $::env(CHECK_MODES)
set corners $::env(CHECK_CORNERS)
set lines {}
set failures 0

proc result {passed text} {
  global lines failures
  if {!$passed} {
    incr failures
  }
  lappend lines "[expr {$passed ? {ok  } : {FAIL}}] $text"
}

# PORTS
# Name, direction and width of every signal port, as in the interface specification.
set ports {
  clk input 1          rst_n input 1        req_valid input 1     req_source input 32
  req_group input 32   req_iif input 10     req_tag input 16      rsp_valid output 1
  rsp_tag output 16    rsp_rlp output 16    rsp_class output 2    rsp_action output 2
  ctl_clk input 1      ctl_rst_n input 1    ctl_req input 1       ctl_write input 1
  ctl_addr input 8     ctl_wdata input 32   ctl_ack output 1      ctl_rdata output 32
  ctl_irq output 1     scan_en input 1      scan_mode input 1     scan_in input 16
  scan_out output 16
}
set supplies {VDD power VSS ground}

# VIEWS
if {![file isdirectory $handoff]} {
  result 0 "no hand-off folder $handoff"
}
set expected {}
foreach mode $modes {
  foreach corner $corners {
    lappend expected farad_mle_${mode}_$corner.lib
  }
}
set found [lmap path [glob -nocomplain -directory $handoff farad_mle_*.lib] {file tail $path}]
foreach name [lsort $found] {
  if {$name ni $expected} {
    result 0 "$name is not a view of the modes ($modes) and corners ($corners)"
  }
}
set present [lmap name $expected {expr {$name in $found ? $name : [continue]}}]
result [expr {[llength $present] == [llength $expected]}] \
  "[llength $present] of [llength $expected] Liberty views in $handoff"

# Every view holds the same cell, so OpenSTA compares its arcs with those of
# the first view read and warns wherever the modes differ. That is expected.
suppress_msg 1111
foreach name $expected {
  if {$name ni $found} {
    result 0 "$name: missing"
    continue
  }
  set path [file join $handoff $name]
  set library_name [file rootname $name]
  if {[catch {read_liberty $path} message]} {
    result 0 "$name: does not load ($message)"
    continue
  }
  set library [sta::find_liberty $library_name]
  if {$library eq "NULL" || $library eq ""} {
    result 0 "$name: loads, but holds no library $library_name"
    continue
  }
  set cell [$library find_liberty_cell farad_mle]
  if {$cell eq "NULL" || $cell eq ""} {
    result 0 "$name: no cell farad_mle"
    continue
  }

  # SUPPLY AND SIGNAL PINS
  # OpenSTA keeps a pg_pin as a port with direction power or ground, which
  # get_lib_pins leaves out.
  set signals {}
  set power {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set port_name [get_name $port]
    set direction [get_property $port direction]
    if {[$port is_pwr_gnd]} {
      dict set power $port_name $direction
      continue
    }
    set width 1
    if {[$port is_bus]} {
      set width 0
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr width
      }
      $members finish
    }
    dict set signals $port_name [list $direction $width]
  }
  $iterator finish
  set view_failures $failures
  foreach {supply kind} $supplies {
    if {[dict exists $signals $supply]} {
      result 0 "$name: $supply is a signal pin ([lindex [dict get $signals $supply] 0])"
    } elseif {![dict exists $power $supply]} {
      result 0 "$name: no pg_pin $supply"
    } elseif {[dict get $power $supply] ne $kind} {
      result 0 "$name: pg_pin $supply is [dict get $power $supply], expected $kind"
    } elseif {[llength [get_lib_pins -quiet $library_name/farad_mle/$supply]]} {
      result 0 "$name: $supply is found as a library pin"
    }
  }
  foreach {port direction width} $ports {
    if {![dict exists $signals $port]} {
      result 0 "$name: no signal pin $port"
    } elseif {[dict get $signals $port] ne [list $direction $width]} {
      result 0 "$name: $port is [dict get $signals $port], expected $direction $width"
    }
  }
  foreach port [dict keys $signals] {
    if {$port ni $ports && $port ni $supplies} {
      result 0 "$name: unexpected signal pin $port"
    }
  }

  # VOLTAGE MAP AND RELATED PINS
  # OpenSTA does not report these, so they are read from the text.
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> nominal]} {
    result 0 "$name: no nom_voltage"
  } elseif {![regexp -line {^\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> vdd]} {
    result 0 "$name: no voltage_map for VDD"
  } elseif {$vdd != $nominal} {
    result 0 "$name: VDD mapped to $vdd V, but nom_voltage is $nominal V"
  } elseif {![regexp -line {^\s*voltage_map\s*\(\s*VSS\s*,\s*0(\.0*)?\s*\)} $text]} {
    result 0 "$name: no voltage_map for VSS at 0 V"
  }
  set groups [regexp -all -line {^\s*(pin|bus)\s*\(} $text]
  foreach {attribute supply} {related_power_pin VDD related_ground_pin VSS} {
    set count [regexp -all -line "^\\s*$attribute\\s*:\\s*\"?$supply\"?\\s*;" $text]
    if {$count != $groups} {
      result 0 "$name: $count of $groups pin and bus groups have $attribute $supply"
    }
  }
  if {$failures == $view_failures} {
    result 1 [format "%s: %d signal pins, VDD and VSS as pg_pins, VDD at %s V" $name [dict size $signals] $vdd]
  }
}

# REPORT
lappend lines [expr {$failures ? "FAIL ($failures failures)" : "PASS"}]
puts [join $lines \n]
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
if {$failures} {
  exit 1
}
