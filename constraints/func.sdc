# CLOCKS
# The speed grade gives the core clock's period in ps. The base grade runs at 1000.
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in this mode, so scan_en holds 0.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# FETCH-SIDE STREAMS
set fetch_inputs [get_ports {fmv_valid fmv_data[*] win_valid win_last win_addr[*] win_data[*] patch_valid patch_last patch_data[*] src_valid src_last src_data[*]}]
set fetch_outputs [get_ports {fmv_ready win_ready patch_ready src_ready}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 450 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 450 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

# RESULT STREAM
set_input_delay {*}$core_clock -max 400 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so they get a bound of one clk period in place of a clocked budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers resolve the reset's arrival, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN DATA
set_input_delay 0 -clock clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk [get_ports {scan_out[*]}]
# Scan data moves only in shift mode, where its port budget applies. Here it is bounded like an asynchronous
# input, by one clk period, so that the chain ends stay short without a budget of their own.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No scan data is sampled in this mode, so it has no hold check either. The equivalence run holds scan_en at 0
# and proves the stitched netlist equal to the RTL, which never reads scan_in, so no state depends on it here.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS BETWEEN CLK AND REG_CLK
# reg_clk to clk carries the request into a two-flop synchronizer and the address and write data that the handshake holds, so one clk period bounds the skew between them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk carries the acknowledge into a two-flop synchronizer, the read data that the handshake holds and the core's reset state into its synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so hold between them has no meaning once the bounds above hold.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
