set clk_period 1111
source constraints/clocks.tcl

# functional mode: no scan shift, no test bypass of resets and clock gates
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# links 2 and 3 isolated: power_ctrl holds iso_enable high, so the B pin of every clamp
# (its inverse) is held low and no path from the strip reaches always-on logic
set_case_analysis 0 [get_pins {u_link2_clamp.g_bit*.u_and/B u_link3_clamp.g_bit*.u_and/B}]

source constraints/ports_at_speed.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
