# Top detailed placement and setup repair
source flow/kit.tcl
source flow/lutmm/latency.tcl

read_checkpoint $build/place.odb
model_tile_latency

# Repair the top's nets to a 150 ps transition (18% of the period) in place of the library's 320 ps:
# at 320 ps the placement repair left wires of about 200 um between buffers, whose 210 ps slews cost
# the sequencer's ready to tile 15 44 ps of setup (top placement record, top-place-7). The later stages
# keep the library's limit.
set_max_transition 150 [current_design]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# repair setup on the placed design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
write_checkpoint detail_place
