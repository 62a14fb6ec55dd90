# Metal-only patch: STATUS.CREDIT_STALL from spare cells
source flow/kit.tcl
source flow/lutmm/routing.tcl
source flow/lutmm/eco_procs.tcl
source flow/lutmm/patch_procs.tcl

read_checkpoint $::env(PATCH_BASE) 1
set block [ord::get_db_block]

# Keep the new routes off the upper layers, so that their masks stay as they were where the old wires
# allow. A lower top layer fails: the tiles' pins reach M5 (GRT-0029 at M4), and the router refuses the
# routed clock nets above it (DRT-0415 at M5). The global router gets no room on the upper layers instead.
foreach layer $::env(PATCH_KEEP_LAYERS) {
  set_global_routing_layer_adjustment $layer 1.0
}
global_route -start_incremental
set ::patch_used {}
set ::patch_changed {}
set ::patch_new_nets {}

# Find the issue's two terms
# The issue is NOR2(b, o): o is 1 without beats, a full bank or with a load, b while the first plane
# waits for credit. With o at 0 the issue is ~b, so the stall is b & ~o.
set issue_and [patch_driver [patch_pin_net [patch_inst {cmd_issue$_SDFF_PP0_}] D]]
set issue_gate ""
foreach net [dict values [patch_inputs $issue_and]] {
  set driver [patch_driver [patch_through_buffers $net]]
  if {$driver ne "NULL" && [string match NOR2* [patch_master $driver]]} {
    set issue_gate $driver
  }
}
if {$issue_gate eq ""} {
  error "patch: no NOR2 ahead of cmd_issue's register"
}
set credit_wait ""
set issue_ready_n ""
foreach net [dict values [patch_inputs $issue_gate]] {
  set cone [patch_cone $net 8]
  if {[lsearch -glob $cone {u_sequencer.credits_q*}] >= 0 && [lsearch -glob $cone {u_sequencer.bank_state_q*}] < 0} {
    set credit_wait $net
  } elseif {[lsearch -glob $cone {u_sequencer.bank_state_q*}] >= 0} {
    set issue_ready_n $net
  }
}
if {$credit_wait eq "" || $issue_ready_n eq ""} {
  error "patch: the issue's NOR2 [[$issue_gate getInst] getName] has not the two expected terms"
}
patch_expect_cone "b, the first plane waiting for credit" $credit_wait 8 \
  {u_sequencer.credits_q* u_sequencer.outstanding_q* u_sequencer.plane_q* credit$*}
patch_expect_cone "o, no beats, no full bank or a load" $issue_ready_n 8 \
  {u_sequencer.count_q* u_sequencer.bank_state_q* u_sequencer.read_bank_q* u_config_crossing.load_request_seen*}

# Find the clear request's terms
# clear_request is clear_request_seen & ~clear_ack_q; the acknowledge's D is seen & ~core_reset.
set clear_ack [patch_inst {u_config_crossing.clear_ack_q$_SDFF_PP0_}]
set seen_live [patch_pin_net $clear_ack D]
set ack_n [patch_pin_net $clear_ack QN]
patch_expect_cone "clear_request_seen & ~core_reset" $seen_live 1 {u_config_crossing.clear_request_seen$*}

# Find the APB read terms of STATUS
# The read enable is the term of prdata[4]'s D with no address in it; the STATUS select is the term that
# CREDIT_ERR's synchronized bit meets in prdata[2]'s D.
set prdata_4 [patch_inst {prdata\[4\]$_SDFF_PN0_}]
set prdata_4_old [patch_pin_net $prdata_4 D]
set read_enable ""
foreach net [dict values [patch_inputs [patch_driver $prdata_4_old]]] {
  set cone [patch_cone $net 6]
  if {[lsearch $cone psel] >= 0 && [lsearch $cone penable] >= 0 && [lsearch $cone pwrite] >= 0
      && [lsearch -glob $cone paddr*] < 0} {
    set read_enable $net
  }
}
if {$read_enable eq ""} {
  error "patch: no read enable at prdata\[4\]'s D"
}
patch_expect_cone "the read enable" $read_enable 6 {psel penable pwrite apb_reset$*}
set status_select ""
set error_bit [patch_pin_net [patch_inst {credit_error_status$_DFF_P_}] QN]
foreach load [$error_bit getITerms] {
  if {![$load isInputSignal] || ![string match INV* [patch_master $load]]} {
    continue
  }
  set error_true [patch_pin_net [$load getInst] Y]
  foreach gate_pin [$error_true getITerms] {
    if {![$gate_pin isInputSignal]} {
      continue
    }
    set pin [[$gate_pin getMTerm] getName]
    set partner [string map {1 2 2 1} $pin]
    if {[regexp {^[AB][12]$} $pin] && [[$gate_pin getInst] findITerm $partner] ne "NULL"} {
      set status_select [patch_pin_net [$gate_pin getInst] $partner]
    }
  }
}
if {$status_select eq ""} {
  error "patch: no STATUS select beside CREDIT_ERR's read term"
}
patch_expect_cone "the STATUS select" $status_select 6 {paddr[2] paddr[3] paddr[4]}

# Place the patch
# Each spare is the nearest free one of its kind in its cluster to the base nets that it joins, or to
# the cluster's centre.
set patch {
  sequencer flop       {D credit_stall_next QN credit_stall_n}
  sequencer inverter   {A credit_stall_n Y credit_stall}
  sequencer inverter   {A @issue_ready_n Y credit_stall_ready}
  sequencer nand2      {A @seen_live B @ack_n Y credit_stall_keep}
  sequencer aoi22      {A1 credit_stall A2 credit_stall_keep B1 @credit_wait B2 credit_stall_ready Y credit_stall_hold_n}
  sequencer nor2       {A @core_reset B credit_stall_hold_n Y credit_stall_next}
  crossing  flop       {D credit_stall QN u_config_crossing.u_stall_sync.first_stage_n}
  crossing  inverter   {A u_config_crossing.u_stall_sync.first_stage_n Y u_config_crossing.u_stall_sync.first_stage}
  crossing  flop       {D u_config_crossing.u_stall_sync.first_stage QN credit_stall_status_n}
  apb       inverter   {A credit_stall_status_n Y credit_stall_status}
  apb       nand3      {A @read_enable B @status_select C credit_stall_status Y status_stall_read_n}
  apb       inverter   {A @prdata_4_old Y prdata_4_old_n}
  apb       nand2      {A prdata_4_old_n B status_stall_read_n Y prdata_4_next}
}

# Take the core reset net nearest the sequencer cluster
set core_reset [patch_nearest_net [patch_reset_nets {core_reset$_DFF_P_}] [patch_cluster_center sequencer]]
patch_expect_cone "core_reset" $core_reset 12 {core_reset$*}

set list [open $build/patch_used.tsv w]
puts $list "instance\tkind\tcluster\tconnections"
foreach {cluster kind pins} $patch {
  set points {}
  foreach {pin name} $pins {
    if {[string index $name 0] eq "@"} {
      set net [set [string range $name 1 end]]
      lappend points [patch_center [[patch_driver $net] getInst]]
    }
  }
  if {[llength $points] == 0} {
    set point [patch_cluster_center $cluster]
  } else {
    set point [list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]]
  }
  set inst [patch_pick_spare $cluster $kind $point]
  dict set ::patch_used [$inst getName] 1
  set connections {}
  foreach {pin name} $pins {
    if {[string index $name 0] eq "@"} {
      set net [set [string range $name 1 end]]
    } else {
      set net [patch_net $name]
    }
    patch_connect $inst $pin $net
    lappend connections "$pin=[$net getName]"
  }
  lassign [patch_center $inst] x y
  puts [format "patch: %s (%s, %s cluster) at %.2f %.2f um: %s" [$inst getName] $kind $cluster \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $connections " "]]
  puts $list "[$inst getName]\t$kind\t$cluster\t[join $connections " "]"
}

# Move prdata[4]'s D to the new read term
patch_connect $prdata_4 D [patch_net prdata_4_next]
puts "patch: [$prdata_4 getName]/D from [$prdata_4_old getName] to prdata_4_next"
close $list

# Route the changed nets again
# Only the nets whose pins changed lose their wires.
set changed [lsort [dict keys $::patch_changed]]
puts "patch: [llength $changed] nets changed, [dict size $::patch_new_nets] of them new"
set ripped 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "patch: nets_rerouted [llength $changed], $ripped wires removed"
set list [open $build/patch_nets.txt w]
puts $list [join $changed "\n"]
close $list

global_route -end_incremental
route_ripped patch $build/reports/patch_drc.rpt
write_checkpoint patch
