source [file join [file dirname [info script]] open.tcl]

set corner $::env(CORNERS)
set handoff $build/handoff
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS session extracts and the
# other corners read its SPEF.
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/farad_mle.spef
} else {
  read_spef $handoff/farad_mle.spef
}

# TIMING MODEL
write_timing_model -library_name farad_mle_$corner -cell_name farad_mle $handoff/farad_mle_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/farad_mle.lef
  write_sdc -no_timestamp $handoff/farad_mle.sdc
}
