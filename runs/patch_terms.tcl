# Slack of the patch's terms at SS, from each base net that a used spare reads
# Run from the project's root: env DESIGN=lutmm LEVEL_BUILD=build/lutmm THREADS=4 <top settings> \
#   openroad -no_init -no_splash -exit runs/patch_terms.tcl
source flow/kit.tcl

read_checkpoint $build/final.odb 1
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_sdc constraints/$design.func.sdc

# Read the used list and the nets that the patch made
set made {}
set list [open $build/patch_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list
set list [open $build/patch_used.tsv]
set rows [lrange [split [string trim [read $list]] "\n"] 1 end]
close $list
foreach row $rows {
  foreach connection [lindex [split $row "\t"] 3] {
    lassign [split $connection =] pin net
    if {[string match Y $pin] || [string match QN $pin]} {
      dict set made $net 1
    }
  }
}

# Report the worst setup path through each base net into the patch
foreach row $rows {
  lassign [split $row "\t"] instance kind cluster connections
  foreach connection $connections {
    lassign [split $connection =] pin net
    if {[dict exists $made $net] || $pin eq "CLK"} {
      continue
    }
    set path [lindex [find_timing_paths -through [get_pins $instance/$pin] -path_delay max -corner slow] 0]
    if {$path eq ""} {
      puts "patch term: $net into $instance/$pin, no constrained path"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "patch term: %s into %s/%s, setup %.1f ps at SS, from %s to %s" $net $instance $pin \
      [get_property $path slack] $start $end]
    report_checks -through [get_pins $instance/$pin] -path_delay max -corner slow -fields {slew cap fanout} \
      -digits 1 >> $build/reports/patch_terms.rpt
  }
}
