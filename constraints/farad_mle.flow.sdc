source [file join [file dirname [info script]] farad_mle.func.sdc]

# SCAN ENABLE
# The flow frees scan_en again, so that hold repair also sees the shift paths
# into the SI pins. Its setup at the functional period is cut, because scan_en
# is held low in functional operation. The shift mode times its setup at the
# 10 ns test clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
