# pingo_slice: the node-slice partition, eight instances in pingo_gse
kind = "block"
kit = "asap7"

# one slice at synthesis; sign-off holds it to 1.5 times this count
cells = 46000

# 0.5% of the 3% static drop budget; the top level holds the other 2.5%
[limits]
ir_drop_pct = 0.5

# partitions route on M1 to M6 and bring their supplies out on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# IR analysis: 3 mW per single-port macro, 4 mW per two-port macro
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

# outline at RTL freeze: 136.08 x 90.18 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12272
