# CLOCKS
set core_period 10000
set ctl_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

# TEST INPUTS
# Test mode holds scan_mode high, so the reset pins bypass their synchronizers.
# scan_en stays free, so that both the shift paths into SI and the capture
# paths through D are timed at the test clock, with its change between them.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] farad_mle.common.sdc]
