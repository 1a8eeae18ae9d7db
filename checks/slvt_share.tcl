set database $::env(CHECK_ODB)
read_db $database

# CELL COUNT
# Taps, fill, decap, endcaps and antenna diodes carry no logic, so they are left out of both counts.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
              ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    error "slvt: $name is neither a macro nor an ASAP7 standard cell of a known flavour"
  }
  dict incr flavours $flavour
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  error "slvt: $database holds no standard cells"
}

# REPORT
set limit 32.0
set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= $limit}]
set lines [list [format "%s SLVT share %.2f%% (%d of %d standard cells), limit %.0f%%, in %s" \
  [expr {$passed ? "ok  " : "FAIL"}] $share $slvt $cells $limit $database]]
foreach flavour [lsort [dict keys $flavours]] {
  lappend lines [format "     %-4s %6d cells" $flavour [dict get $flavours $flavour]]
}
puts [join $lines \n]
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
if {!$passed} {
  exit 1
}
