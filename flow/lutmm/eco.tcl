# Top ECO on the routed database
source flow/kit.tcl
source flow/lutmm/clock.tcl
source flow/lutmm/routing.tcl
source flow/lutmm/eco_procs.tcl
source flow/lutmm/markers.tcl

set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "stage"}]

# Hold that the top keeps at the tiles' input pins (ps), the margin for the tile's derates that its views leave out
set tile_pin_hold_margin 20.0

# Keep the route of each net that the route stage left with a marker and route repair routed again alone,
# unless its own pins change, so that a round does not route it again among the nets that it rips up
proc keep_marker_nets {} {
  set ::eco_kept_nets {}
  foreach marker [read_markers $::build/reports/route_drc.rpt] {
    foreach name [lindex $marker 0] {
      if {$name ni $::eco_kept_nets} { lappend ::eco_kept_nets $name }
    }
  }
  puts "eco: [llength $::eco_kept_nets] nets keep route repair's route unless their pins change ($::eco_kept_nets)"
}
set delay_cells {*/HB*xp67_ASAP7_75t_*}

# Hold at the tiles' input pins with room for the tile's own on-chip variation
# The tile's timing views give each input pin's hold constraint from the tile's clock and data delays
# without derates, so the top reads hold at a tile pin without the 5% derates inside the tile. Flat timing
# of top-13 over both levels' final netlists, with sign-off's clock reference, read hold 13.4 ps under the
# top's figure on scan_in[143] into g_tile[11] at FF, and -7.2 ps at worst, where the top read +5.6 ps
# at worst: 309 weight and scan inputs into g_tile[3], g_tile[11] and g_tile[4] were under 5 ps there,
# each with at least 89 ps of setup at SS. Each tile input pin under the margin gets the delay cell ahead of
# it, as many times as needed, up to three, where its setup exceeds the bar.
proc mend_tile_pin_hold {cell margin setup_bar} {
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == lutmm_tile"] -filter "direction == input"]
  set mended 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -to $tile_pins -slack_max $margin -group_path_count 5000 \
                    -endpoint_path_count 1] {
      dict set pins [get_full_name [get_property $path endpoint]] 1
    }
    if {![dict size $pins]} { break }
    foreach name [dict keys $pins] {
      set pin [get_pins $name]
      set setup 1e9
      foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
      if {$setup < $setup_bar} {
        puts [format "eco: tile input pin %s under %.1f ps of hold keeps its path, setup %.1f ps" $name $margin $setup]
        dict unset pins $name
        continue
      }
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name tile_hold_${::part}_$mended -net_name tile_hold_net_${::part}_$mended
      incr mended
    }
    puts "eco: pass $pass, [dict size $pins] tile input pins under $margin ps of hold, a $cell ahead of each"
  }
  set left [llength [find_timing_paths -path_delay min -to $tile_pins -slack_max $margin -group_path_count 5000 \
                       -endpoint_path_count 1]]
  puts "eco: $mended delay cells ahead of tile input pins, $left pins still under $margin ps of hold"
  return $mended
}

# Round 1: repairs on the route stage's extraction
if {$part eq "round_1"} {
  read_checkpoint $build/route_repair.odb 1
  check_clock_rules
  load_parasitics $build/route.spef
  report_stage eco_before
  report_watch route
  set before [net_pins]
  set places_before [inst_places]

  # Clock pins over the clock slew limit (60 ps at TT): a buffer ahead of them at their middle. On the
  # routed clock nets the slew at SS is about that at TT, since the wire sets it, so the bar is 55 ps.
  mend_clock_slew 55.0 BUFx4_ASAP7_75t_L

  # Drivers of tile pins at most 250 ps of slew at SS, ahead of hold repair, which then sees their speed
  mend_tile_pin_slew 250.0

  # Hold at both corners with 5 ps to spare
  repair_hold
  unset_dont_use [get_lib_cells $delay_cells]
  mend_hold HB1xp67_ASAP7_75t_R 5.0
  mend_hold HB1xp67_ASAP7_75t_R 5.0
  mend_tile_pin_hold HB1xp67_ASAP7_75t_R $tile_pin_hold_margin 60.0

  # Input paths under 50 ps of setup at the top: their delay cells as small as 10 ps of hold allows
  mend_input_setup 50.0 10.0
  set_dont_use [get_lib_cells $delay_cells]
  report_watch eco_1
  detailed_placement
  check_placement -verbose

  keep_marker_nets
  rip_touched $before $places_before eco_1
  global_route -end_incremental
  route_ripped_leaving_markers eco_1 $build/reports/eco_1_drc.rpt
  write_checkpoint eco_1
  exit
}

# Markers that round 1's router left, routed again in a session of their own
if {$part eq "markers_1"} {
  read_checkpoint $build/eco_1.odb 1
  if {[reroute_markers eco_1_markers $build/reports/eco_1_drc.rpt]} {
    write_checkpoint eco_1
  }
  exit
}

# Parasitics of round 1's routed result
if {$part eq "extract"} {
  read_checkpoint $build/eco_1.odb 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_1.spef
  puts "eco: parasitics of $build/eco_1.odb in $build/eco_1.spef"
  exit
}

# Round 2: the same mends on round 1's extracted result, where every net is routed
if {$part eq "round_2"} {
  file delete $build/reports/eco_2_drc.rpt
  read_checkpoint $build/eco_1.odb 1
  check_clock_rules
  load_parasitics $build/eco_1.spef
  report_stage eco_1
  report_watch eco_1_extracted
  set before [net_pins]
  set places_before [inst_places]

  set edits [mend_clock_slew 55.0 BUFx4_ASAP7_75t_L]
  unset_dont_use [get_lib_cells $delay_cells]
  incr edits [mend_hold HB1xp67_ASAP7_75t_R 5.0]
  incr edits [mend_tile_pin_hold HB1xp67_ASAP7_75t_R $tile_pin_hold_margin 60.0]
  incr edits [mend_input_setup 50.0 10.0]
  set_dont_use [get_lib_cells $delay_cells]
  report_watch eco_2

  if {$edits > 0} {
    detailed_placement
    check_placement -verbose
    keep_marker_nets
    rip_touched $before $places_before eco_2
    global_route -end_incremental
    route_ripped_leaving_markers eco_2 $build/reports/eco_2_drc.rpt
  } else {
    puts "eco_2: no edits, round 1's routing stands"
  }
  report_stage eco
  write_checkpoint eco
  exit
}

# Markers that round 2's router left, routed again in a session of their own
if {$part eq "markers_2"} {
  read_checkpoint $build/eco.odb 1
  if {[reroute_markers eco_2_markers $build/reports/eco_2_drc.rpt]} {
    report_stage eco
    write_checkpoint eco
  }
  exit
}

# The stage: each part in a session of its own
eco_session round_1 $build/logs/eco_1.log
eco_session markers_1 $build/logs/eco_1_markers.log
eco_session extract $build/logs/eco_1_extract.log
eco_session round_2 $build/logs/eco_2.log
eco_session markers_2 $build/logs/eco_2_markers.log
