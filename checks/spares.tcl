# Spare cells against the plan
package require json
source flow/kit.tcl

set level $::env(DESIGN)
set database $::env(SPARES_ODB)
set out $::env(SPARES_OUT)
set failures {}

# Count a failure by category and print the first few of each
proc fail {category text} {
  global failures
  dict incr failures $category
  if {[dict get $failures $category] <= 8} {
    puts "spares:   FAIL $category: $text"
  } elseif {[dict get $failures $category] == 9} {
    puts "spares:   FAIL $category: more not printed"
  }
}

proc stop {text} {
  global level
  puts "spares: FAIL $level, $text"
  exit 1
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer, inverter or other, from the cell's Liberty
proc cell_function {master} {
  global functions
  set name [$master getName]
  if {![info exists functions($name)]} {
    set functions($name) other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set functions($name) buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set functions($name) inverter
    }
  }
  return $functions($name)
}

# The port that drives a clock pin through buffers and inverters, the inversions on the way, or an error
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions "unconnected at depth $depth"]
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inversions ""]
    }
    set drivers [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}]
    if {[llength $drivers] != 1} {
      return [list "" $inversions "net [$net getName] has [llength $drivers] drivers"]
    }
    set driver [[lindex $drivers 0] getInst]
    set function [cell_function [$driver getMaster]]
    if {$function eq "other"} {
      return [list "" $inversions "stops at [$driver getName] ([[$driver getMaster] getName])"]
    }
    if {$function eq "inverter"} {
      incr inversions
    }
    set inputs [lmap pin [$driver getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    if {[llength $inputs] != 1} {
      return [list "" $inversions "stops at [$driver getName], a $function with [llength $inputs] inputs"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $inversions "more than 64 cells deep"]
}

# Inputs
if {![file isfile $database]} {
  stop "no database $database"
}
set channel [open flow/spares.json]
set plan [json::json2dict [read $channel]]
close $channel
if {![dict exists $plan levels $level]} {
  stop "flow/spares.json has no plan for $level"
}
set prefix [dict get $plan prefix]
set flavour [dict get $plan flavour]
set mix [dict get $plan cluster]
set level_plan [dict get $plan levels $level]
set reach [dict get $level_plan reach_um]
set reach_over [dict get $level_plan reach_over]
if {$reach_over ni {core spine}} {
  stop "reach_over $reach_over is neither core nor spine"
}
puts "spares: $level from $database"

# Spares that a metal-only fix used, with every pin that it connected
set used_file [expr {[info exists ::env(SPARES_USED)] ? [string trim $::env(SPARES_USED)] : ""}]
set used {}
if {$used_file ne ""} {
  if {![file isfile $used_file]} {
    stop "no list of used spares $used_file"
  }
  set channel [open $used_file]
  set lines [split [read $channel] \n]
  close $channel
  set header ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trimright $line \r]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$header ne [join {instance kind cluster connections} \t]} {
        stop "$used_file begins with \"$header\", not the header instance, kind, cluster, connections"
      }
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      stop "$used_file line $number has [llength $fields] fields, not 4"
    }
    lassign $fields name kind cluster text
    if {[dict exists $used $name]} {
      stop "$used_file lists $name twice"
    }
    set connections {}
    foreach item [split $text " "] {
      if {$item eq ""} {
        continue
      }
      set at [string first = $item]
      if {$at < 1 || $at == [string length $item] - 1} {
        stop "$used_file line $number: $item is not PIN=NET"
      }
      set pin [string range $item 0 [expr {$at - 1}]]
      if {[dict exists $connections $pin]} {
        stop "$used_file line $number gives $name/$pin twice"
      }
      dict set connections $pin [string range $item [expr {$at + 1}] end]
    }
    if {[dict size $connections] == 0} {
      stop "$used_file line $number gives $name no connection"
    }
    dict set used $name [list $kind $cluster $connections]
  }
  if {$header eq ""} {
    stop "$used_file has no header"
  }
  puts "spares: [dict size $used] used spares listed in $used_file"
}

read_kit slow
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$database holds no block $level"
}

# Expected spares: each plan entry times its split, each cluster the plan's mix
set expected {}
set clusters {}
foreach entry [dict get $level_plan clusters] {
  lassign [dict get $entry split] columns rows
  set count [expr {$columns * $rows}]
  for {set index 0} {$index < $count} {incr index} {
    set cluster [dict get $entry name]
    if {$count > 1} {
      append cluster _$index
    }
    dict set clusters $cluster [dict get $entry clock]
    foreach item $mix {
      for {set n 1} {$n <= [dict get $item count]} {incr n} {
        set cell "[dict get $item cell]_ASAP7_75t_$flavour"
        dict set expected "$prefix${cluster}_[dict get $item kind]_$n" [list $cluster [dict get $item kind] $cell]
      }
    }
  }
}
set tie_kinds {}
foreach item $mix {
  if {[string match TIELO* [dict get $item cell]]} {
    dict set tie_kinds low [dict get $item kind]
  } elseif {[string match TIEHI* [dict get $item cell]]} {
    dict set tie_kinds high [dict get $item kind]
  }
}
if {[dict size $tie_kinds] != 2} {
  stop "the plan's cluster has no TIELO and TIEHI cell"
}
puts "spares: the plan gives [dict size $clusters] clusters of [llength $mix] kinds, [dict size $expected] cells"

# Spares in the database
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    continue
  }
  if {![dict exists $expected $name]} {
    fail "not in the plan" "$name ([[$inst getMaster] getName])"
    continue
  }
  dict set found $name $inst
}

# Listed spares against the plan and the database
dict for {name row} $used {
  lassign $row kind cluster
  if {![dict exists $expected $name]} {
    fail "used list" "$name is not a spare of the plan"
    dict unset used $name
    continue
  }
  lassign [dict get $expected $name] plan_cluster plan_kind
  if {$kind ne $plan_kind || $cluster ne $plan_cluster} {
    fail "used list" "$name is listed as $kind of cluster $cluster, the plan gives $plan_kind of $plan_cluster"
  }
  if {![dict exists $found $name]} {
    fail "not used" "$name is listed, but the database has no such cell"
  }
}

# Nets of the scan chains: every net on a scan input or enable, a tile's scan pins, and the scan ports
set chain_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($pin in {SI SE} || [regexp {^scan_(in|out|en)} $pin]) && [$iterm getNet] ne "NULL"} {
      dict set chain_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out|en)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set chain_nets [[$bterm getNet] getName] 1
  }
}
puts "spares: [dict size $chain_nets] nets on the scan chains"

# List the spares by cluster and kind against the plan, the used ones apart
# A used spare still counts as placed, so the plan is short only where a cell is missing. A cluster with a
# used spare is not full any more and is left out of the reach below.
set boxes {}
set kind_counts {}
dict for {name spec} $expected {
  lassign $spec cluster kind cell
  dict incr kind_counts "$cluster $kind expected"
  dict incr kind_counts "$kind expected"
  if {![dict exists $found $name]} {
    continue
  }
  dict incr kind_counts "$cluster $kind found"
  dict incr kind_counts "$kind found"
  if {[dict exists $used $name]} {
    dict incr kind_counts "$cluster $kind used"
    dict incr kind_counts "$kind used"
  }
  set box [[dict get $found $name] getBBox]
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc tally {key} {
  global kind_counts
  return [expr {[dict exists $kind_counts $key] ? [dict get $kind_counts $key] : 0}]
}
set full {}
set centres {}
set partial {}
dict for {cluster clock} $clusters {
  set short {}
  set have 0
  set want 0
  set taken 0
  set taken_kinds {}
  foreach item $mix {
    set kind [dict get $item kind]
    set found_count [tally "$cluster $kind found"]
    set expected_count [tally "$cluster $kind expected"]
    set used_count [tally "$cluster $kind used"]
    incr have $found_count
    incr want $expected_count
    incr taken $used_count
    if {$found_count < $expected_count} {
      lappend short "$found_count of $expected_count $kind"
    }
    if {$used_count > 0} {
      lappend taken_kinds "$kind $used_count ([expr {$found_count - $used_count}] of $expected_count left)"
    }
  }
  set counted [format "%3d of %3d" $have $want]
  if {$used_file ne ""} {
    append counted [format ", %2d used, %3d left," $taken [expr {$have - $taken}]]
  }
  if {![dict exists $boxes $cluster]} {
    puts [format "spares: cluster %-14s %s" $cluster $counted]
    fail short "cluster $cluster is missing"
    continue
  }
  lassign [dict get $boxes $cluster] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  puts [format "spares: cluster %-14s %s at %.2f %.2f um, %.2f x %.2f um, flops on %s" $cluster $counted \
    [um $cx] [um $cy] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $clock]
  if {$taken > 0} {
    puts "spares: cluster $cluster used [join $taken_kinds {, }]"
  }
  if {[llength $short] > 0} {
    fail short "cluster $cluster has [join $short {, }]"
    continue
  }
  dict set centres $cluster [list $cx $cy]
  if {$taken > 0} {
    lappend partial $cluster
  } else {
    dict set full $cluster [list $cx $cy]
  }
}
foreach item $mix {
  set kind [dict get $item kind]
  set line [format "spares: kind %-14s %-12s %4d of %4d" $kind [dict get $item cell] [tally "$kind found"] \
    [tally "$kind expected"]]
  if {$used_file ne ""} {
    append line [format ", %3d used, %4d left" [tally "$kind used"] [expr {[tally "$kind found"] - [tally "$kind used"]}]]
  }
  puts $line
}

# Check each spare's cell, placement, dont_touch, supply and pins
# An unused spare has its inputs on its tie and its output open. A listed spare must drive logic from at
# least one input off its tie, on exactly the nets that the list gives. A spare that drives logic but is
# not listed fails as such, whatever its inputs; one with an input off its tie and its output open is an
# unused spare no longer tied.
set rows {}
dict for {name inst} $found {
  lassign [dict get $expected $name] cluster kind cell
  set master [$inst getMaster]
  set listed [dict exists $used $name]
  if {[$master getName] ne $cell} {
    fail "wrong cell" "$name is [$master getName], the plan gives $cell"
  }
  if {[string match SDF* [$master getName]] || [$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL"} {
    fail "scan flop" "$name is [$master getName]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "not fixed" "$name is [$inst getPlacementStatus]"
  }
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    fail dont_touch "$name is not dont_touch"
  }

  set clock ""
  set clock_net ""
  set inputs 0
  set open_inputs {}
  set pin_failures {}
  set chained {}
  set connected {}
  set output_net ""
  set output_pin ""
  set others {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]

    # supply pins on the level's supply nets
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend pin_failures [list supply "$name/$pin is [expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}]" 0]
      }
      continue
    }
    if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
      dict set chained $pin [$net getName]
      lappend pin_failures [list "scan chain" "$name/$pin is on [$net getName], a scan chain's net" 1]
    }

    # clock pins trace back to the plan's clock port
    if {$pin eq "CLK"} {
      lassign [clock_source $iterm] clock inversions problem
      set clock_net [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$problem ne ""} {
        lappend pin_failures [list clock "$name/CLK does not reach a port: $problem" 0]
      } elseif {$clock ne [dict get $clusters $cluster]} {
        lappend pin_failures [list clock "$name/CLK is clocked from $clock, the plan gives [dict get $clusters $cluster]" 0]
      } elseif {$inversions % 2} {
        lappend pin_failures [list clock "$name/CLK is clocked from $clock through $inversions inverters" 0]
      }
      continue
    }

    # other inputs on the cluster's own tie net: set and reset high, data low
    if {[$iterm isInputSignal]} {
      incr inputs
      set side [expr {$pin in {SETN RESETN} ? "high" : "low"}]
      set tie "$prefix${cluster}_[dict get $tie_kinds $side]_1"
      if {$net eq "NULL"} {
        lappend open_inputs $pin
        lappend pin_failures [list "untied input" "$name/$pin is unconnected" 1]
        continue
      }
      set drivers [lmap other [$net getITerms] {if {[$other isOutputSignal]} {[$other getInst] getName} else continue}]
      if {[llength [$net getBTerms]] > 0 || $drivers ne [list $tie]} {
        lappend pin_failures [list "untied input" "$name/$pin is on [$net getName], driven by [join [concat $drivers [lmap bterm [$net getBTerms] {$bterm getName}]] {, }], not $tie" 1]
        dict set connected $pin [$net getName]
      }
      continue
    }

    # outputs open; a tie cell drives its own cluster's spares only
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {$kind in [dict values $tie_kinds] && [dict exists $expected $other_name] && [$other isInputSignal]
          && [lindex [dict get $expected $other_name] 0] eq $cluster} {
        continue
      }
      lappend others "$other_name/[[$other getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend others [$bterm getName]
    }
    if {[llength $others] > 0} {
      set output_net $net
      set output_pin $pin
      dict set connected $pin [$net getName]
      lappend pin_failures [list "output connected" \
        "$name/$pin drives [$net getName] with [llength $others] other pins ([join [lrange $others 0 2] {, }])" 1]
    }
    if {$kind in [dict values $tie_kinds] && ![$net isDoNotTouch]} {
      lappend pin_failures [list dont_touch "tie net [$net getName] is not dont_touch" 0]
    }
  }

  # Failures of supply, clock and dont_touch stand for every spare, those of use only for unused ones
  set in_use [expr {$listed || ($used_file ne "" && $output_net ne "")}]
  foreach item $pin_failures {
    lassign $item category text of_use
    if {!$in_use || !$of_use} {
      fail $category $text
    }
  }

  # A listed spare: in use, on the listed nets, and off the chains at its output
  if {$listed} {
    set listed_pins [lindex [dict get $used $name] 2]
    if {$output_net eq ""} {
      fail "not used" "$name is listed, but its output is open"
    } elseif {$inputs > 0 && [dict size $connected] == 1 && [llength $open_inputs] == 0} {
      fail "not used" "$name is listed, but every input is still on its tie"
    } else {
      foreach pin $open_inputs {
        fail "untied input" "$name/$pin is unconnected"
      }
      dict for {pin net_name} $listed_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          fail "wrong connection" "$name has no pin $pin, which the list connects to $net_name"
          continue
        }
        set actual [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
        if {$actual ne $net_name} {
          fail "wrong connection" "$name/$pin is on $actual, the list gives $net_name"
        }
      }
      dict for {pin net_name} $connected {
        if {![dict exists $listed_pins $pin]} {
          fail "wrong connection" "$name/$pin is on $net_name, which the list does not give"
        }
      }
      if {[dict exists $chained $output_pin]} {
        fail "scan chain" "$name/$output_pin drives [$output_net getName], a scan chain's net"
      }
    }
  } elseif {$in_use} {
    fail "not listed" "$name/$output_pin drives [$output_net getName] with [llength $others] other pins\
      ([join [lrange $others 0 2] {, }]), but the list does not give $name"
  }

  lassign [centre [$inst getBBox]] x y
  lappend rows [list $name [$master getName] $kind $cluster [format %.3f [um $x]] [format %.3f [um $y]] $clock $clock_net \
    [expr {$listed ? "yes" : "no"}]]
}

# Reach: logic cells within reach of a full cluster, in the core or between the tile rows
set die [$block getDieArea]
set low [$die yMin]
set high [$die yMax]
if {$reach_over eq "spine"} {
  set low ""
  set high ""
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[lindex [centre $box] 1] < $middle} {
      set low [expr {$low eq "" ? [$box yMax] : max($low, [$box yMax])}]
    } else {
      set high [expr {$high eq "" ? [$box yMin] : min($high, [$box yMin])}]
    }
  }
  if {$low eq "" || $high eq ""} {
    stop "reach over the spine, but the database has no tile rows"
  }
}
puts [format "spares: reach %.1f um over %s, y %.3f to %.3f um, from %d full clusters" $reach $reach_over \
  [um $low] [um $high] [dict size $full]]
if {$used_file ne ""} {
  puts "spares: reach rule: the specification's Plan section asks every placed cell to lie within reach of a\
full cluster, and a cluster with a used spare is no longer full, so it is left out:\
[expr {[llength $partial] > 0 ? [join $partial {, }] : "none"}]"
}
set limit [ord::microns_to_dbu $reach]
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_FEEDTHRU CORE_ANTENNACELL} || [string match $prefix* [$inst getName]]
      || [regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$y < $low || $y > $high} {
    continue
  }
  lappend points [list $x $y $inst]
}
set cells [llength $points]
if {$cells == 0} {
  stop "no logic cells found for the reach"
}

# The cell farthest from its nearest cluster, and how many lie beyond the limit
proc farthest {points centres limit} {
  set worst_distance -1
  set worst ""
  set beyond 0
  foreach point $points {
    lassign $point x y inst
    set nearest ""
    set distance ""
    dict for {cluster centre} $centres {
      set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set nearest $cluster
      }
    }
    if {$distance > $limit} {
      incr beyond
    }
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $nearest]
    }
  }
  return [list $worst_distance $worst $beyond]
}

if {[dict size $full] == 0} {
  fail reach "no full cluster"
  set reach_text "no full cluster"
} else {
  lassign [farthest $points $full $limit] worst_distance worst beyond
  lassign $worst cell cell_master x y nearest
  puts [format "spares: reach worst %s (%s) at %.2f %.2f um, %.2f um from cluster %s, over %d cells" \
    $cell $cell_master $x $y [um $worst_distance] $nearest $cells]
  set reach_text [format "reach %.2f um at %s (limit %.1f um)" [um $worst_distance] $cell $reach]
  if {$beyond > 0} {
    fail reach "$beyond of $cells cells lie beyond $reach um of a full cluster, the worst $cell at [format %.2f [um $worst_distance]] um"
  }
}

# Reach of each kind to the clusters that still hold a free one, for the next fix; not judged
if {$used_file ne ""} {
  set groups {}
  foreach item $mix {
    set kind [dict get $item kind]
    set holders {}
    foreach cluster [dict keys $centres] {
      if {[tally "$cluster $kind found"] > [tally "$cluster $kind used"]} {
        lappend holders $cluster
      }
    }
    dict lappend groups $holders $kind
  }
  dict for {holders kinds} $groups {
    set label [expr {[llength $kinds] == [llength $mix] ? "spare of every kind" : [join $kinds {, }]}]
    if {[llength $holders] == 0} {
      puts "spares: reach to a free $label, not judged: no cluster holds one"
      continue
    }
    set subset [dict filter $centres script {cluster centre} {expr {$cluster in $holders}}]
    lassign [farthest $points $subset $limit] distance worst beyond
    puts [format "spares: reach to a free %s, not judged: %.2f um at %s from cluster %s, over %d clusters, %d cells beyond %.1f um" \
      $label [um $distance] [lindex $worst 0] [lindex $worst 4] [llength $holders] $beyond $reach]
  }
}

# Spare list
file mkdir $out
set list_file $out/${level}_spares.tsv
set channel [open $list_file.new w]
set use_text [expr {$used_file eq "" ? "no spare used" : "used as $used_file lists them"}]
puts $channel "# Spare cells of $level in $database, x_um and y_um at the cell's centre, $use_text"
puts $channel [join {instance cell kind cluster x_um y_um clock clock_net used} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
file rename -force $list_file.new $list_file
puts "spares: [llength $rows] spares listed in $list_file"

# Verdict
set summary [format "%d spares in %d clusters" [dict size $found] [dict size $boxes]]
if {[dict size $failures] > 0} {
  set reasons [lmap {category count} $failures {format "%s (%d)" $category $count}]
  puts "spares: FAIL $level, [join $reasons {, }]; $summary, $reach_text"
  exit 1
}
if {$used_file eq ""} {
  puts "spares: PASS $level, $summary as planned, supplies connected, inputs tied, flops clocked from the plan's clocks, outputs open, $reach_text"
} else {
  puts "spares: PASS $level, $summary as planned, [dict size $used] used on the listed nets, supplies connected, the others' inputs tied and outputs open, flops clocked from the plan's clocks, $reach_text"
}
exit 0
