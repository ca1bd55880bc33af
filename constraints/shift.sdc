# CLOCKS
# The bounds below are one period of the core clock in func mode, which the speed grade gives in ps.
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000}]
# Both clocks come from the tester's shift clock in this mode, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The chains shift in this mode, so scan_en holds 1.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# CORE PORTS
set core_inputs [get_ports {fmv_valid fmv_data[*] res_ready win_valid win_last win_addr[*] win_data[*] patch_valid patch_last patch_data[*] src_valid src_last src_data[*] scan_en scan_in[*]}]
set core_outputs [get_ports {fmv_ready res_valid res_data[*] win_ready patch_ready src_ready scan_out[*]}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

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
