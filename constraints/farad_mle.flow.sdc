source [file join [file dirname [info script]] farad_mle.func.sdc]

# SCAN ENABLE
# The flow frees scan_en again, so that hold repair also sees the shift paths
# into the SI pins. Its setup is left untimed here, because scan_en is static
# in functional operation and the shift mode times it at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
