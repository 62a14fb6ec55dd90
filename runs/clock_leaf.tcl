# Clock paths of chosen registers of the top at its final stage: each stage's cell, delay, slew, load and
# fanout from report_checks, and the leaf net's driver, sinks and spread from the database.
#
#   env DESIGN=lutmm LEVEL_BUILD=build/lutmm THREADS=2 SLOW_LIBS="..." FAST_LIBS="..." \
#     CLOCK_LEAF_REGS="name ..." openroad -no_init -exit runs/clock_leaf.tcl
#
# SLOW_LIBS and FAST_LIBS are the top stages' (flow/lutmm.mk, TOP_SETTINGS). Only the slow corner's
# parasitics are read, and only slow paths are reported.

source flow/kit.tcl
read_checkpoint $build/final.odb 1
read_spef -corner slow $build/final.spef

proc escaped {name} { return [string map {"[" "\\[" "]" "\\]"} $name] }

set block [ord::get_db_block]
foreach reg $::env(CLOCK_LEAF_REGS) {
  # The database keeps the netlist's escaped names, with a backslash before each bracket
  set inst [$block findInst $reg]
  if {$inst == "NULL"} { set inst [$block findInst [escaped $reg]] }
  if {$inst == "NULL"} { puts "clock_leaf: FAIL, no instance $reg"; exit 1 }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      set dx [expr {[$bbox xMin] / 1000.0}]; set dy [expr {[$bbox yMin] / 1000.0}]
    } else {
      lappend xs [expr {[$bbox xMin] / 1000.0}]; lappend ys [expr {[$bbox yMin] / 1000.0}]
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  puts [format "clock_leaf: %s: leaf net %s, driver %s at (%.1f, %.1f), %d sinks over x %.1f-%.1f, y %.1f-%.1f um" \
    $reg [$net getName] $driver $dx $dy [llength $xs] $x0 $x1 $y0 $y1]
  report_checks -to [get_pins [escaped $reg]/D] -corner slow -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
puts "clock_leaf: done"
