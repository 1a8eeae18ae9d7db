[vars]
design = "build/rpf/src/design.json"
synth = "build/rpf/1_synth.v"
odb = "build/rpf-base/6_final.odb"
gds = "build/rpf-base/6_final.gds"
period = "840"

# FROZEN DATABASE
# Release 1.3 is a change in metal alone, made on the spare cells of the 1.2
# database, so every cell, fill and tap stays where it was.
[frozen]
start = "build/rpf-base/frozen/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# TARGETS
[[goal]]
figure = "bench_latency_cycles"
min = 26
max = 26

# FAULTS
# Each fault edits the RTL patch of 1.3, and make then builds the patched copy
# again from it, so the bench reads the faulty RTL.
[[fault]]
patch = "eco/rpf/faults/wildcard_1022.patch"
build = "make rpf-copy"
fails = "bench"

[[fault]]
patch = "eco/rpf/faults/wildcard_pair_only.patch"
build = "make rpf-copy"
fails = "bench"

[[fault]]
patch = "eco/rpf/faults/wildcard_punt.patch"
build = "make rpf-copy"
fails = "bench"
