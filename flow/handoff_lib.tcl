source [file join [file dirname [info script]] open.tcl]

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

write_timing_model -library_name farad_mle_${mode}_$corner -cell_name farad_mle $handoff/farad_mle_${mode}_$corner.lib
