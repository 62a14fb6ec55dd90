# Written for runs/views.rst: does a later set_load leave the top's output nets' reduced models stale?
# Run from the repository's root on a built top, one corner, in sta:
#   env BUILD=build FLAT_LIBS="$FLAT_LIBS_SS" LUTMM_NETLIST=build/lutmm/final.v LUTMM_SPEF=build/lutmm/final.spef \
#     LUTMM_TILE_NETLIST=build/lutmm_tile/final.v LUTMM_TILE_SPEF=build/lutmm_tile/final.spef sta -threads 2 -exit runs/topload.tcl
# It writes its boundary under build/try/topload.
source flow/port_timing.tcl
set periods [port_clock_periods constraints/lutmm.func.sdc]
file mkdir build/try/topload
set boundary build/try/topload/lutmm_ports.sdc
port_boundary_sdc $boundary $periods BUFx4_ASAP7_75t_R 5.0
array set ::env [list FLAT_LEVEL lutmm FLAT_CORNER SS FLAT_SDC $boundary FLAT_MODE ports FLAT_OUT build/try/topload]
source checks/flat/load.tcl
source /opt/signoff/sdc.tcl
lassign [port_lists $periods] clocks inputs outputs
proc arrivals {outputs} {
    set result {}
    foreach name $outputs {
        set a [port_vertex_arrivals [lindex [[sta::find_pin $name] vertices] 0]]
        dict for {key value} $a { dict set result [list $name {*}$key] $value }
    }
    return $result
}
set_load 5.0 [all_outputs]
sta::find_timing_cmd 1
set_load 11.52 [all_outputs]
sta::find_timing_cmd 1
set later [arrivals $outputs]
flat_read_parasitics
sta::find_timing_cmd 1
set fresh [arrivals $outputs]
set worst 0.0
set worst_key ""
set count 0
dict for {key value} $fresh {
    if {![dict exists $later $key]} continue
    set d [expr {[dict get $later $key] - $value}]
    if {abs($d) > 0.1} { incr count }
    if {abs($d) > abs($worst)} { set worst $d; set worst_key $key }
}
puts [format "topload: %d of %d output arrivals differ by more than 0.1 ps; worst %+.2f ps at %s" $count [dict size $fresh] $worst $worst_key]
