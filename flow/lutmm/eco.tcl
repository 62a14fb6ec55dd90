# Top ECO on the routed database
source flow/kit.tcl
source flow/lutmm/clock.tcl
source flow/lutmm/eco_mend.tcl

read_checkpoint $build/route_repair.odb 1
set block [ord::get_db_block]
# Clock nets keep the detailed router's layers of the route stage, M4 to M7, which read_checkpoint sets.
# Held to M6 and M7, or let onto M2, the rerouted roots of the register trees, which carry the tree
# builder's double-spacing rule, left 94 M1 to M3 markers against the rails (top-route-4).

# Parasitics of the routed wires, extracted before the flavour swaps, which kept every wire
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage eco_before

# Trunk buffers to SLVT, which share the LVT buffers' footprint and pins, so every wire stays. Sign-off's
# extraction gives M6 one resistance whatever the width, so the planned wide trunk gains nothing, and
# with LVT buffers the tile pins were clocked at 361 to 386 ps at SS (top-route-4); SLVT takes about
# 44 ps off every register of the hierarchy alike, since the top's register trees hang below the same
# taps.
set trunk 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(pin|west|run|middle|half_[0-9]+|column_[0-9]+)$} [$inst getName]]
      && [$inst getMaster] eq [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
    incr trunk
  }
}
if {$trunk != 14} {
  error "eco: $trunk trunk buffers found, expected 14"
}
puts "eco: $trunk trunk buffers now BUFx24_ASAP7_75t_SL"
report_tree_balance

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
set before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [join [$inst getLocation] ,][$inst getOrient][[$inst getMaster] getName]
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
}

# The pin's own net at the default rule: at double width its wire met the M7 pin in jogs that break the
# kit's rectangle-only rule (3 markers at the pin in the first sign-off run)
set pin_net [$block findNet clk_core]
$pin_net setNonDefaultRule NULL

# The tree builder's rule doubles the spacing on every layer, down to M1, where the register trees'
# root buffers' pins beside the rails broke it: the routed database of top-route-4 read 38 M1 and
# 39 M2 spacing markers in a router check of its own, and the ECO's router could not clear them. Those
# nets take the trunk's rule, double spacing on M6 and M7 only, under which their wires are clean.
set trunk_rule [$block findNonDefaultRule clock_2s]
set relaxed 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr relaxed
  }
}
puts "eco: $relaxed nets of the tree builder's rule now at the trunk's rule"

# Clock pins over the clock slew limit (60 ps at TT): a buffer ahead of them at their middle. On the
# routed clock nets the slew at SS is about that at TT, since the wire sets it, so the bar is 55 ps at
# SS: top-route-4's sign-off read 68.5 ps at TT on u_sequencer.accepted_q[1], whose 70 ps at SS the
# stage's earlier bar of 80 ps let through. The first sign-off run found one leaf of the sequencer's
# registers at 102 ps (TT), and the same registers 51 ps ahead of the mean, over the port skew limit;
# the buffer delays them too.
set ::clock_mended_registers {}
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
    foreach pin $pins {
      dict set ::clock_mended_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    incr mended
  }
  puts "eco: $mended clock nets mended for slew"
}
# Edits from here on are routed incrementally. The slew buffers went in ahead of this in top-route-3
# and top-route-4, and the global router, never told of their nets, left them without guides and the
# detailed router without wire.
global_route -start_incremental
mend_clock_slew 55.0 BUFx4_ASAP7_75t_L

# Drivers of tile pins at most 250 ps of slew at SS, ahead of hold repair, which then sees their speed
mend_tile_pin_slew 250.0

# Hold at both corners with 5 ps to spare, on the routed parasitics
repair_hold
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
mend_hold HB1xp67_ASAP7_75t_R 5.0
mend_hold HB1xp67_ASAP7_75t_R 5.0

# Input paths under 50 ps of setup at the top (the flat hierarchy's reference is 39.4 ps later): their
# delay cells as small as 10 ps of hold allows
mend_input_setup 50.0 10.0
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Rip up every net whose pins changed or moved, the pin's net, and the nets of every cell within 2 um of
# a new or moved cell, whose pins the router otherwise finds without access (DRT-1231)
set after [net_pins]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [join [$inst getLocation] ,][$inst getOrient][[$inst getMaster] getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set touched $name 1
  }
}
puts "eco: [dict size $touched] cells new, moved or resized"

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
  if {$changed || $name eq "clk_core" || [dict exists $near_nets $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
}
puts "eco: $ripped nets ripped up"
global_route -end_incremental

# Rip up the nets of every pin within 2 um of a named instance pin
proc rip_around {iterm} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set box [$iterm getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set ripped 0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] < $x0 || [$inst_box xMin] > $x1 || [$inst_box yMax] < $y0 || [$inst_box yMin] > $y1} {
      continue
    }
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin_box [$other getBBox]
      if {[$pin_box xMax] < $x0 || [$pin_box xMin] > $x1 || [$pin_box yMax] < $y0 || [$pin_box yMin] > $y1} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
  }
  return $ripped
}

# Rip up the nets around the tile pins of every net without wire
proc rip_around_tile_pins {} {
  set ripped 0
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  foreach iterm $pins {
    incr ripped [rip_around $iterm]
  }
  puts "eco: [llength $pins] tile pins on nets without wire, $ripped nets around them ripped up"
}

# The router can stop on a pin that it finds without access point (DRT-1231), on a net that the edits
# did not touch (top-route-4: a tile's command input near a new delay cell). Ripping up the wires
# around the pin lets it through, so do that around every tile pin of a ripped net first, and around
# the named pin, or all of them again, if it stops.
rip_around_tile_pins
set log_file [file join $build logs eco.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt > 3} {
    error "eco: detailed route failed $attempt times: $message"
  }
  set pin_name ""
  if {[file exists $log_file]} {
    set log [open $log_file]
    foreach line [split [read $log] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $log
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$pin_name ne "" && $inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    puts "eco: $pin_name without access point, [rip_around $iterm] nets around it ripped up"
  } else {
    puts "eco: detailed route stopped ($message), pin not found in the log"
  }
  rip_around_tile_pins
}
global_connect

# Fail on any net with pins and no wire, which the router can leave without a marker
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
  error "eco: [llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
}

estimate_parasitics -global_routing
report_stage eco
write_checkpoint eco
