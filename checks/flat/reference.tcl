# Port budgets from sign-off's clock reference, for flat timing of a level with tile instances
#
# The SDC's at_mean_arrival (the sign-off command's helper, /opt/signoff/sdc.tcl) picks the register
# nearest the mean clock arrival over the registers that it finds. Sign-off times the top with the tiles
# as macros, so that mean is over the top's own registers. In a flat session the tiles' registers are leaf
# cells and would join the mean, which at the top moves the reference of every port budget later, by about
# 40 ps at SS. Sourced ahead of load.tcl, this narrows the helper's register list to the registers outside
# the tile instances each time the SDC sources the helper; flat_reference_report then says what it used.
# A session of the tile alone has no tile instances, so nothing is narrowed there.

set flat_reference_kept 0
set flat_reference_dropped 0
set flat_reference_narrowed 0

proc flat_in_tile {pin tiles} {
    set name [string map {\\ {}} [sta::get_full_name $pin]]
    set slash [string first / $name]
    return [expr {$slash > 0 && [dict exists $tiles [string range $name 0 [expr {$slash - 1}]]]}]
}

proc flat_reference_registers {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} return
    if {![info exists ::flat_tiles] || ![llength $::flat_tiles]} return
    if {[info commands ::clock_arrival::latencies_all] ne ""} { rename ::clock_arrival::latencies_all {} }
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    set ::flat_reference_narrowed 1
    proc ::clock_arrival::latencies {{skip {}}} {
        set tiles {}
        foreach instance $::flat_tiles { dict set tiles [string map {\\ {}} $instance] 1 }
        set ::flat_reference_kept 0
        set ::flat_reference_dropped 0
        set found {}
        dict for {clock pins} [latencies_all $skip] {
            dict for {pin corners} $pins {
                if {[::flat_in_tile $pin $tiles]} {
                    incr ::flat_reference_dropped
                } else {
                    incr ::flat_reference_kept
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
trace add execution source leave flat_reference_registers

# After load.tcl: stop narrowing, and fail a level with tiles whose SDC measured no reference outside them
proc flat_reference_report {} {
    trace remove execution source leave flat_reference_registers
    if {![llength $::flat_tiles]} return
    if {!$::flat_reference_narrowed || $::flat_reference_kept == 0 || ![array exists ::clock_arrival::chosen]} {
        flat_fail "the SDC measured no clock reference outside the tiles"
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        puts "flat: $clock budgets count from $label, the register nearest the mean of the registers outside the tiles"
    }
    puts "flat: clock reference over $::flat_reference_kept register clock pins outside the tiles, $::flat_reference_dropped inside them left out"
}
