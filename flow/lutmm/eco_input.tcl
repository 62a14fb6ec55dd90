# Top ECO, second round: the delay cells of input paths, sized on the extracted ECO result
#
# The ECO stage sizes these cells on the route stage's parasitics, where the nets that it adds (hold
# buffers, clock slew buffers) have none, so it reads some input paths faster than they are: on
# top-route-7 act_valid to u_distributor.beat_q[3] read over 50 ps of setup there and 26.3 ps extracted,
# and the flat hierarchy's port reference lies about 40 ps later than the top's own (review row P-5),
# so flat timing missed by 15.4 ps. This round extracts the ECO's routed result, sizes the same cells on
# it, and routes only what changed.
source flow/kit.tcl
source flow/lutmm/eco_mend.tcl
source flow/lutmm/eco_route.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own that writes only the parasitics
if {[info exists ::env(ECO_INPUT_EXTRACT)]} {
  read_checkpoint $build/eco.odb 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  puts "eco_input: parasitics of the ECO's result in $build/eco.spef"
  exit
}
set ::env(ECO_INPUT_EXTRACT) 1
exec openroad -no_init -no_splash -exit flow/lutmm/eco_input.tcl >& $build/logs/eco_input_extract.log
unset ::env(ECO_INPUT_EXTRACT)

read_checkpoint $build/eco.odb 1
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
report_stage eco_input_before

set before [net_pins]
set places_before [inst_places]
global_route -start_incremental

# Every clock buffer is routed and extracted by now, so no register is left out
set ::clock_mended_registers {}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
mend_input_setup 50.0 10.0
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

set touched [rip_touched $before $places_before eco_input]
global_route -end_incremental
if {$touched > 0} {
  route_ripped eco_input [file join $build logs eco_input.log] $build/reports/eco_input_drc.rpt
}

# The resized cells' nets keep the parasitics of the cells that they had; the final stage extracts anew
report_stage eco_input
write_checkpoint eco_input
