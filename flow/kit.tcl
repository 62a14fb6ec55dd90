# ASAP7 views and settings shared by the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build $::env(LEVEL_BUILD)

set_thread_count $::env(THREADS)

# Cells that synthesis and repair leave alone
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Read the technology, the three flavours and the corners, LVT first
proc read_kit {{corners {slow fast}}} {
  global platform

  # The FF RVT SIMPLE library lacks some SS arcs of the XOR cells, and output pins carry timing groups
  suppress_message STA 1111
  suppress_message STA 1212

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set variable [string toupper $corner]_LIBS
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a checkpoint and the functional constraints with scan_en left free
proc read_checkpoint {odb {tree_built 0}} {
  read_kit
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints
  set_layers
}

proc read_constraints {} {
  global design
  read_sdc constraints/$design.func.sdc

  # Leave scan_en free in the flow so that shift paths get hold repair, and give its setup the bound
  # that sign-off's shift mode times: the input delay of the shift constraints (3.0 ns at the top, 3.5 ns
  # at the tile) in a 10 ns period, which is 12 clk_core periods, with hold at the launching edge. The
  # functional mode holds scan_en at 0 and scan shift is the only mode in which it changes, so this
  # multicycle path is the shift mode's own requirement; sign-off times the same paths there at 10 ns.
  unset_case_analysis [get_ports scan_en]
  set scan_en_budget [dict get {lutmm 3000 lutmm_tile 3500} $design]
  set_input_delay {*}[at_mean_arrival clk_core] -max $scan_en_budget [get_ports scan_en]
  set_multicycle_path -setup 12 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path -hold 11 -from [get_ports scan_en] -to [get_clocks clk_core]
  # scan_en also reaches the pclk flops of the top's last chain, which the shift constraints bound by
  # their 10 ns maximum delay between the clocks, without clock latency
  if {[llength [get_clocks -quiet pclk]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
  }

  set_dont_use $::kit_dont_use
  set_kit_parasitics
}

# Estimate wires by layer; clock nets run on M5 at 19 ohm/um, not the 51 ohm/um default
proc set_kit_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Route signals from M2 and clocks from M4, both up to the level's top layer
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
}

# Repair hold at both corners with the kit's delay cells, which the dont_use list otherwise bars.
# The 5 ps margin covers the block's hold reading worse in the top's flat timing.
proc repair_hold {} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5
  set_dont_use $delay_cells
}

# Write a checkpoint and its progress lines
proc write_checkpoint {stage} {
  global build
  write_db $build/$stage.odb
  puts "checkpoint $build/$stage.odb"
}

# Print the worst slacks and the area at a stage
proc report_stage {stage} {
  global build
  set report $build/reports/$stage.rpt
  puts "== $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
