source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]

# work entries
set_input_delay {*}$core_clock -max 500 [get_ports -filter "direction == input" wq_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" wq_*]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" wq_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" wq_*]

# axi read and write masters
set_input_delay {*}$core_clock -max 610 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_clock -max 555 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" axi_*]

# unipro segment ports
set_input_delay {*}$core_clock -max 445 [get_ports -filter "direction == input" link*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" link*]
set_output_delay {*}$core_clock -max 445 [get_ports -filter "direction == output" link*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" link*]

# reset, power control, scan and test mode at 40% of the core period
set_input_delay {*}$core_clock -max 445 [get_ports {rst_n pwr_sw_good scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n pwr_sw_good scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports {pwr_sw_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {pwr_sw_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]

# tap at 40% of the tck period
set_input_delay {*}$test_clock -max 16000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi trst_n}]
# chain 5 ends on tck flops, so its output follows tck
set_output_delay {*}$test_clock -max 16000 [get_ports {tdo scan_out[5]}]
set_output_delay {*}$test_clock -min 0 [get_ports {tdo scan_out[5]}]
