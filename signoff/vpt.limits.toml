# bazaar-vpt block specification: targets held by sign-off

kind = "block"
kit = "asap7"

# planned 80,000 placed cells; ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full clock, per instance
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# clocks by mode: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets: external share of the period of the port's clock
[[timing.port]]
name = ["rq_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tw_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["l2_*", "ds_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one quad per lane per clock while lookups hit
[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

# hit latency without bank conflicts
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

# outline fixed at RTL freeze: die 246.942 x 154.440 um, 1.6:1, 60% at the floorplan
[[goal]]
figure = "die_area_um2"
max = 38140
