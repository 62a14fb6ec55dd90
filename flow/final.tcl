# Final database, netlist and parasitics
source flow/kit.tcl

read_checkpoint $build/fill.odb 1

# database, DEF and netlist before extraction, which drops the router's patches
global_connect
write_checkpoint final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Extract once and read the result at each corner, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Read the functional constraints again, as sign-off reads them, with scan_en held at 0. Each port's
# reference is taken from the registers' mean clock arrival when they are read, and read before the
# parasitics the top's report gave hold 8.8 ps worse than sign-off's.
read_sdc constraints/$design.func.sdc

report_stage final
report_clock_skew
report_clock_latency
report_power -corner slow
