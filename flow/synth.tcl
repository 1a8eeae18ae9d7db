yosys -import
package require json

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# LIBERTY
set libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set seq_lib [lindex [lsearch -all -inline $libs *SEQ*] 0]
set macro_libs {}
foreach macro $::env(MACRO_MASTERS) {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

foreach lib [concat $libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$include_args \
  -G ENTRIES_PER_BUCKET=$::env(ENTRIES_PER_BUCKET) {*}[dict get $design files]
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
chformal -remove
delete t:\$print

# Name each flop after the register it holds, so that the netlist, the constraints and the equivalence check agree.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# MAPPING
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD) {*}$liberty_args {*}$dont_use -constr $constraints
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
check -assert -mapped

# OUTPUT
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
