# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# clock tree
# every pin of the tree, clock gates and SRAM clock pins included, keeps within 250 ps at every
# corner, so that the gated branches stay as sharp as the registers' own clock pins
set_max_transition 0.25 -clock_path [get_clocks {core_clk cfg_clk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean register clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# clock crossings
# commit requests cross through two-stage synchronizers and the shadow set holds still while a
# commit is pending, so the asynchronous path is only bounded, below one core_clk period at 165 MHz
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# status and the commit acknowledge return through two-stage synchronizers, bounded alike
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the asynchronous clocks have no fixed edge relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# nor on the return path into cfg_clk, for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# resets
# core_rst_n is asserted asynchronously and has no clock, so its delay to every reset pin is bounded
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n]
# the reset synchronizer times the release, and in test mode the reset changes only while the
# clocks are stopped, so removal from the port is not checked
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asserted asynchronously and has no clock, so its delay to every reset pin is bounded
set_max_delay 6.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# the reset synchronizer times the release, and in test mode the reset changes only while the
# clocks are stopped, so removal from the port is not checked
set_false_path -hold -from [get_ports cfg_rst_n]

# scan chains, 0 to 14 in core_clk and 15 in cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -max 10.0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -max 10.0 [get_ports {scan_out[15]}]
