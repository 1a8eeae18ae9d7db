set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set early_corners $::env(CHECK_EARLY_CORNERS)
set tolerance 1.0
set lines {}
set failures 0

proc result {passed text} {
  global lines failures
  if {!$passed} {
    incr failures
  }
  lappend lines "[expr {$passed ? {ok  } : {FAIL}}] $text"
}

# A check that cannot run reports why and exits with 2.
proc broken {text} {
  global lines
  lappend lines "FAIL $text" "FAIL (cannot run)"
  puts [join $lines \n]
  catch {
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $lines \n]
    close $file
  }
  exit 2
}

# INPUTS
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
  if {![file isfile $::env($name)]} {
    broken "$name: no file $::env($name)"
  }
}
set views $::env(CHECK_VIEWS)
foreach view $views {
  if {![file isfile $view]} {
    broken "no view $view"
  }
}
if {![llength $views]} {
  broken "CHECK_VIEWS names no view"
}

# LIBRARIES
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      broken "expected one $group $flavour library at corner $corner, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DATABASE, PARASITICS AND CONSTRAINTS
# The views are written without the input driving cells, so the reports are
# taken without them too.
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
rename ::sta::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  broken "$::env(CHECK_SDC) does not read: $message"
}

# VIEW TABLES
# {pin related type table} -> {index values}, read from the text of the view.
proc numbers {what text} {
  lmap value [split [string map {" " ""} $text] ","] {
    if {![string is double -strict $value]} {
      broken "$what: not a number: $value"
    }
    expr {double($value)}
  }
}

proc read_tables {view} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*time_unit\s*:\s*"1ps"\s*;} $text] ||
      ![regexp -line {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    broken "$view: time unit not 1ps or load unit not 1 fF"
  }
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([^;]*);} $line -> value]} {
      dict set tables [list $pin capacitance] [numbers "$view: $pin capacitance" $value]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
      set index [numbers "$view: $pin $table index" $values]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      dict set tables [list $pin $related $type $table] [list $index [numbers "$view: $pin $table" $values]]
    }
  }
  return $tables
}

proc view_table {view tables pin related type table} {
  set key [list $pin $related $type $table]
  if {![dict exists $tables $key]} {
    broken "$view: no $table table in the $type arc of $pin from $related"
  }
  dict get $tables $key
}

# Linear inter- and extrapolation along the load, as OpenSTA reads a one-axis table.
proc at_load {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values]} {
    broken "a table of [llength $values] values has an index of [llength $index]"
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# REPORTS
# Each figure comes from the worst path that the report gives. A clock-to-output
# delay is the data arrival at the port after the launching edge. A setup figure
# is the data path from the port plus the library setup, less the clock latency
# at the capturing register, and a hold figure the latency plus the library
# hold, less the data path. Times are in ps.
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc worst_path {args} {
  set path_end [lindex [find_timing_paths {*}$args] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    broken "no constrained path for find_timing_paths $args"
  }
  return $path_end
}

proc output_delay {port rf side} {
  set path_end [worst_path -${rf}_to [get_ports $port] -path_delay $side]
  set clock [get_property $path_end startpoint_clock]
  ps [expr {[$path_end data_arrival_time] - [$clock time rise]}]
}

proc input_check {port rf side} {
  set path_end [worst_path -${rf}_from [get_ports $port] -path_delay $side]
  set start [lindex [get_property $path_end points] 0]
  set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
  set latency [$path_end target_clk_delay]
  ps [expr {($side eq "max" ? $data - $latency : $latency - $data) + [$path_end margin]}]
}

# PORTS
# The request and response ports of the core clock, bit by bit.
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports -quiet $pattern] {
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [get_full_name [$members next]]
      }
      $members finish
    } else {
      lappend bits [get_full_name $port]
    }
  }
  lsort -dictionary -unique $bits
}
set outputs [port_bits rsp_*]
set inputs [port_bits req_*]
if {"rsp_valid" ni $outputs || "req_valid" ni $inputs} {
  broken "no rsp_valid output or req_valid input in the database"
}
set clock_port [get_full_name [get_property [get_clocks core_clk] sources]]

# Every table that the comparison needs is looked up before the reports run.
set arcs {}
foreach view $views {
  set tables [read_tables $view]
  foreach port $outputs {
    if {![dict exists $tables [list $port capacitance]]} {
      broken "$view: no capacitance on the pin $port"
    }
    dict set arcs $view $port capacitance [dict get $tables [list $port capacitance]]
    foreach rf {rise fall} {
      dict set arcs $view $port $rf [view_table $view $tables $port $clock_port rising_edge cell_$rf]
    }
  }
  foreach port $inputs {
    foreach rf {rise fall} {
      foreach type {setup_rising hold_rising} {
        lassign [view_table $view $tables $port $clock_port $type ${rf}_constraint] index values
        if {[llength $values] != 1} {
          broken "$view: the $type arc of $port is not a scalar"
        }
        dict set arcs $view $port $rf $type [lindex $values 0]
      }
    }
  }
}

# REPORTS
set reports {}
foreach port $outputs {
  dict set reports $port load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  foreach rf {rise fall} {
    foreach side {max min} {
      dict set reports $port $rf $side [output_delay $port $rf $side]
    }
  }
}
foreach port $inputs {
  foreach rf {rise fall} {
    foreach side {max min} {
      dict set reports $port $rf $side [input_check $port $rf $side]
    }
  }
}

# COMPARISON
# Every figure more than the tolerance apart fails, and rsp_valid and
# req_valid are listed in any case.
proc compare {view kind port rf value report must} {
  global worst tolerance
  set apart [expr {$value - $report}]
  set line [format "%s: %s %s %s: view %.3f ps, report %.3f ps, %+.3f ps apart" \
              $view $port $rf $kind $value $report $apart]
  if {$must && abs($apart) > $tolerance} {
    result 0 $line
  } elseif {$port in {rsp_valid req_valid}} {
    lappend ::lines "[expr {$must ? {ok  } : {info}}] $line"
  }
  if {$must && (![dict exists $worst $view $kind] || abs($apart) > abs([lindex [dict get $worst $view $kind] 0]))} {
    dict set worst $view $kind [list $apart "$port $rf"]
  }
}

# The clock-to-output table is read at the constraints' load on the port plus
# the pin's capacitance in the view, which a timer adds to the net. Its one
# delay is the early one at the corners of CHECK_EARLY_CORNERS and the late one
# at the others, and the other side is listed only.
set carried [expr {$corner in $early_corners ? "min" : "max"}]
set worst {}
foreach view $views {

  # CLOCK-TO-OUTPUT
  foreach port $outputs {
    set load [expr {[dict get $reports $port load] + [dict get $arcs $view $port capacitance]}]
    foreach rf {rise fall} {
      lassign [dict get $arcs $view $port $rf] index values
      set value [at_load $index $values $load]
      foreach side {max min} {
        set kind [expr {$side eq "max" ? "late clock-to-output" : "early clock-to-output"}]
        compare $view $kind $port $rf $value [dict get $reports $port $rf $side] [expr {$side eq $carried}]
      }
    }
  }

  # SETUP AND HOLD
  foreach port $inputs {
    foreach rf {rise fall} {
      foreach {type side kind} {setup_rising max setup hold_rising min hold} {
        compare $view $kind $port $rf [dict get $arcs $view $port $rf $type] [dict get $reports $port $rf $side] 1
      }
    }
  }
}

# REPORT
dict for {view kinds} $worst {
  dict for {kind found} $kinds {
    lassign $found apart where
    set count [expr {[string match *output* $kind] ? [llength $outputs] : [llength $inputs]}]
    lappend lines [format "%s %s: %s of %d ports, at most %.3f ps apart (%s)" \
                     [expr {abs($apart) > $tolerance ? "FAIL" : "ok  "}] $view $kind $count [expr {abs($apart)}] $where]
  }
}
lappend lines [format "note: outputs loaded with %.2f fF (rsp_valid) and their pin capacitance, inputs without a driving cell, %s %s carries the %s clock-to-output" \
                 [dict get $reports rsp_valid load] $mode $corner [expr {$carried eq "max" ? "late" : "early"}]]
lappend lines [expr {$failures ? "FAIL ($failures figures more than $tolerance ps apart)" : "PASS"}]
puts [join $lines \n]
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
if {$failures} {
  exit 1
}
