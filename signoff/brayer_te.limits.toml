kind = "block"
kit = "asap7"

# a ceiling at twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% at 1.25 times the workload power
ir_drop_pct = 2.4

# core clock and test clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "func_sw_off", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["tck"]
modes = ["func", "func_sw_off", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz on every chain, TAP flops included
[[timing.clock]]
name = ["tck"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# UniPro segment ports
[[timing.port]]
name = ["link*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# work entries
[[timing.port]]
name = ["wq_*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AXI read and write masters
[[timing.port]]
name = ["axi_*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.555]

# every other port, and drivers and loads for all
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
# SRAM power estimates, added to each macro's own view
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.5 }

[routing]
top_layer = "M7"

# one word per cycle on every link, each way, with eight-word segments (the workload run)
[[goal]]
figure = "bench_link_words_per_cycle"
min = 1.0

# one word per cycle on every link, each way, all four at once, at every segment length
# from 8 to 31 words: the least rate of the bench's sweep run (sends of whole buffers cut
# into segments, receives with one, two and four connections interleaved on each link)
[[goal]]
figure = "bench_sweep_words_per_cycle"
min = 1.0

# entry acceptance to first segment word, AXI read latency excluded
[[goal]]
figure = "bench_entry_to_segment_cycles"
max = 8

# outline of the frozen RTL: 3:2 die at 56% starting utilization, 244.08 x 162.0 um
[[goal]]
figure = "die_area_um2"
max = 39541
