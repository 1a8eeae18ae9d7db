[vars]
design = "build/eco/design.json"
synth = "build/eco/frozen/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# The SDC's port budgets of 40% and 45% give 322 ps in and 363 ps out here.
period = "806"

# FROZEN BASE
# Sizing and Vt swaps pass the logic comparison, and the clock tree keeps
# every buffer, gate, place and sink. Macro places are not kept here, because
# placement would also hold every standard cell that a round moves. The
# project's change count compares every macro with the base instead.
[frozen]
start = "build/eco/frozen/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# TARGETS
[[goal]]
figure = "period_ns"
max = 0.806

[[goal]]
figure = "bench_latency_cycles"
min = 26
max = 26
