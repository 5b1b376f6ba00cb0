set clk_period 1111
set tck_period 40000
source constraints/clocks.tcl

# functional mode: no scan shift, no test bypass of resets and clock gates
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# links 2 and 3 isolated: every clamp holds its output low, so no path from the strip
# reaches always-on logic. The arcs through the clamps' data inputs are disabled rather
# than the clamp enable held by case analysis, because the constants would then stop
# always-on clock gates whose enables follow the strip and leave their registers untimed
set_disable_timing -from A -to Y [get_cells {u_link2_clamp.g_bit*.u_and u_link3_clamp.g_bit*.u_and}]

source constraints/ports_at_speed.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
