# Incremental routing after edits on a routed top database: the procedures of the ECO stage (eco.tcl),
# which holds its own copies of them, for the later rounds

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
# resized cell, whose pins the router otherwise finds without access (DRT-1231). Returns the number of
# cells touched.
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
    if {$changed || [dict exists $near_nets $name]} {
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
proc rip_around_tile_pins {stage} {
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
  puts "$stage: [llength $pins] tile pins on nets without wire, $ripped nets around them ripped up"
}

# Detailed route, ripping up around the pin that the router names if it stops on DRT-1231 (a pin without
# access point), at most three times; then fail on any net with pins and no wire, which the router can
# leave without a marker
proc route_ripped {stage log_file drc_report} {
  set block [ord::get_db_block]
  rip_around_tile_pins $stage
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    if {$attempt > 3} {
      error "$stage: detailed route failed $attempt times: $message"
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
      puts "$stage: $pin_name without access point, [rip_around $iterm] nets around it ripped up"
    } else {
      puts "$stage: detailed route stopped ($message), pin not found in the log"
    }
    rip_around_tile_pins $stage
  }
  global_connect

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
