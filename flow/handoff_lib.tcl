source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] liberty_derates.tcl]

set mode $::env(MODE)
set corner $::env(CORNERS)
set handoff $build/handoff
read_db $build/6_final.odb
read_spef $handoff/farad_mle.spef

# write_timing_model counts an input's driving cell into every arc of the
# model, the clock's included, so set_driving_cell is dropped from the mode's
# constraints here. The SDC view keeps it.
rename ::sta::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/farad_mle.$mode.sdc

set view $handoff/farad_mle_${mode}_$corner.lib
write_timing_model -library_name farad_mle_${mode}_$corner -cell_name farad_mle $view

# DERATES
# write_timing_model sets the constraints' derates aside and keeps the late
# clock-to-output, so the derated figures of every arc are measured here and
# written into the view. The corners of HANDOFF_EARLY_CORNERS carry the early
# clock-to-output, the others the late. HANDOFF_RAW_VIEW=1 keeps the view as
# the tool wrote it.
if {[info exists ::env(HANDOFF_RAW_VIEW)] && $::env(HANDOFF_RAW_VIEW)} {
  exit
}
set side [expr {$corner in $::env(HANDOFF_EARLY_CORNERS) ? "min" : "max"}]
set file [open $view]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {![regexp -line {^\s*time_unit\s*:\s*"1ps"\s*;} [join $lines \n]] ||
    ![regexp -line {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} [join $lines \n]]} {
  utl::error FLW 170 "$view is not in ps and fF"
}
set arcs [view_arcs $lines]
set figures [derated_figures $arcs $side unmatched]
foreach arc $unmatched {
  puts "kept as written, since the constraints do not time it: [join $arc]"
}
set ratios [stage_derates $arcs $side]
set folded [fold_view $lines $figures $ratios]
set file [open $view.new w]
puts $file [join $folded \n]
close $file
file rename -force $view.new $view
puts "[llength $arcs] arcs of $view carry the derated figures, with the $side clock-to-output"
