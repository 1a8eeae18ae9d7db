# LAYER RESISTANCE AND CAPACITANCE OF A DATABASE
# Extraction reads each via's resistance from the database's technology, and a
# database built from a DEF gets the LEF's technology, which has none. This
# check compares every layer's resistance and capacitance in CHECK_ODB with
# those of CHECK_REFERENCE_ODB (the frozen base) and fails on any difference.
# Exit status: 0 equal, 1 a difference, 2 the check could not run.
proc fail_to_run {message} {
  puts stderr "tech rc: $message"
  exit 2
}
foreach name {CHECK_ODB CHECK_REFERENCE_ODB CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set report $::env(CHECK_REPORT)
file delete $report

# Each database is read into a database object of its own.
proc layer_values {file} {
  if {![file exists $file]} {
    fail_to_run "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail_to_run "$file cannot be read: $message"
  }
  set tech [$db getTech]
  if {$tech eq "NULL" || $tech eq ""} {
    fail_to_run "$file has no technology"
  }
  set values {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
      dict set values [$layer getName] [list $type [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
    } elseif {$type eq "CUT"} {
      dict set values [$layer getName] [list $type [$layer getResistance]]
    }
  }
  if {![dict size $values]} {
    fail_to_run "$file has no routing or cut layers"
  }
  return $values
}

set reference [layer_values $::env(CHECK_REFERENCE_ODB)]
set checked [layer_values $::env(CHECK_ODB)]

# A reference without via resistance would make the comparison say nothing.
set reference_vias 0
dict for {name value} $reference {
  if {[lindex $value 0] eq "CUT" && [lindex $value 1] > 0} {
    incr reference_vias
  }
}
if {!$reference_vias} {
  fail_to_run "$::env(CHECK_REFERENCE_ODB) gives no via any resistance"
}

set lines [list "$::env(CHECK_ODB) against $::env(CHECK_REFERENCE_ODB)"]
set differences 0
dict for {name value} $reference {
  if {![dict exists $checked $name]} {
    lappend lines "  $name: missing"
    incr differences
    continue
  }
  set other [dict get $checked $name]
  set same 1
  foreach a [lrange $value 1 end] b [lrange $other 1 end] {
    if {$b eq "" || abs($a - $b) > 1e-9 * max(abs($a), abs($b))} {
      set same 0
    }
  }
  if {!$same} {
    lappend lines "  $name ([lindex $value 0]): [lrange $other 1 end], reference [lrange $value 1 end]"
    incr differences
  }
}
foreach name [dict keys $checked] {
  if {![dict exists $reference $name]} {
    lappend lines "  $name: not in the reference"
    incr differences
  }
}
lappend lines [format "%d layers compared (%d vias with resistance in the reference), %d differ" \
  [dict size $reference] $reference_vias $differences]
lappend lines [expr {$differences ? "FAIL" : "PASS"}]

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$differences ? 1 : 0}]
