source [file join [file dirname [info script]] open.tcl]

# This session only extracts. Its database is never written, since extraction
# drops the router's patches from it.
read_db $::env(POST_INPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(POST_SPEF)
