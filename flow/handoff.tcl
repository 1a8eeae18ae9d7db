source [file join [file dirname [info script]] open.tcl]

set handoff $build/handoff
read_db $build/6_final.odb

# ABSTRACT
# The abstract is written before extraction, which drops the router's patches
# from the database.
write_abstract_lef -bloat_occupied_layers $handoff/farad_mle.lef

# PARASITICS
# ASAP7 has one set of extraction rules, so this SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/farad_mle.spef
