# Coffeeberry projector slice: the specification's limits, for both revisions.
kind = "block"
kit = "asap7"

# planned size is about 84,000 cells; this is a ceiling at twice that
cells = 168000

[limits]
# static drop per rail, the whole budget of this block
ir_drop_pct = 3

[timing]
# crossings between clk and hclk, and the asynchronous resets
max_delay_ns = 0.666

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["s_view_*", "m_view_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_tile_*", "m_tile_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# steady-state view-set interval, worse direction
[[goal]]
figure = "bench_viewset_cycles"
max = 1100

# first column of a new position to its first row-bank address
[[goal]]
figure = "bench_switch_cycles"
max = 8

# outline fixed at RTL freeze: die 273.24 x 211.14 um, core 268.92 x 206.82 um
[[goal]]
figure = "die_area_um2"
max = 57692
