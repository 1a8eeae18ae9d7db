source [file join [file dirname [info script]] open.tcl]

set mode $::env(MODE)
set handoff $build/handoff
read_db $build/6_final.odb
read_spef $handoff/farad_mle.spef

# With the tree marked as built, each port budget counts from the register
# nearest the mean clock arrival at SS, and write_sdc names that register, so
# the written file sources nothing.
set ::clock_tree_built 1
read_constraints constraints/farad_mle.$mode.sdc
write_sdc -no_timestamp $handoff/farad_mle_$mode.sdc
