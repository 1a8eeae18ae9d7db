# VIEW ARCS
# The arcs of a view as written by write_timing_model: pin, related pin and
# timing type, for the delay and check types that the fold rewrites.
proc view_arcs {lines} {
  set arcs {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$type in {rising_edge combinational setup_rising hold_rising}} {
        lappend arcs [list $pin $related $type]
      } elseif {$type in {falling_edge setup_falling hold_falling}} {
        error "$pin: $type arcs from $related are not folded"
      }
    }
  }
  return $arcs
}

# Clock of every clock port, by the port's name.
proc port_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] [get_name $clock]
    }
  }
  return $clocks
}

# DERATED FIGURES
# Each figure is taken as write_timing_model takes it, but with the derates
# in force: a check from the input's own arrival against the latency of the
# capturing clock, and a delay from the clock edge or the input's arrival.
# Times are in ps.
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc start_arrival {path_end} {
  [lindex [get_property $path_end points] 0] arrival
}

# The largest setup and hold figures over every endpoint of the input, for
# one transition at the input, by check and capturing clock. Output delays
# are left out, since write_timing_model sets them aside.
proc input_checks {input rf} {
  set worst {}
  foreach path_end [find_timing_paths -${rf}_from [get_ports $input] -path_delay min_max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set target [$path_end target_clk]
    if {[$path_end is_output_delay] || $target eq "NULL"} continue
    set side [$path_end min_max]
    set data [expr {[$path_end data_arrival_time] - [start_arrival $path_end]}]
    set latency [$path_end target_clk_delay]
    set figure [ps [expr {($side eq "max" ? $data - $latency : $latency - $data) + [$path_end margin]}]]
    set key [list $side [get_name $target]]
    if {![dict exists $worst $key] || $figure > [dict get $worst $key]} {
      dict set worst $key $figure
    }
  }
  return $worst
}

# The latest or earliest arrival at an output from the rising edge of a
# clock. The arrivals are brought up to date first, because a path iterator
# reads them as they stand.
proc clock_delay {output rf side clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin [get_ports $output]] vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found ""
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> launch] || $launch ne $clock} continue
    set delay [ps [expr {[$path arrival] - $edge}]]
    if {$found eq "" || ($side eq "max" ? $delay > $found : $delay < $found)} {
      set found $delay
    }
  }
  $paths finish
  return $found
}

# The latest or earliest delay from an input to an output. Unconstrained
# paths count, because the constraints leave the early paths between the
# clock domains untimed, while the chip may time them.
proc input_delay {input output rf side} {
  set path_end [lindex [find_timing_paths -from [get_ports $input] -${rf}_to [get_ports $output] \
                          -path_delay $side -unconstrained] 0]
  if {$path_end eq ""} {
    return ""
  }
  ps [expr {[$path_end data_arrival_time] - [start_arrival $path_end]}]
}

# The delay of the last stage before an output (cell and net), on the worst
# path, with its two pins.
proc last_stage {output rf side} {
  set path_end [lindex [find_timing_paths -${rf}_to [get_ports $output] -path_delay $side -unconstrained] 0]
  set points [get_property $path_end points]
  set last [lindex $points end]
  set first [lindex $points end-2]
  list [get_full_name [$first pin]] [ps [expr {[$last arrival] - [$first arrival]}]]
}

# Figures for every arc of the view. A delay arc gets the delay at the
# output's own load and that load in fF. Delay arcs carry the late or early
# figure by side, and checks always carry their own (setup late, hold early).
# A check that the constraints do not time, such as a hold check across the
# clock domains, has no derated figure and is listed in unmatched.
proc derated_figures {arcs side unmatched_name} {
  upvar $unmatched_name unmatched
  set unmatched {}
  set clocks [port_clocks]
  set checks {}
  set figures {}
  foreach arc $arcs {
    lassign $arc pin related type
    foreach rf {rise fall} {
      if {$type in {setup_rising hold_rising}} {
        if {![dict exists $checks $pin $rf]} {
          dict set checks $pin $rf [input_checks $pin $rf]
        }
        set key [list [expr {$type eq "setup_rising" ? "max" : "min"}] [dict get $clocks $related]]
        set figure [expr {[dict exists $checks $pin $rf $key] ? [dict get $checks $pin $rf $key] : ""}]
      } elseif {$type eq "rising_edge"} {
        set figure [clock_delay $pin $rf $side [dict get $clocks $related]]
      } else {
        set figure [input_delay $related $pin $rf $side]
      }
      if {$figure eq "" && $type in {setup_rising hold_rising}} {
        lappend unmatched [list $pin $related $type $rf]
        continue
      }
      if {$figure eq ""} {
        error "$pin: no derated path for the $rf $type arc from $related"
      }
      if {$type in {rising_edge combinational}} {
        set load [expr {[sta::port_ext_pin_cap [get_ports $pin] $side] * 1e15}]
        set figure [list $figure $load]
      }
      dict set figures [list $pin $related $type $rf] $figure
    }
  }
  return $figures
}

# The ratio of the derated to the plain delay of each output's last stage,
# by which the load axis of its delay tables is scaled. The derates are
# removed for this, so it must come last in the session.
proc stage_derates {arcs side} {
  set outputs [lsort -unique [lmap arc $arcs {
    expr {[lindex $arc 2] in {rising_edge combinational} ? [lindex $arc 0] : [continue]}
  }]]
  set derated {}
  foreach output $outputs {
    foreach rf {rise fall} {
      dict set derated $output $rf [last_stage $output $rf $side]
    }
  }
  unset_timing_derate
  set ratios {}
  foreach output $outputs {
    foreach rf {rise fall} {
      lassign [dict get $derated $output $rf] pin delay
      lassign [last_stage $output $rf $side] plain_pin plain
      if {$plain_pin ne $pin || $plain <= 0} {
        error "$output: the last stage of the $rf path is $pin derated and $plain_pin without derates"
      }
      dict set ratios $output $rf [expr {$delay / $plain}]
    }
  }
  return $ratios
}

# TABLES
proc numbers {text} {
  lmap value [split [string map {" " ""} $text] ","] {
    if {![string is double -strict $value]} {
      error "not a number in a table: $value"
    }
    expr {double($value)}
  }
}

# Linear inter- and extrapolation, as OpenSTA reads a one-axis table.
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index $segment+1]
  set y0 [lindex $values $segment]
  set y1 [lindex $values $segment+1]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# FOLD
# A check gets its derated figure. A delay table is moved to the derated
# delay at the output's load and scaled about that load by the last stage's
# derate, which is how the derates act on a change of load. A timer adds the
# output pin's capacitance in the view, which is the block's own wire on the
# net, to the load outside, so the table is read at the sum of the two.
proc fold_view {lines figures ratios} {
  set folded {}
  set done {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set type ""
      set pin_load 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;} $line -> pin_load]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      set index [numbers $text]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent text rest]} {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set key [list $pin $related $type $rf]
      if {[dict exists $figures $key] && $table ni {rise_transition fall_transition}} {
        set values [numbers $text]
        if {$type in {setup_rising hold_rising}} {
          if {[llength $values] != 1} {
            error "$pin: the $type $table table from $related is not a scalar"
          }
          set values [list [dict get $figures $key]]
        } else {
          lassign [dict get $figures $key] delay load
          if {[llength $index] != [llength $values]} {
            error "$pin: the $type $table table from $related has no index of its length"
          }
          set ratio [dict get $ratios $pin $rf]
          set base [table_value $index $values [expr {$load + $pin_load}]]
          set values [lmap value $values {expr {$delay + $ratio * ($value - $base)}}]
        }
        set line "$indent[format {values("%s")} [join [lmap value $values {format %.5f $value}] ,]]$rest"
        dict set done $key 1
      }
    }
    lappend folded $line
  }
  foreach key [dict keys $figures] {
    if {![dict exists $done $key]} {
      error "[lindex $key 0]: no [lindex $key 3] table for the [lindex $key 2] arc from [lindex $key 1]"
    }
  }
  return $folded
}
