set clk_period 1111
set tck_period 40000
source constraints/clocks.tcl

# functional mode: no scan shift, no test bypass of resets and clock gates
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports_at_speed.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
