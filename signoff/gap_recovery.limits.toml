# Gap-recovery scheduler and fill merger: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this is the ceiling, twice that
cells = 96000

[limits]
ir_drop_pct = 2.0

# seven-metal stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power assumed by the statement of work
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# register ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# feed input, west edge
[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# output stream, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# fill stream and snapshot link, north edge
[[timing.port]]
name = ["fill_*", "snap_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# rewinder requests, north edge
[[timing.port]]
name = "rewind_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# register ring, south edge, on the ring clock
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained line rate: one 128-bit beat per 1,111 ps cycle
[[goal]]
figure = "bench_feed_gbps"
min = 115.0

# in-order packet, input beat to output beat, output idle
[[goal]]
figure = "bench_idle_latency_cycles"
max = 7

# outline fixed at RTL freeze: 237.6 x 150.12 um die around a 1.6:1 core at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35700
