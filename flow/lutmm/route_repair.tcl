# Top setup repair on the routed wires by flavour swaps
source flow/kit.tcl
source flow/lutmm/routing.tcl
source flow/lutmm/eco_procs.tcl

read_checkpoint $build/route.odb 1
set block [ord::get_db_block]

# Reroute the signal nets of any marker that the route stage's router left
# The router can end with a marker or two between a signal and a supply stripe. Their signal nets are
# ripped up and routed again; route_ripped fails on any marker, stub or unrouted net that remains.
set report [open $build/reports/route_drc.rpt]
set text [read $report]
close $report
set markers [llength [regexp -all -inline -line {^violation type:} $text]]
puts "route: the router ended with $markers markers"
if {$markers > 0} {
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getName] ni $names} { lappend names [$net getName] }
  }
  if {![llength $names]} {
    error "route: $markers router markers and no signal net of theirs in $build/reports/route_drc.rpt"
  }
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  puts "route: [llength $names] nets of the markers ripped up ([join $names {, }])"
  route_ripped route_repair $build/reports/route_repair_drc.rpt
  # The stage's database starts from these wires, not from the route stage's
  write_db $build/route_rerouted.odb
  set routed_source $build/route_rerouted.odb
} else {
  set routed_source $build/route.odb
}

# Fail on any wire stub that the route stage left on a tile's outline
tile_pin_stubs route

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage route

# Swap cells on failing paths to a faster flavour only. The flavours share footprint and pins,
# so every wire stays as routed; a rerouting pass here crashed the detailed router.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -match_cell_footprint

# Swap the driver of each pin over its slew limit to SLVT, which leaves the wires as they are
report_check_types -max_slew -violators > $build/reports/route_slew.rpt
set report [open $build/reports/route_slew.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      puts "route_repair: $pin_name over its slew limit, [$inst getName] now ${cell}_ASAP7_75t_SL"
    }
  }
}
close $report
report_stage route_repair

# Extraction dropped the router's patches, so apply the swaps to a fresh copy of the routed database,
# rerouted nets included
set routed [odb::dbDatabase_create]
odb::read_db $routed $routed_source
set routed_block [[$routed getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
    incr swaps
  }
}
puts "route_repair: $swaps cells swapped to a faster flavour"
odb::write_db $routed $build/route_repair.odb
file delete -force $build/route_rerouted.odb
puts "checkpoint $build/route_repair.odb from $routed_source"
