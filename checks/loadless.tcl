# Taps, fill, decap and tie cells aside, every placed standard cell must drive
# at least one pin or port from at least one output.
set database $::env(CHECK_ODB)
read_db $database
set physical {TAPCELL* FILLER* DECAP* TIEHI* TIELO*}

# OUTPUT LOADS
proc loads {net driver} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {$pin ne $driver && [$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}
set cells 0
set spares 0
set loadless {}
set partial 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set name [$master getName]
  if {[llength [lmap pattern $physical {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  set outputs 0
  set driving 0
  set connected 0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    incr outputs
    if {[$pin getNet] ne "NULL"} {
      incr connected
    }
    if {[loads [$pin getNet] $pin]} {
      incr driving
    }
  }
  if {!$outputs} continue
  # A spare leaves every output without a net until it is used. A spare
  # whose output has a net but no load still fails.
  if {[string match spare_* [$inst getName]] && !$connected} {
    incr spares
    continue
  }
  incr cells
  if {!$driving} {
    lappend loadless [format "  %-60s %s" [$inst getName] $name]
  } elseif {$driving < $outputs} {
    incr partial
  }
}
if {!$cells} {
  error "loadless: $database holds no placed standard cells with outputs"
}

# REPORT
set lines [list "$database" \
  "$cells placed cells with outputs, [llength $loadless] drive nothing, $partial leave an output open" \
  "$spares spares with open outputs left out"]
if {[llength $loadless]} {
  lappend lines "cells that drive nothing:" {*}$loadless FAIL
} else {
  lappend lines PASS
}
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $loadless]} {
  exit 1
}
