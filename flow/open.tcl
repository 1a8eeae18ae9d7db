set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Up to placement only SS is read. The later stages name their corners in
# CORNERS, and the macros' single view then serves every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt $::env(VT_LIST) {
    foreach group {AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
                   SEQ_${vt}VT_${corner}_nldm_220123.lib} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}

# Read the constraints and stop on any object that they name but that does not exist.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*WARNING STA-\d+\].*(not found|no valid objects).*$} $messages]
  if {[llength $missing]} {
    utl::error FLW 1 "$sdc names objects that do not exist ([llength $missing] warnings)"
  }
}

# Stop on any instance whose supply pins are not on VDD and VSS.
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    utl::error FLW 2 "$loose supply pins are not connected"
  }
}

# Sign-off times each corner alone and counts port budgets from the register
# nearest that corner's mean, which came out 40 ps apart from the one that a
# session of several corners picks. The first flops of the scan chains get
# that much more hold uncertainty for the repair. The request registers are
# left out, since req_valid also reaches a flop whose setup has no 40 ps spare.
proc set_port_hold_margin {} {
  set port_clock_pins {}
  foreach path_end [find_timing_paths -from [get_ports scan_in*] -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK]
    if {$pin ne ""} {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
  # An uncertainty on a pin replaces the clock's in both checks, so the
  # constraints' 25 ps of setup uncertainty is given again here. Without it
  # these flops were timed with none, and the post-route stage read -1.8 ps
  # where the reports and sign-off read -9.7 ps.
  set pins [get_pins [dict keys $port_clock_pins]]
  set_clock_uncertainty -setup 25 $pins
  set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $pins
}
