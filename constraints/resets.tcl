# rst_n and trst_n are asserted with no clock and released through reset_sync, so every path
# from them is bounded to one period of their own clock and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
