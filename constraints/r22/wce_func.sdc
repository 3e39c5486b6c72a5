# clocks
# the 165 MHz grade, unless CORE_PERIOD names the 148.5 MHz grade's 6.734 ns
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 6.06}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks cfg_clk]

# test controls
# functional operation holds test_mode low, which selects the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# functional operation holds scan_en low, so no flip-flop shifts and every clock gate follows
# its own enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wce_common.sdc]

# tile stream
set_input_delay {*}$core -min 0.0 [get_ports {tile_valid tile_data[*] tile_last}]
set_input_delay {*}$core -max 2.7 [get_ports {tile_valid tile_data[*] tile_last}]
set_output_delay {*}$core -min 0.0 [get_ports tile_ready]
set_output_delay {*}$core -max 2.7 [get_ports tile_ready]

# load stream
set_input_delay {*}$core -min 0.0 [get_ports {load_valid load_data[*] load_last}]
set_input_delay {*}$core -max 3.4 [get_ports {load_valid load_data[*] load_last}]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]
set_output_delay {*}$core -max 3.4 [get_ports load_ready]

# result stream
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_input_delay {*}$core -max 3.0 [get_ports res_ready]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -max 3.0 [get_ports {res_valid res_data[*] res_last}]

# register port
set_input_delay {*}$cfg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg -max 10.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg -max 10.0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# with scan_en low the scan data pins are deselected, so setup from scan_in is checked in shift
# mode alone, while hold stays checked
set_false_path -setup -from [get_ports {scan_in[*]}]
# the tester reads scan_out only in shift mode, so its setup is checked there alone, while hold
# stays checked
set_false_path -setup -to [get_ports {scan_out[*]}]
