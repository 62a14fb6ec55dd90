# Coaming-LUTMM tile, functional mode

# clk_core
create_clock -name clk_core -period 833.33 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# clk_core reference at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# weight edge inputs
set weight_inputs [get_ports {wt_valid wt_plane[*] wt_scale[*] wt_zero[*]}]
set_input_delay {*}$core_reference -max 380 $weight_inputs
set_input_delay {*}$core_reference -min 0 $weight_inputs

# weight edge scan
set_input_delay {*}$core_reference -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# command bus from the spine
set command_inputs [get_ports {cmd_* core_reset}]
set_input_delay {*}$core_reference -max 400 $command_inputs
set_input_delay {*}$core_reference -min 0 $command_inputs

# row ready from the sequencer
set_input_delay {*}$core_reference -max 500 [get_ports wt_ready]
set_input_delay {*}$core_reference -min 0 [get_ports wt_ready]

# scan enable from the west edge
set_input_delay {*}$core_reference -max 700 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# partial results to the spine
set part_outputs [get_ports {part_valid part_data[*]}]
set_output_delay {*}$core_reference -max 500 $part_outputs
set_output_delay {*}$core_reference -min 0 $part_outputs
