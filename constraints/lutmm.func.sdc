# Coaming-LUTMM top level, functional mode

# clk_core
create_clock -name clk_core -period 833.33 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en at 0 because the chains only shift in scan mode.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# clock references at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival pclk]

# weights, both rows
set weight_inputs [get_ports {wt_n_valid wt_n_plane[*] wt_n_scale[*] wt_n_zero[*] wt_s_valid wt_s_plane[*] wt_s_scale[*] wt_s_zero[*]}]
set_input_delay {*}$core_reference -max 330 $weight_inputs
set_input_delay {*}$core_reference -min 0 $weight_inputs
set_output_delay {*}$core_reference -max 330 [get_ports {wt_n_ready wt_s_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {wt_n_ready wt_s_ready}]

# activations
set_input_delay {*}$core_reference -max 420 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core_reference -max 420 [get_ports act_ready]
set_output_delay {*}$core_reference -min 0 [get_ports act_ready]

# results
set_output_delay {*}$core_reference -max 375 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_reference -max 375 [get_ports res_credit]
set_input_delay {*}$core_reference -min 0 [get_ports res_credit]

# scan
# The flow puts the pclk domain's flops on the top's last chain, so that chain's ports are timed
# against pclk, which clocks both of its ends, and every other chain against clk_core
set core_chain_in [get_ports scan_en]
set core_chain_out {}
for {set chain 0} {$chain < 215} {incr chain} {
  lappend core_chain_in [get_ports "scan_in\[$chain\]"]
  lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 400 $core_chain_in
set_input_delay {*}$core_reference -min 0 $core_chain_in
set_output_delay {*}$core_reference -max 400 $core_chain_out
set_output_delay {*}$core_reference -min 0 $core_chain_out

set pclk_chain_in [get_ports {scan_in[215]}]
set pclk_chain_out [get_ports {scan_out[215]}]
set_input_delay {*}$apb_reference -max 400 $pclk_chain_in
set_input_delay {*}$apb_reference -min 0 $pclk_chain_in
set_output_delay {*}$apb_reference -max 400 $pclk_chain_out
set_output_delay {*}$apb_reference -min 0 $pclk_chain_out

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_reference -max 2000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Bound the crossings from clk_core to pclk by one clk_core period, so that each bit of a Gray-coded count
# and each synchronized flag lands within a source cycle; the clocks are asynchronous, so hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Bound the crossings from pclk to clk_core by one clk_core period; the held configuration words and the
# request flags are synchronized or qualified in the core, and the clocks are asynchronous, so hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Bound the asynchronous core reset to its synchronizer by one clk_core period; it has no clock, so no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Bound the asynchronous APB reset to its synchronizer by one pclk period; it has no clock, so no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
