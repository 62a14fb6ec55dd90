# Port timing at the budgets' driver and load

proc port_ps {seconds} { expr {$seconds * 1e12} }

# Read the clock periods of a level's functional constraints, by clock port
proc port_clock_periods {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set periods {}
    foreach {- period port} [regexp -all -inline -line {^create_clock -name \S+ -period (\S+) \[get_ports (\S+)\]} $text] {
        dict set periods $port $period
    }
    if {![dict size $periods]} { error "no create_clock on a port in $sdc" }
    return $periods
}

# Write the boundary: each clock at its port, the driver on every input, the load on every output
proc port_boundary_sdc {path periods driver load} {
    set channel [open $path w]
    puts $channel "# Boundary of the port timing figures, written by flow/port_timing.tcl"
    set groups {}
    dict for {port period} $periods {
        puts $channel "create_clock -name $port -period $period \[get_ports $port\]"
        lappend groups -group $port
    }
    if {[dict size $periods] > 1} {
        puts $channel "set_clock_groups -asynchronous -name ports $groups"
    }
    puts $channel "set_driving_cell -lib_cell $driver -pin Y \[all_inputs\]"
    puts $channel "set_load $load \[all_outputs\]"
    close $channel
}

# Read the arrivals at a vertex by clock, transition and side, counted from the launching clock edge
proc port_vertex_arrivals {vertex {arrivals {}}} {
    foreach rf {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} continue
                set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [port_ps [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
                set key [list $clock $rf $side]
                if {![dict exists $arrivals $key]} {
                    dict set arrivals $key $time
                } else {
                    dict set arrivals $key [tcl::mathfunc::$side $time [dict get $arrivals $key]]
                }
            }
            $paths finish
        }
    }
    return $arrivals
}

# Read the driver's delay into a port's net: the earliest arrival at any load of the port
# The timer puts the driving cell's delay on the wire arcs from the port to its loads, so the nearest
# load's arrival is the driver's delay plus a fraction of a ps of wire.
proc port_drive {name} {
    set pin [sta::find_pin $name]
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            foreach load [[$edge to_pin] vertices] {
                dict for {key time} [port_vertex_arrivals $load] {
                    if {![dict exists $found $key] || $time < [dict get $found $key]} { dict set found $key $time }
                }
            }
        }
        $edges finish
    }
    return $found
}

# Read a port's net capacitance in fF: the early and the late figure, from the kit's two pin capacitances
proc port_capacitance {name} {
    set net [[[sta::find_pin $name] term] net]
    if {$net eq "NULL"} { return {0.0 0.0} }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $report -> low high]} { return {0.0 0.0} }
    return [list $low [expr {$high eq "" ? $low : $high}]]
}

# Name the data ports and the clock ports of the current design
proc port_lists {periods} {
    set clocks [dict keys $periods]
    set inputs {}
    set outputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clocks} { lappend inputs $name }
    }
    foreach port [all_outputs] { lappend outputs [get_full_name $port] }
    return [list $clocks [lsort -dictionary $inputs] [lsort -dictionary $outputs]]
}

# Slack of a pin in ps, or "none" where no path ends
proc port_slack {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    return $value
}

# Measure every figure of the current design, in ps
# Each figure counts from the clock's ideal edge at the driver's input, as the chip's timer sees the
# macro behind the budgets' driver, so the driver's delay into the pin is in every figure. The result
# maps {port figure clock} to {rise fall}: setup, hold (inputs), late, early (outputs), tree_min,
# tree_max (clock ports), drive_min, drive_max (the driver's delay into the pin).
proc port_figures {periods {registers 1}} {
    lassign [port_lists $periods] clocks inputs outputs
    set figures {}

    # Time the outputs from the registers, with no input arrival
    sta::find_timing_cmd 1
    foreach name $clocks {
        set drive [port_drive $name]
        foreach side {min max} {
            set values {}
            foreach rf {rise fall} {
                if {![dict exists $drive [list $name $rf $side]]} { error "no clock arrival at the loads of $name" }
                lappend values [dict get $drive [list $name $rf $side]]
            }
            dict set figures [list $name drive_$side $name] $values
        }
    }
    foreach name $outputs {
        set arrivals [port_vertex_arrivals [lindex [[sta::find_pin $name] vertices] 0]]
        foreach clock $clocks {
            foreach {figure side} {late max early min} {
                set values {}
                foreach rf {rise fall} {
                    set key [list $clock $rf $side]
                    lappend values [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : "none"}]
                }
                if {$values ne "none none"} { dict set figures [list $name $figure $clock] $values }
            }
        }
    }
    puts "port timing: [llength $outputs] outputs timed"

    # Find the insertion at every register clock pin, midway between the early and the late arrival
    if {$registers} {
        set tree {}
        foreach pin [sta::all_registers -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            if {[::clock_arrival::active_edge $vertex] eq ""} continue
            foreach rf {rise fall} {
                dict for {clock corners} [::clock_arrival::at_vertex $vertex $rf 1] {
                    dict lappend tree [list $clock $rf] [port_ps [lindex $corners 1]]
                }
            }
        }
        foreach name $clocks {
            foreach {figure side} {tree_min min tree_max max} {
                set values {}
                foreach rf {rise fall} {
                    if {![dict exists $tree [list $name $rf]]} { error "clock $name reaches no register on a $rf edge" }
                    lappend values [tcl::mathfunc::$side {*}[dict get $tree [list $name $rf]]]
                }
                dict set figures [list $name $figure $name] $values
            }
        }
        puts "port timing: register clock pins timed for [join $clocks {, }]"
    }

    # Time the inputs against one clock at a time
    # The clocks are asynchronous groups, so an input launched by one clock reaches only that clock's
    # registers. An input with no path to a clock's registers gets no figure for that clock.
    set ports [get_ports $inputs]
    foreach clock $clocks {
        set period [dict get $periods $clock]
        set_input_delay 0 -clock $clock $ports
        sta::find_timing_cmd 1
        foreach name $inputs {
            set pin [sta::find_pin $name]

            # An input with no load (pprot at the top) has no delay to time, and the timer gives it a zero slack
            set drive [port_drive $name]
            if {![dict size $drive]} continue
            set setup {}
            set hold {}
            foreach rf {rise fall} {
                set slack [port_slack $pin slack_max_$rf]
                lappend setup [expr {$slack eq "none" ? "none" : $period - $slack}]
                set slack [port_slack $pin slack_min_$rf]
                lappend hold [expr {$slack eq "none" ? "none" : -$slack}]
            }
            if {$setup ne "none none"} { dict set figures [list $name setup $clock] $setup }
            if {$hold ne "none none"} { dict set figures [list $name hold $clock] $hold }
            if {$setup ne "none none" || $hold ne "none none"} {
                foreach side {min max} {
                    set values {}
                    foreach rf {rise fall} {
                        set key [list $clock $rf $side]
                        lappend values [expr {[dict exists $drive $key] ? [dict get $drive $key] : "none"}]
                    }
                    dict set figures [list $name drive_$side $clock] $values
                }
            }
        }
        unset_input_delay -clock $clock $ports
        puts "port timing: [llength $inputs] inputs timed against $clock"
    }
    return $figures
}

# Write figures as a table
proc port_write_figures {figures path} {
    set channel [open $path w]
    puts $channel "port\tfigure\tclock\trise_ps\tfall_ps"
    foreach key [lsort -dictionary [dict keys $figures]] {
        lassign $key name figure clock
        set values [lmap value [dict get $figures $key] { expr {$value eq "none" ? "none" : [format %.3f $value]} }]
        puts $channel [join [list $name $figure $clock {*}$values] \t]
    }
    close $channel
}

proc port_read_figures {path} {
    set channel [open $path]
    gets $channel
    set figures {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name figure clock rise fall
        dict set figures [list $name $figure $clock] [list $rise $fall]
    }
    close $channel
    return $figures
}
