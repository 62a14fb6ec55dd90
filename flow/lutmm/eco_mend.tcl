# ECO mends for what the top's own timing does not see, sourced by the ECO stage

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
# Port budgets count from a register at the mean clock arrival. At the top alone that is one of the
# top's own registers; over the flat hierarchy it is a tile register, 39.4 ps later at SS on top-route-5,
# where act_valid to u_distributor.beat_q[2] missed setup by 15.7 ps through an HB4 that the hold repair
# had put on one branch of its cone. Each delay cell on the worst setup path of an input endpoint under
# the setup bar takes the smallest size that keeps every path through it at least hold_margin of hold.
# A cell whose hold paths end at a register clocked through one of this stage's clock slew buffers
# (::clock_mended_registers) keeps its size: the buffer's new net has no parasitics until it is routed,
# so the stage reads that clock early. On top-route-7 the buffer ahead of u_sequencer.accepted_q[0]
# read 15.2 ps here and 38.8 ps routed, and three delay cells that this proc had shrunk to 10.6 ps of
# hold left -13.8 ps at FF in the final stage.
proc clock_mended_endpoint {pin} {
  foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 100 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [dict exists $::clock_mended_registers [get_full_name $cell]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}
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
    set mended_register [clock_mended_endpoint $output]
    if {$mended_register ne ""} {
      puts [format "eco: input path delay cell %s %s kept, hold through it %.1f ps: it reaches %s, clocked through a clock slew buffer of this stage" \
        $name $master $hold_before $mended_register]
      continue
    }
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
}
