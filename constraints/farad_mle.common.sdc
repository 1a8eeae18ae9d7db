# CLOCK MARGINS
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have only a typical view, so their own delays get 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# CORE CLOCK: REQUEST PORT
set request [get_ports {req_valid req_source* req_group* req_iif* req_tag*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $request
set_input_delay {*}$core_outside -min 0 $request

# CORE CLOCK: RESPONSE PORT
set response [get_ports {rsp_valid rsp_tag* rsp_rlp* rsp_class* rsp_action*}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $response
set_output_delay {*}$core_outside -min 0 $response

# CORE CLOCK: SCAN PORTS
# Chains 0 to 14 belong to the core clock. The scan pins get the budgets of the request and response ports.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# CONTROL CLOCK: CONTROL PORT
set control_in [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set control_out [get_ports {ctl_ack ctl_rdata* ctl_irq}]
set_input_delay {*}$ctl_outside -max 2000 $control_in
set_input_delay {*}$ctl_outside -min 0 $control_in
set_output_delay {*}$ctl_outside -max 2000 $control_out
set_output_delay {*}$ctl_outside -min 0 $control_out

# CONTROL CLOCK: SCAN PORTS
set ctl_scan_in [get_ports {scan_in[15]}]
set ctl_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$ctl_outside -max [expr {0.40 * $ctl_period}] $ctl_scan_in
set_input_delay {*}$ctl_outside -min 0 $ctl_scan_in
set_output_delay {*}$ctl_outside -max [expr {0.45 * $ctl_period}] $ctl_scan_out
set_output_delay {*}$ctl_outside -min 0 $ctl_scan_out

# SCAN ENABLE
# scan_en is timed against the core clock alone. Its paths into the control domain fall under the crossing bound below.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable

# RESETS
set core_reset [get_ports rst_n]
set ctl_reset [get_ports ctl_rst_n]
set_input_delay {*}$core_outside 0 $core_reset
set_input_delay {*}$ctl_outside 0 $ctl_reset
# rst_n is asynchronous and meets a two-flop synchronizer, or the bypass in scan mode. Its delay is bounded to one core period and it has no hold check.
set_max_delay -ignore_clock_latency $core_period -from $core_reset
set_false_path -hold -from $core_reset
# ctl_rst_n is asynchronous in the same way, bounded to one control period.
set_max_delay -ignore_clock_latency $ctl_period -from $ctl_reset
set_false_path -hold -from $ctl_reset

# CLOCK CROSSINGS
# The two clocks are asynchronous. Every crossing is a synchronizer or data held stable under a synchronized handshake, so its delay is bounded to one core period and it has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
# The core loads the staging fields no earlier than the third core edge after the request rises, behind two synchronizer stages, and they stay still until the command ends. Their path through the encoders is bounded to two core periods.
set ctl_staging [get_cells {u_table_port.u_ctl_port.stage_words*_reg u_table_port.u_ctl_port.stage_address*_reg
                            u_table_port.u_ctl_port.stage_table*_reg u_table_port.u_ctl_port.inject_*_reg
                            u_table_port.u_ctl_port.command_op*_reg u_table_port.u_ctl_port.command_clear_reg
                            u_table_port.u_ctl_port.command_miss_action*_reg}]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $ctl_staging -to [get_clocks core_clk]
# The same one-period bound applies from the core clock to the control clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]

# STAGING MULTICYCLE PATH
set staging_word [get_cells {u_table_port.u_core_cmd.stage_word*_reg}]
set staging_address [get_cells {u_table_port.u_core_cmd.stage_addr*_reg}]
set write_data [get_pins {u_ram_*.u_macro/wd_in*}]
set macro_address [get_pins {u_ram_*.u_macro/addr_in*}]
# The core staging word is stable from two edges before to one edge after every macro write edge, which the assertion in mle_core_cmd checks in every simulation. So its paths to wd_in take two cycles and have no hold check.
set_multicycle_path -setup 2 -from $staging_word -to $write_data
set_false_path -hold -from $staging_word -to $write_data
# The staging address into the address multiplexers is held by the same rule.
set_multicycle_path -setup 2 -from $staging_address -to $macro_address
set_false_path -hold -from $staging_address -to $macro_address
