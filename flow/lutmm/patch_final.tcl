# Final database of the patched top, its netlist and parasitics
source flow/kit.tcl

read_checkpoint $build/patch.odb 1

# Write the database, DEF and netlist before extraction, which drops the router's patches
global_connect
write_checkpoint final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Extract once and read the result at each corner, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Read the functional constraints again, as sign-off reads them, with scan_en held at 0
read_sdc constraints/$design.func.sdc

report_stage final
report_clock_skew
report_clock_latency
report_power -corner slow

# Time the patch's new paths
# Setup at SS and hold at FF into each used spare flop and into prdata[4], the register whose D moved.
set endpoints [list [get_pins {prdata\[4\]$_SDFF_PN0_/D}]]
set list [open $build/patch_used.tsv]
foreach row [lrange [split [string trim [read $list]] "\n"] 1 end] {
  lassign [split $row "\t"] instance kind
  if {$kind eq "flop"} {
    lappend endpoints [get_pins $instance/D]
  }
}
close $list
file delete $build/reports/patch_paths.rpt
foreach pin $endpoints {
  # The first synchronizer stage has no hold check: the constraints cut hold between the clocks
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path ne ""} {
      lappend slacks [format "%.1f ps" [get_property $path slack]]
      report_checks -to $pin -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $build/reports/patch_paths.rpt
    } elseif {$delay eq "min" && [string match spare_crossing_flop_* [get_full_name $pin]]} {
      lappend slacks "none (asynchronous crossing)"
    } else {
      error "final: no $delay path to [get_full_name $pin]"
    }
  }
  puts [format "patch path: to %s, setup %s at SS, hold %s at FF" [get_full_name $pin] {*}$slacks]
}
