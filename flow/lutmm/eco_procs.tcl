# Procedures of the top's ECO rounds

# Sizes of the inverter and buffer families, smallest first
set ::eco_families {
  INV {INVxp33 INVxp67 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
}

# The worst slew at the tile input pins of a net
proc tile_pin_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "lutmm_tile"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Drivers of tile input pins over a slew bar (ps), upsized within their family
# Sign-off at the top reads the tile's timing model, whose pins carry no slew limit, while the cells
# behind them keep the kit's 320 ps. Flat timing of top-route-5 read 78 tile cells over that limit at SS,
# up to 369 ps, each a delay cell beside a command input that one INVx2 of a command stage drives to
# the four tiles of a pair. The bar leaves room for the wire inside the tile.
proc mend_tile_pin_slew {bar} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lutmm_tile"] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $bar} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set resized 0
  set left {}
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set before [tile_pin_slew $net]
    if {[llength $driver] != 1} {
      lappend left "$name (no single cell driver)"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(INV|BUF)(x[^_]+)_(ASAP7_75t_[A-Z]+)$} $master -> family size flavour]} {
      lappend left "$name (driver $master)"
      continue
    }
    set sizes [dict get $::eco_families $family]
    set index [lsearch -exact $sizes $family$size]
    set chosen $master
    foreach bigger [lrange $sizes [expr {$index + 1}] end] {
      set lib_cell [get_lib_cells -quiet */${bigger}_$flavour]
      if {$lib_cell eq ""} {
        continue
      }
      replace_cell $cell [get_name [lindex $lib_cell 0]]
      set chosen ${bigger}_$flavour
      if {[tile_pin_slew $net] <= $bar} {
        break
      }
    }
    set after [tile_pin_slew $net]
    puts [format "eco: %s drives tile pins at %.1f ps, %s -> %s, now %.1f ps" \
      $name $before $master $chosen $after]
    incr resized
    if {$after > $bar} {
      lappend left [format "%s (%.1f ps with %s)" $name $after $chosen]
    }
  }
  puts "eco: $resized tile pin drivers upsized for slew over $bar ps"
  if {[llength $left] > 0} {
    error "eco: [llength $left] nets into tiles still over $bar ps: [lrange $left 0 9]"
  }
}

# Worst hold slack of the paths through a pin
proc hold_through {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Delay cells on input paths with little setup slack, made as small as hold allows
# Hold repair puts delay cells on branches of an input's cone where setup is short too: on top-route-5,
# act_valid to u_distributor.beat_q[2] went through an HB4 that hold repair had put there. Each delay cell
# on the worst setup path of an input endpoint under the setup bar takes the smallest size that keeps
# every path through it at least hold_margin of hold.
proc mend_input_setup {setup_bar hold_margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs] -slack_max $setup_bar \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [regexp {^HB[0-9]xp67_} [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set shrunk 0
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    regexp {^HB([0-9])xp67_(ASAP7_75t_[A-Z]+)$} $master -> size flavour
    set output [get_pins $name/Y]
    set hold_before [hold_through $output]
    set chosen $master
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      set candidate HB${smaller}xp67_$flavour
      replace_cell $cell $candidate
      if {[hold_through $output] >= $hold_margin} {
        set chosen $candidate
        break
      }
    }
    if {$chosen ne [get_property $cell ref_name]} {
      replace_cell $cell $master
      set chosen $master
    }
    if {$chosen ne $master} {
      incr shrunk
    }
    puts [format "eco: input path delay cell %s %s -> %s, hold through it %.1f -> %.1f ps" \
      $name $master $chosen $hold_before [hold_through $output]]
  }
  puts "eco: [dict size $cells] delay cells on input paths under $setup_bar ps of setup, $shrunk made smaller"
  return $shrunk
}

# A delay cell ahead of each endpoint that repair left under the hold margin
proc mend_hold {cell margin} {
  set mended 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
  puts "eco: $mended hold endpoints mended with $cell"
  return $mended
}

# Clock pins over the clock slew limit (60 ps at TT): a buffer ahead of them at their middle. On the
# routed clock nets the slew at SS is about that at TT, since the wire sets it, so the bar is 55 ps at
# SS: top-route-4's sign-off read 68.5 ps at TT on u_sequencer.accepted_q[1], whose 70 ps at SS the
# stage's earlier bar of 80 ps let through. The first sign-off run found one leaf of the sequencer's
# registers at 102 ps (TT), and the same registers 51 ps ahead of the mean, over the port skew limit;
# the buffer delays them too.
proc mend_clock_slew {limit cell} {
  set loads {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "lutmm_tile"} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set block [ord::get_db_block]
  set mended 0
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + double($px) / [llength $pins]}]
      set y [expr {$y + double($py) / [llength $pins]}]
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
      -buffer_name clock_slew_mend_$mended -net_name clock_slew_mend_net_$mended
    # The global router gives a short new net guides on M1 and M2 only, below the clock layers, where
    # the detailed router leaves a clock net without wire and without marker, so the buffer's own net
    # is routed as a signal net
    set pin [lindex $pins 0]
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    [$iterm getNet] setSigType SIGNAL
    puts "eco: [llength $pins] clock pins on $net over $limit ps, a $cell ahead of them"
    incr mended
  }
  puts "eco: $mended clock nets mended for slew"
  return $mended
}
# Each net's pins with their cells' places and masters, to find the nets that the edits touch, move or
# resize (a resized cell keeps its place, but its pins' shapes change)
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient][[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [join [$inst getLocation] ,][$inst getOrient][[$inst getMaster] getName]
  }
  return $places
}

# Rip up every net whose pins changed or moved, and the nets of every cell within 2 um of a new, moved or
# resized cell, whose pins the router otherwise finds without access (DRT-1231), except the nets in
# ::eco_kept_nets whose pins are unchanged. Returns the number of cells touched.
set ::eco_kept_nets {}
proc rip_touched {before places_before stage} {
  set block [ord::get_db_block]
  set after [net_pins]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [join [$inst getLocation] ,][$inst getOrient][[$inst getMaster] getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set touched $name 1
    }
  }
  puts "$stage: [dict size $touched] cells new, moved or resized"

  set margin [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $touched [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set near_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set near_nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  set ripped 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    if {$changed || ([dict exists $near_nets $name] && $name ni $::eco_kept_nets)} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
  }
  puts "$stage: $ripped nets ripped up"
  return [dict size $touched]
}

# Detailed route of the ripped nets; fail on a wire stub on a tile's outline before or after, on any
# router marker and on any net with pins and no wire, which the router can leave without a marker
proc route_ripped {stage drc_report} {
  set block [ord::get_db_block]
  tile_pin_stubs $stage
  detailed_route -output_drc $drc_report -verbose 1
  tile_pin_stubs $stage
  global_connect

  set report [open $drc_report]
  set markers [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
  puts "$stage: the router ended with $markers markers"
  if {$markers > 0} {
    error "$stage: $markers router markers in $drc_report"
  }

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "$stage: [llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
  }
}

# Run one part of the ECO stage in an OpenROAD session of its own, and print its summary lines. Each
# round and each extraction reads its database afresh, and extraction drops the router's patches from
# the database in memory.
proc eco_session {part log} {
  set ::env(ECO_PART) $part
  set failed [catch {exec openroad -no_init -no_splash -exit flow/lutmm/eco.tcl >& $log} message]
  unset ::env(ECO_PART)
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(eco|eco_[0-9]|watch|clock|==|worst|tns|checkpoint)} $line]} {
      puts $line
    }
  }
  if {$failed} {
    puts [join [lrange $lines end-20 end] "\n"]
    error "eco: $part failed ($message), log $log"
  }
}

# Extracted parasitics for the routed nets, and estimates from the global router for every net that an
# edit adds or changes from here on. Without the estimates, a new clock slew buffer's net read 24 ps
# early (top-route-7). The detailed placer is set up first: inserting a buffer in this mode legalizes it,
# which crashed before it was.
proc load_parasitics {spef} {
  detailed_placement
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # Read the constraints again, since they take each port's reference from the registers' mean clock
  # arrival when they are read: read before the parasitics, the input paths read about 8 ps more setup
  # and 11 ps less hold than sign-off gives them (top-route-9)
  read_constraints
}

# Setup and hold slack of the input paths that missed in earlier builds
proc report_watch {tag} {
  set watched {
    wt_n_valid u_sequencer.accepted_q[0]$
    act_valid u_distributor.beat_q[2]$
    act_valid u_distributor.beat_q[3]$
  }
  foreach {port prefix} $watched {
    set cell ""
    foreach candidate [get_cells *] {
      if {[string first $prefix [get_full_name $candidate]] == 0} {
        set cell $candidate
      }
    }
    if {$cell eq ""} {
      error "eco: no register named $prefix*"
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay $delay] 0]
      if {$path eq ""} {
        error "eco: no $delay path from $port to [get_full_name $pin]"
      }
      lappend slacks [get_property $path slack]
    }
    puts [format "watch %s: %s to %s, setup %.1f ps, hold %.1f ps" \
      $tag $port [get_full_name $cell] {*}$slacks]
  }
}
