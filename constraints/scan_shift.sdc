set clk_period 10000
# the tester pulses tck with clk, because chain 5 ends on tck flops, so tck has the shift
# period and the edges of clk. Paths between the two clocks that crossings.tcl leaves
# unbounded are timed on those edges
set tck_period $clk_period
source constraints/clocks.tcl

# scan shift: resets come straight from the ports and clock gates are open. scan_en is
# left free, because held at 1 it would hold the SE pin of every clock gate that scan
# opens, and OpenSTA passes no edge through a gate whose SE is constant 1. Shift and
# capture paths are then both timed at the shift period, which covers the shift paths
set_case_analysis 1 [get_ports test_mode]

# the strip's clock gate has SE on test_mode, so its output gets a clock of its own
create_generated_clock -name strip_clk -source [get_ports clk] -divide_by 1 [get_pins u_strip_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 33 [get_clocks strip_clk]
set_clock_uncertainty -hold 8 [get_clocks strip_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks strip_clk]
}

# every port 4 ns from its clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]
set core_inputs [get_ports -filter "direction == input && name != clk && name != tck && name != tms && name != tdi && name != trst_n" *]
set core_outputs [get_ports -filter "direction == output && name != tdo && name != scan_out\[5\]" *]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$test_clock -max 4000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi trst_n}]
# chain 5 ends on tck flops, so its output follows tck
set_output_delay {*}$test_clock -max 4000 [get_ports {tdo scan_out[5]}]
set_output_delay {*}$test_clock -min 0 [get_ports {tdo scan_out[5]}]

# the reset synchronizers take rst_n and trst_n with no clock in every mode, and their
# outputs are bypassed in this one, so their own reset release has no removal check here either
set_false_path -hold -from [get_ports {rst_n trst_n}] -to [get_pins {u_core_reset_sync.stage*_reg/RESETN u_tap_reset_sync.stage*_reg/RESETN}]

source constraints/crossings.tcl
