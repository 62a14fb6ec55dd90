# Abstract of the top
source flow/kit.tcl

file mkdir $build/views
read_kit [list slow]
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
puts "views: $build/views/$design.lef"
