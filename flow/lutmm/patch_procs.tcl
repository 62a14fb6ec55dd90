# Procedures of the metal-only patch

# Instance and net by name, or an error
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name in the base"
  }
  return $inst
}

proc patch_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The output pin that drives a net, or NULL for a port or an undriven net
proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc patch_master {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Input nets of a driver pin's cell
proc patch_inputs {iterm} {
  set nets {}
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      dict set nets [[$input getMTerm] getName] [$input getNet]
    }
  }
  return $nets
}

# Follow a net back through buffers to the first other driver
proc patch_through_buffers {net} {
  while 1 {
    set driver [patch_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [patch_master $driver]]} {
      return $net
    }
    set net [lindex [dict values [patch_inputs $driver]] 0]
  }
}

# Registers and ports in a net's fan-in cone, to a depth of cells
proc patch_cone {net depth} {
  set found {}
  set driver [patch_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    return $found
  }
  if {[[[$driver getInst] getMaster] isSequential]} {
    return [list [[$driver getInst] getName]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach input [dict values [patch_inputs $driver]] {
    lappend found {*}[patch_cone $input [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# Fail unless some register or port of a cone matches each pattern
proc patch_expect_cone {what net depth patterns} {
  set cone [patch_cone $net $depth]
  foreach pattern $patterns {
    set mode [expr {[string first * $pattern] >= 0 ? "-glob" : "-exact"}]
    if {[lsearch $mode $cone $pattern] < 0} {
      error "patch: $what ([$net getName]) has no $pattern in its fan-in"
    }
  }
  puts "patch: $what is net [$net getName], driven by [patch_master [patch_driver $net]]"
}

# Nets of the core reset tree that carry core_reset itself, with their drivers' places
# The register's QN is the inverse, so a net is true after an odd count of inverters.
proc patch_reset_nets {register} {
  set start [patch_pin_net [patch_inst $register] QN]
  set queue [list $start 1]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [patch_master $iterm]
      if {[string match BUF* $master]} {
        lappend queue [patch_pin_net [$iterm getInst] Y] $inverted
      } elseif {[string match INV* $master]} {
        lappend queue [patch_pin_net [$iterm getInst] Y] [expr {!$inverted}]
      }
    }
  }
  return $found
}

proc patch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc patch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net nearest to a point by its driver's place
proc patch_nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set distance [patch_distance [patch_center [[patch_driver $net] getInst]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A spare is free while each data input is on a tie cell's net and no output is connected
proc patch_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set driver [patch_driver $net]
      if {$driver eq "NULL" || ![string match TIE* [patch_master $driver]]} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free spare of a kind in a cluster
proc patch_pick_spare {cluster kind point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_${cluster}_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    if {[dict exists $::patch_used [$inst getName]] || ![patch_spare_free $inst]} {
      continue
    }
    set distance [patch_distance [patch_center $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no free $kind left in the $cluster cluster"
  }
  return $best
}

# Centre of a cluster's spares
proc patch_cluster_center {cluster} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_${cluster}_*" [$inst getName]]} {
      lassign [patch_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# A net of the base, or a new one
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    dict set ::patch_new_nets $name 1
  }
  return $net
}

# Move a pin onto a net, noting both nets as changed
proc patch_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  # Lift the spare's and the tie net's dont_touch for the move and put them back
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::patch_changed [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept_inst
  dict set ::patch_changed [$net getName] 1
}
