# Damaged and patched copies for the spares check
package require json

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set damage $::env(DAMAGE)

set channel [open flow/spares.json]
set prefix [dict get [json::json2dict [read $channel]] prefix]
close $channel

# Take dont_touch off the spares and their nets while they are damaged, and put it back before writing
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend locked $inst
    $inst setDoNotTouch 0
  }
}
set locked_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend locked_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# The first spare of a kind, by name
proc spare {kind} {
  global block prefix
  set names {}
  foreach inst [$block getInsts] {
    if {[string match "$prefix*_${kind}_1" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "damage: no spare $kind in the database"
  }
  return [$block findInst [lindex [lsort $names] 0]]
}

# A logic net with one driver and some loads, off the scan chains and the spares
proc signal_net {} {
  global block prefix
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [string match $prefix* [$net getName]]} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {SI SE} || [string match $prefix* [[$iterm getInst] getName]]} {
        set loads -1000
      }
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$drivers == 1 && $loads > 0} {
      return $net
    }
  }
  error "damage: no signal net found"
}

switch $damage {
  removed {
    set inst [spare nand2]
    puts "damage: $damage, [$inst getName] removed"
    set locked [lsearch -all -inline -not -exact $locked $inst]
    odb::dbInst_destroy $inst
  }
  wrong_cell {
    set inst [spare inverter]
    $inst swapMaster [$db findMaster INVx3_ASAP7_75t_L]
    puts "damage: $damage, [$inst getName] swapped to INVx3_ASAP7_75t_L"
  }
  input {
    set inst [spare nand2]
    set net [signal_net]
    [$inst findITerm A] connect $net
    puts "damage: $damage, [$inst getName]/A moved from its tie to [$net getName]"
  }
  output {
    set inst [spare buffer]
    set net [signal_net]
    [$inst findITerm Y] connect $net
    puts "damage: $damage, [$inst getName]/Y connected to [$net getName]"
  }
  chain {
    # Put a spare flop between two flops of a chain
    set inst [spare flop]
    set next ""
    foreach other [$block getInsts] {
      set scan_input [$other findITerm SI]
      if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        set next $other
        break
      }
    }
    if {$next eq ""} {
      error "damage: no scan flop with a connected SI"
    }
    set scan_input [$next findITerm SI]
    set before [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm D] connect $before
    set after [odb::dbNet_create $block damage_chain]
    [$inst findITerm QN] connect $after
    $scan_input connect $after
    puts "damage: $damage, [$inst getName] put between [$before getName] and [$next getName]/SI"
  }
  clock {
    set inst [spare flop]
    set net [signal_net]
    [$inst findITerm CLK] connect $net
    puts "damage: $damage, [$inst getName]/CLK moved from the clock to [$net getName]"
  }
  supply {
    set inst [spare nand3]
    [$inst findITerm VDD] disconnect
    puts "damage: $damage, [$inst getName]/VDD disconnected"
  }
  unfixed {
    set inst [spare xor2]
    $inst setPlacementStatus PLACED
    puts "damage: $damage, [$inst getName] set PLACED"
  }
  dont_touch {
    set inst [spare nor2]
    set locked [lsearch -all -inline -not -exact $locked $inst]
    puts "damage: $damage, dont_touch taken off [$inst getName]"
  }
  scan_type {
    # Replace a spare flop by a scan flop of the same name, its extra inputs on the same tie
    set inst [spare flop]
    set name [$inst getName]
    set locked [lsearch -all -inline -not -exact $locked $inst]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set clock [[$inst findITerm CLK] getNet]
    set low [[$inst findITerm D] getNet]
    set supplies [lmap pin {VDD VSS} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm CLK] connect $clock
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $low
    }
    foreach pin {VDD VSS} net $supplies {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    puts "damage: $damage, $name replaced by SDFHx1_ASAP7_75t_L"
  }
  moved {
    # Move every spare to the die's southwest corner, still fixed
    set die [$block getDieArea]
    set moved 0
    foreach inst [$block getInsts] {
      if {[string match $prefix* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [$die xMin] [$die yMin]
        $inst setPlacementStatus FIRM
        incr moved
      }
    }
    puts "damage: $damage, $moved spares moved to the southwest corner"
  }
  used {
    # Use an inverter and a NAND2 of the sequencer's cluster as a fix does, and list them: the D pin of
    # one flop moves to NAND2(~its old D net, the QN net of another flop). That QN net also feeds the
    # next flop's SI, as a fix may read a register that is on a chain.
    set flops {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match u_sequencer.* $name] && ![string match u_sequencer.accepted_q* $name]
          && [$inst findITerm D] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
        lappend flops [list $name $inst]
      }
    }
    set sink ""
    set chained ""
    foreach flop [lsort -index 0 $flops] {
      set inst [lindex $flop 1]
      set data [[$inst findITerm D] getNet]
      set output [[$inst findITerm QN] getNet]
      set scan_loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            incr scan_loads
          }
        }
      }
      if {$sink eq "" && $data ne "NULL" && [llength [$data getITerms]] == 2 && [llength [$data getBTerms]] == 0} {
        set sink $inst
        set first_net $data
      } elseif {$chained eq "" && $scan_loads > 0} {
        set chained $inst
        set second_net $output
      }
    }
    if {$sink eq "" || $chained eq ""} {
      error "damage: no sequencer flop with a D net of one driver, or none whose QN feeds a chain"
    }
    set inverter [$block findInst ${prefix}sequencer_inverter_1]
    set nand [$block findInst ${prefix}sequencer_nand2_1]
    if {$inverter eq "NULL" || $nand eq "NULL"} {
      error "damage: no inverter or NAND2 spare in the sequencer's cluster"
    }
    set inverted [odb::dbNet_create $block eco_check_inverted]
    set term [odb::dbNet_create $block eco_check_term]
    foreach {inst pin net} [list $inverter A $first_net $inverter Y $inverted $nand A $inverted \
        $nand B $second_net $nand Y $term $sink D $term] {
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $net
    }

    set channel [open $::env(USED_LIST) w]
    puts $channel [join {instance kind cluster connections} \t]
    puts $channel [join [list [$inverter getName] inverter sequencer "A=[$first_net getName] Y=eco_check_inverted"] \t]
    puts $channel [join [list [$nand getName] nand2 sequencer \
      "A=eco_check_inverted B=[$second_net getName] Y=eco_check_term"] \t]
    close $channel
    puts "damage: $damage, [$inverter getName] and [$nand getName] drive [$sink getName]/D from\
      [$first_net getName] and [$second_net getName] ([$chained getName]/QN, on a chain), listed in $::env(USED_LIST)"
  }
  chain_output {
    # Join the output of a used spare to the first scan input found
    set inst [$block findInst ${prefix}sequencer_nand2_1]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "damage: [$inst getName] drives nothing, so the database is not a patched one"
    }
    set moved ""
    foreach other [$block getInsts] {
      set scan_input [$other findITerm SI]
      if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        $scan_input connect $net
        set moved $other
        break
      }
    }
    if {$moved eq ""} {
      error "damage: no scan flop with a connected SI"
    }
    puts "damage: $damage, [$moved getName]/SI moved to [$net getName], the output of [$inst getName]"
  }
  default {
    error "damage: unknown damage $damage"
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
foreach name $locked_nets {
  [$block findNet $name] setDoNotTouch 1
}
write_db $::env(OUTPUT)
