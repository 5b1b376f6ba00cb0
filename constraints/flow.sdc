set clk_period 1111
set tck_period 40000
source constraints/clocks.tcl

# flow view of func: scan_en is left free so that the shift paths into SI get hold repair too
set_case_analysis 0 [get_ports test_mode]

source constraints/ports_at_speed.tcl
source constraints/resets.tcl
source constraints/crossings.tcl

# scan_en is held at 0 in every at-speed mode and timed at 10 ns in scan_shift;
# the flow keeps its hold checks into SE and SI and drops its at-speed setup
set_false_path -setup -from [get_ports scan_en]
