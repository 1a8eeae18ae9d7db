# CLOCKS
set core_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 840}]
set ctl_period 5000
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

# TEST INPUTS
# Functional mode holds scan_mode low, so the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] farad_mle.common.sdc]
