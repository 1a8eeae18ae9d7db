kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.840

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_256x32 = 0.8 }

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline from RTL freeze: the frozen netlist's standard cells and macros at
# 52% starting utilization, 2:1, give a die of 297.16 x 152.28 um (45,252 um2).
# The bound leaves 1% for a re-synthesis of the same RTL.
[[goal]]
figure = "die_area_um2"
max = 45700
