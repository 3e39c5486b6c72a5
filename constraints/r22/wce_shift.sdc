# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks cfg_clk]

# test controls
# test mode bypasses the reset synchronizers, so the reset ports reach every flip-flop directly
set_case_analysis 1 [get_ports test_mode]
# shift holds scan_en high, which selects the scan data pins and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets inactive while it shifts, and test mode takes them past the
# synchronizers to every flip-flop, so they are constant in this mode
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

source [file join [file dirname [info script]] wce_common.sdc]

# stream ports
set stream_inputs [get_ports {tile_valid tile_data[*] tile_last load_valid load_data[*] load_last res_ready}]
set stream_outputs [get_ports {tile_ready load_ready res_valid res_data[*] res_last}]
set_input_delay {*}$core -min 0.0 $stream_inputs
set_input_delay {*}$core -max 10.0 $stream_inputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set_output_delay {*}$core -max 10.0 $stream_outputs

# register port
set_input_delay {*}$cfg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg -max 10.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
