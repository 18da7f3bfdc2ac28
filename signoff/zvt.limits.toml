# Yambio-ZVT trigger engine: specification limits

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 placed cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 9.0 }

# Clocks
[timing]
max_delay_ns = 0.941

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports
[[timing.port]]
name      = ["cl_*", "seg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]
load_ff   = 20.0

[[timing.port]]
name      = ["ring_en", "ring_update", "ring_in", "ring_out"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and fixed decision latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_kcluster"
max    = 1000

[[goal]]
figure = "bench_min_decision_latency"
min    = 2304

[[goal]]
figure = "bench_max_decision_latency"
max    = 2304

# Outline fixed at RTL freeze: 53% starting utilization at 1.6:1 gives a die
# of 210.276 x 133.110 um
[[goal]]
figure = "die_area_um2"
max    = 27990
