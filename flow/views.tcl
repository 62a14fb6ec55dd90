# Abstract of a level from its routed database
# Its timing views come from flat timing of its final netlist and parasitics (flow/tile_views.mk).
source flow/kit.tcl

set views $build/views
file mkdir $views
read_kit slow
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: $views/$design.lef"
