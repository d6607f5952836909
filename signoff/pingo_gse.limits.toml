# pingo_gse: the walker's top level, with eight pingo_slice partitions
kind = "block"
kit = "asap7"

# the top's own logic at synthesis, slices excluded; sign-off holds it to 1.5 times this count
cells = 36000

# 2.5% of the 3% static drop budget; each partition holds the other 0.5%
[limits]
ir_drop_pct = 2.5

# the top routes on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north edge, functional mode
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sca_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gat_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# west edge, APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# test access, half the period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every other timed port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput on the benchmark mesh, from the testbench's workload run
[[goal]]
figure = "bench_elements_per_cycle"
min = 0.8

# record in to gather out without bank conflicts, from the testbench
[[goal]]
figure = "bench_gather_latency_cycles"
max = 8

# outline at RTL freeze: 561.60 x 260.82 um, the slices at 54% starting utilization in two rows of four
[[goal]]
figure = "die_area_um2"
max = 146480
