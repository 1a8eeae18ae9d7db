yosys -import
package require json

set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Only the flops, clock gates and macros are read, as black boxes.
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $::env(MACRO_MASTERS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# ELABORATION
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
read_slang --top $top -D SYNTHESIS --ignore-assertions -G ENTRIES_PER_BUCKET=$::env(ENTRIES_PER_BUCKET) \
  {*}[dict get $design files]
hierarchy -check -top $top
yosys proc
flatten
opt_clean
yosys delete {t:$memwr_v2} {t:$memrd_v2} {t:$meminit_v2} {t:$mem_v2}

# TAPS
# Each input of the response unit that the metal change reads must be the
# register bit that eco/rpf/metal.tcl taps. Only wires are selected, so the
# proof stands on the connections alone.
foreach {input register} {
  bucket_hit           u_probe.u_bucket_delay.stage[111]
  bucket_entry[9:0]    u_probe.u_bucket_delay.stage[93:84]
  overflow_hit         u_probe.overflow_hit
  overflow_entry[9:0]  u_probe.overflow_entry[9:0]
  star_found           u_result_delay.stage[209]
  star_entry[9:0]      u_result_delay.stage[191:182]
  walk_ded             u_result_delay.stage[180]
  probe_ded            u_probe.probe_ded
} {
  yosys sat -prove u_response.$input $register -verify w:u_response.*
  log "tap u_response.$input is $register"
}
