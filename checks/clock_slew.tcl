set platform $::env(PLATFORM_DIR)
set limit 60.0

# LIBRARIES
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      error "clock slew: expected one $group $flavour library at TT, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DATABASE AND PARASITICS
# The constraints follow the parasitics, as in sign-off, since the port
# budgets' reference register is chosen from the timed tree.
# An empty CHECK_SPEF times a database from before routing on placement estimates.
read_db $::env(CHECK_ODB)
if {![info exists ::env(CHECK_SPEF)]} {
  error "clock slew: CHECK_SPEF is not set"
}
if {$::env(CHECK_SPEF) eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  error "clock slew: $::env(CHECK_SPEF) does not exist"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# CLOCK PINS
set kinds [list \
  registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] \
  "clock gates" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] \
  macros [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name == clk"]]
set lines [list "$::env(CHECK_ODB), TT, parasitics $parasitics, limit $limit ps"]
set misses {}
set failed 0
dict for {kind pins} $kinds {
  if {![llength $pins]} {
    error "clock slew: no $kind clock pins found"
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  # A spare flop's clock is tied low until it is used, so a spare clock pin
  # that no clock reaches is left out. Any other such pin fails, since its
  # slew is that of a tie or a data net.
  set spares 0
  set unclocked 0
  foreach pin $pins {
    if {![llength [get_property $pin clocks]]} {
      if {[string match spare_* [get_full_name $pin]]} {
        incr spares
      } else {
        incr unclocked
        lappend misses [format "  %-55s %-11s no clock reaches it" [get_full_name $pin] $kind]
      }
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {![string is double -strict $slew] || $slew <= 0} {
      error "clock slew: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver "[[$other getInst] getName] [[[$other getInst] getMaster] getName]"
        }
      }
      set box [$net getTermBBox]
      lappend misses [format "  %-55s %-11s %6.1f ps  %3d loads, %5.1f um box, from %s" [get_full_name $pin] $kind $slew \
        [expr {[llength [$net getITerms]] - 1}] [expr {([$box dx] + [$box dy]) / 1000.0}] $driver]
    }
  }
  lappend lines [format "%-12s %5d pins, worst %6.1f ps at %s, %d over %.0f ps" $kind \
    [expr {[llength $pins] - $spares - $unclocked}] $worst $worst_pin $over $limit]
  if {$spares} {
    lappend lines [format "%-12s %5d spare flops with tied clocks left out" "" $spares]
  }
  if {$unclocked} {
    lappend lines [format "%-12s %5d pins that no clock reaches" "" $unclocked]
  }
  if {$over || $unclocked} {
    set failed 1
  }
}
if {[llength $misses]} {
  lappend lines "pins over the limit or without a clock:" {*}$misses
}
lappend lines [expr {$failed ? "FAIL" : "PASS"}]

# REPORT
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
  exit 1
}
