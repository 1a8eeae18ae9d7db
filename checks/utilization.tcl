proc utilization {file} {
  if {![file exists $file]} {
    error "utilization: no database $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set dbu [[$database getTech] getDbUnitsPerMicron]

  # Taps, fill, decap, endcaps and antenna diodes are left out, so both figures count the same cells.
  set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master getType] ni $physical} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$cells == 0 || $core_area <= 0} {
    error "utilization: $file has no standard cells or no core area"
  }
  odb::dbDatabase_destroy $database
  return [list [expr {100 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macros $macro_area $core_area]
}

# STARTING UTILIZATION
set target 52.0
set tolerance 0.5
lassign [utilization $::env(CHECK_FLOORPLAN)] start cells cell_area macros macro_area core_area
set passed [expr {abs($start - $target) <= $tolerance}]
lappend lines [format "%s starting utilization %.2f%%, target %.0f%% within %.1f points, in %s" \
  [expr {$passed ? "ok  " : "FAIL"}] $start $target $tolerance $::env(CHECK_FLOORPLAN)]
lappend lines [format "     %d cells %.0f um2, %d macros %.0f um2, core %.0f um2" $cells $cell_area $macros $macro_area $core_area]

# FINAL UTILIZATION
lassign [utilization $::env(CHECK_ODB)] final cells cell_area macros macro_area core_area
lappend lines [format "note final utilization %.2f%%, in %s" $final $::env(CHECK_ODB)]
lappend lines [format "     %d cells %.0f um2, %d macros %.0f um2, core %.0f um2" $cells $cell_area $macros $macro_area $core_area]

# REPORT
puts [join $lines \n]
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
if {!$passed} {
  exit 1
}
