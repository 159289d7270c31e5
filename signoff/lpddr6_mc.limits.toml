# LPDDR6 channel slice: limits from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 1.5

# controller and register-port clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.125
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# fabric, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PHY, south edge
[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan, west edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# drivers and loads on every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# peak throughput, 32 bytes per cycle
[[goal]]
figure = "bench_peak_bytes_per_cycle"
min = 30.4

# read latency on an open-row hit without contention
[[goal]]
figure = "bench_read_command_cycles"
max = 7

[[goal]]
figure = "bench_read_return_cycles"
max = 5

# outline at 50% starting utilization, 367.956 x 77.490 um
[[goal]]
figure = "die_area_um2"
max = 28520
