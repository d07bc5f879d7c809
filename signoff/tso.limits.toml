# tso base revision: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# per active macro at the final clock, estimates for ir analysis
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeram_256x64 = 0.8
fakeregfile_128x64 = 0.6

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.98
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# dma input stream
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.343]
output_ns = [0.0, 0.343]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# crypto output stream
[[timing.port]]
name = ["cry_*"]
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.392]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# completions
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ahb-lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports in functional mode, every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency
[[goal]]
figure = "bench_psp64k_cycles"
max = 1160

[[goal]]
figure = "bench_max_first_beat_cycles"
max = 14

# outline fixed at rtl freeze: die 552.509 x 141.127 um from 52% starting utilization at 4:1
[[goal]]
figure = "die_area_um2"
max = 77974
