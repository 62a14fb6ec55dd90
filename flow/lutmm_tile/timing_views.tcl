# The tile's timing view at one corner, from flat timing of its final netlist and parasitics
#
# The top's sign-off and flow take one Liberty file a corner for the tile, so this one view carries both
# sides: two clock-to-output arcs on each output (the late and the early arrival; the timer takes the
# larger in late analysis and the smaller in early analysis), setup and hold constraints on each input,
# and the clock tree path min and max on the clock pin. Arcs are tables over the clock pin's slew, the
# data pin's slew and the output load, so that the top's own drivers are timed at their own slews. The
# clock pin's slews are those of buffers of several strengths, and the data pins' are ramps (see below).
# The clock tree paths are scalars at the budgets' driver (BUFx4 into the clock pin). Every figure is
# taken less the driver's delay into the pin as the top's timer gives it. No derate is applied.
#
# Environment: VIEW_CORNER (SS, FF or TT), VIEW_OUT, FLAT_LIBS, LUTMM_TILE_NETLIST, LUTMM_TILE_SPEF,
# VIEW_DRIVER, VIEW_LOAD_FF.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. port_timing.tcl]

proc view_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level lutmm_tile
set corner [view_setting VIEW_CORNER SS]
set out [view_setting VIEW_OUT build/$level/views]
set driver [view_setting VIEW_DRIVER BUFx4_ASAP7_75t_R]
set load_ff [view_setting VIEW_LOAD_FF 5.0]
set suffix [string tolower $corner]
file mkdir $out

# Table indices: the clock pin's slew, the data pins' slews and the output loads
# The clock pin is driven by buffers of several strengths, and its index is the slew that each gives at
# the pin. Its net holds 11 fF of wire and buffer inputs, and an ideal ramp of the same slew at the pin
# clocks the tile's first buffer about 5 ps later than a driver does, so the clock is characterized with
# drivers, which is how the top drives it. The data pins carry about 1 fF, where a ramp and a driver
# agree within 0.2 ps, so they take ramps, which reach the slower edges of long top wires. The budgets'
# driver and load are among the points, so the views need no interpolation there.
set clock_drivers [lsort -unique [list BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
    BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R $driver]]
set data_slews {2 8 16 32 64 128}
set loads [list 1.44 2.88 $load_ff 11.52 23.04 46.08 92.16]

# Load the tile with a boundary of its clocks only; drivers, slews and loads are set below
set periods [port_clock_periods constraints/$level.func.sdc]
set boundary $out/${level}_view_boundary_$suffix.sdc
set channel [open $boundary w]
puts $channel "# Boundary of the tile's timing view, written by flow/lutmm_tile/timing_views.tcl"
dict for {port period} $periods {
    puts $channel "create_clock -name $port -period $period \[get_ports $port\]"
}
close $channel
array set ::env [list FLAT_LEVEL $level FLAT_CORNER $corner FLAT_SDC $boundary FLAT_MODE view FLAT_OUT $out]
source [file join $script_dir .. .. checks flat load.tcl]
source /opt/signoff/sdc.tcl
puts "views: $level at $corner, clock drivers {$clock_drivers}, data slews {$data_slews} ps, loads {$loads} fF, no derate"

lassign [port_lists $periods] clocks inputs outputs
if {[llength $clocks] != 1} { flat_fail "the tile view expects one clock, found [join $clocks {, }]" }
set clock [lindex $clocks 0]
set period [dict get $periods $clock]
set clock_port [get_ports $clock]
set input_ports [get_ports $inputs]
set output_ports [get_ports $outputs]
set started [clock seconds]
set missing {}

# Sweep the output load and the clock's driver, then the data slews and the clock's driver
# The figures count from the clock's ideal edge at the driver's input, so they hold the driver's delay
# into the pin; that delay is taken out below, as the top's timer gives it for the view's pin. The timer
# keeps the reduced model of an output's net from the load that it first timed it with, so a new
# set_load moved clock-to-output by up to 2 ps from a fresh session's: the parasitics are read again for
# each load.
set_input_transition [lindex $data_slews 0] $input_ports
foreach load $loads {
    set_load $load $output_ports
    flat_read_parasitics
    foreach clock_driver $clock_drivers {
        set_driving_cell -lib_cell $clock_driver -pin Y $clock_port
        sta::find_timing_cmd 1
        foreach name $outputs {
            set pin [sta::find_pin $name]
            set arrivals [port_vertex_arrivals [lindex [$pin vertices] 0]]
            foreach rf {rise fall} {
                foreach side {min max} {
                    set key [list $clock $rf $side]
                    dict set arrival $name $rf $side $clock_driver $load \
                        [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : "none"}]
                    dict set slew $name $rf $side $clock_driver $load [get_property $pin slew_${side}_$rf]
                }
            }
        }
    }
    puts "views: outputs timed at $load fF ([expr {[clock seconds] - $started}] s)"
}

# Inputs launched at the clock's edge with no delay: setup is the period less the slack, hold the negated
# hold slack
set_load $load_ff $output_ports
flat_read_parasitics
set_input_delay 0 -clock $clock $input_ports
foreach clock_driver $clock_drivers {
    set_driving_cell -lib_cell $clock_driver -pin Y $clock_port
    foreach data_slew $data_slews {
        set_input_transition $data_slew $input_ports
        sta::find_timing_cmd 1
        foreach name $inputs {
            set pin [sta::find_pin $name]
            foreach rf {rise fall} {
                set slack [port_slack $pin slack_max_$rf]
                dict set constraint $name setup $rf $clock_driver $data_slew \
                    [expr {$slack eq "none" ? "none" : $period - $slack}]
                set slack [port_slack $pin slack_min_$rf]
                dict set constraint $name hold $rf $clock_driver $data_slew \
                    [expr {$slack eq "none" ? "none" : -$slack}]
            }
        }
    }
    set clock_pin [sta::find_pin $clock]
    puts [format "views: inputs timed with %s on the clock, %.1f ps at the pin in flat timing (%d s)" $clock_driver \
        [get_property $clock_pin slew_max_rise] [expr {[clock seconds] - $started}]]
}
unset_input_delay -clock $clock $input_ports

# Clock tree paths at the budgets' driver: the registers' clock arrivals, less the driver's delay into
# the pin below
set_driving_cell -lib_cell $driver -pin Y $clock_port
set_input_transition [lindex $data_slews 0] $input_ports
set_load $load_ff $output_ports
sta::find_timing_cmd 1
set tree {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    foreach rf {rise fall} {
        dict for {name corners} [::clock_arrival::at_vertex $vertex $rf 1] {
            dict lappend tree [list $name $rf] [port_ps [lindex $corners 1]]
        }
    }
}
foreach rf {rise fall} {
    if {![dict exists $tree [list $clock $rf]]} { flat_fail "clock $clock reaches no register on a $rf edge" }
    foreach side {min max} {
        dict set tree_path $side $rf [tcl::mathfunc::$side {*}[dict get $tree [list $clock $rf]]]
    }
}

# Read the pins' net capacitances; an output's tables already hold its own net
set capacitance {}
foreach name [concat $clocks $inputs] { dict set capacitance $name [port_capacitance $name] }
foreach name $outputs { dict set capacitance $name {0.0 0.0} }

# Read the corner's operating point from the kit
set channel [open [lindex $flat_libraries 0]]
set head [read $channel 20000]
close $channel
foreach key {nom_process nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} { flat_fail "[lindex $flat_libraries 0] has no $key" }
    set point($key) $value
}

# The top's timer sees the view's clock pin as a lumped capacitance, where a driver gives another slew
# and delay than into the tile's wires (BUFx4 at SS: 50 ps at the pin for 55 ps, in 22.2 ps for 22.7).
# Time each driver into a probe cell with the pin's capacitance alone, and take that slew as the index
# and that delay out of every figure, so that the top's timer with the same driver reads the flat figure.
set probe_lib $out/${level}_probe_$suffix.lib
set channel [open $probe_lib w]
lassign [dict get $capacitance $clock] low high
puts $channel "/* Generated by flow/lutmm_tile/timing_views.tcl: the clock pin of $level alone, to time its drivers */"
puts $channel "library (${level}_probe_$suffix) {"
puts $channel "  delay_model : table_lookup;"
puts $channel "  capacitive_load_unit (1,fF);"
puts $channel "  time_unit : \"1ps\";"
puts $channel "  voltage_unit : \"1v\";"
puts $channel "  current_unit : \"1mA\";"
puts $channel "  pulling_resistance_unit : \"1kohm\";"
foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $channel "  $key : 50;"
}
foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $channel "  $key : 10;" }
foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $channel "  $key : 90;" }
puts $channel "  cell (\"${level}_probe\") {"
puts $channel "    pin(\"$clock\") {"
puts $channel "      direction : input;"
puts $channel "      clock : true;"
puts $channel [format "      capacitance : %.4f;" $high]
puts $channel [format "      rise_capacitance_range (%.4f, %.4f);" $low $high]
puts $channel [format "      fall_capacitance_range (%.4f, %.4f);" $low $high]
puts $channel "    }"
puts $channel "  }"
puts $channel "}"
close $channel
set probe_netlist $out/${level}_probe_$suffix.v
set channel [open $probe_netlist w]
puts $channel "module ${level}_probe_top ($clock);"
puts $channel "  input $clock;"
puts $channel "  ${level}_probe u_probe (.$clock\($clock\));"
puts $channel "endmodule"
close $channel
read_liberty $probe_lib
read_verilog $probe_netlist
if {![link_design ${level}_probe_top]} { flat_fail "link of the probe of $clock" }
create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set probe_pin [sta::find_pin u_probe/$clock]
foreach clock_driver [concat $clock_drivers [list $driver]] {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports $clock]
    sta::find_timing_cmd 1
    set arrivals [port_vertex_arrivals [lindex [$probe_pin vertices] 0]]
    foreach rf {rise fall} {
        foreach side {min max} {
            set key [list $clock $rf $side]
            if {![dict exists $arrivals $key]} { flat_fail "no clock arrival at the probe's pin" }
            dict set into $clock_driver $rf $side [dict get $arrivals $key]
        }
    }
    dict set clock_slew $clock_driver [get_property $probe_pin slew_max_rise]
    puts [format "views: %s gives %.1f ps at the view's pin and %.1f ps into it" $clock_driver \
        [dict get $clock_slew $clock_driver] [dict get $into $clock_driver rise max]]
}

# Take each driver's delay into the pin out: the late delay from clock-to-output late and from hold, the
# early one from clock-to-output early and from setup
foreach name $outputs {
    foreach rf {rise fall} {
        foreach side {min max} {
            foreach clock_driver $clock_drivers {
                foreach load $loads {
                    set value [dict get $arrival $name $rf $side $clock_driver $load]
                    if {$value eq "none"} continue
                    dict set arrival $name $rf $side $clock_driver $load [expr {$value - [dict get $into $clock_driver rise $side]}]
                }
            }
        }
    }
}
foreach name $inputs {
    foreach rf {rise fall} {
        foreach clock_driver $clock_drivers {
            foreach data_slew $data_slews {
                foreach {kind side sign} {setup min 1 hold max -1} {
                    set value [dict get $constraint $name $kind $rf $clock_driver $data_slew]
                    if {$value eq "none"} continue
                    dict set constraint $name $kind $rf $clock_driver $data_slew \
                        [expr {$value + $sign * [dict get $into $clock_driver rise $side]}]
                }
            }
        }
    }
}
foreach side {min max} {
    foreach rf {rise fall} {
        set into_pin [expr {([dict get $into $driver $rf min] + [dict get $into $driver $rf max]) / 2}]
        dict set tree_path $side $rf [expr {[dict get $tree_path $side $rf] - $into_pin}]
    }
}
puts [format "views: clock tree path at %s, min %.1f/%.1f ps, max %.1f/%.1f ps (rise/fall)" $driver \
    [dict get $tree_path min rise] [dict get $tree_path min fall] [dict get $tree_path max rise] [dict get $tree_path max fall]]

# Order the drivers by the slew that they give; the clock index is those slews
set clock_drivers [lsort -command {apply {{a b} {
    expr {[dict get $::clock_slew $a] < [dict get $::clock_slew $b] ? -1 : 1}
}}} $clock_drivers]
set clock_slews [lmap clock_driver $clock_drivers { dict get $clock_slew $clock_driver }]
for {set index 1} {$index < [llength $clock_slews]} {incr index} {
    if {[lindex $clock_slews $index] - [lindex $clock_slews [expr {$index - 1}]] < 0.5} {
        flat_fail "clock drivers [lindex $clock_drivers [expr {$index - 1}]] and [lindex $clock_drivers $index] give the same slew"
    }
}

# A table's rows, or "none" where any point has no path
proc table_rows {values rows columns} {
    set lines {}
    foreach row $rows {
        set line {}
        foreach column $columns {
            set value [dict get $values $row $column]
            if {$value eq "none"} { return none }
            lappend line [format %.5f $value]
        }
        lappend lines "\"[join $line {, }]\""
    }
    return [join $lines ", \\\n            "]
}

set path $out/${level}_$suffix.lib
set channel [open $path w]
puts $channel "/* Generated by flow/lutmm_tile/timing_views.tcl: view of $level at $corner from flat timing of its final netlist and parasitics; early and late arcs in one file */"
puts $channel "library (${level}_$suffix) {"
puts $channel "  comment                        : \"Written by flow/lutmm_tile/timing_views.tcl from flat timing at $corner: late and early clock-to-output arcs, setup and hold constraints over the pins' slews, no derate; clock tree paths at $driver.\";"
puts $channel "  delay_model                    : table_lookup;"
puts $channel "  simulation                     : false;"
puts $channel "  capacitive_load_unit (1,fF);"
puts $channel "  leakage_power_unit             : 1pW;"
puts $channel "  current_unit                   : \"1mA\";"
puts $channel "  pulling_resistance_unit        : \"1kohm\";"
puts $channel "  time_unit                      : \"1ps\";"
puts $channel "  voltage_unit                   : \"1v\";"
puts $channel ""
foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $channel "  $key : 50;"
}
foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $channel "  $key : 10;" }
foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $channel "  $key : 90;" }
puts $channel "  slew_derate_from_library : 1.0;"
puts $channel ""
foreach key {nom_process nom_temperature nom_voltage} { puts $channel "  $key : $point($key);" }
puts $channel ""
set clock_index [join [lmap value $clock_slews { format %.5f $value }] ", "]
set data_index [join [lmap value $data_slews { format %.5f $value }] ", "]
set load_index [join [lmap value $loads { format %.5f $value }] ", "]
puts $channel "  lu_table_template(constraint) {"
puts $channel "    variable_1 : related_pin_transition;"
puts $channel "    variable_2 : constrained_pin_transition;"
puts $channel "    index_1(\"$clock_index\");"
puts $channel "    index_2(\"$data_index\");"
puts $channel "  }"
puts $channel "  lu_table_template(clock_to_output) {"
puts $channel "    variable_1 : input_net_transition;"
puts $channel "    variable_2 : total_output_net_capacitance;"
puts $channel "    index_1(\"$clock_index\");"
puts $channel "    index_2(\"$load_index\");"
puts $channel "  }"

# Declare the buses
set buses {}
foreach name [concat $inputs $outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} { dict lappend buses $base $bit }
}
foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $channel "  type (\"$base\") {"
    puts $channel "    base_type : array;"
    puts $channel "    data_type : bit;"
    puts $channel "    bit_width : [expr {$high - $low + 1}];"
    puts $channel "    bit_from : $high;"
    puts $channel "    bit_to : $low;"
    puts $channel "  }"
}
puts $channel ""
puts $channel "  cell (\"$level\") {"
puts $channel "    is_macro_cell : true;"

# List the pins, each bus as one group with its bits from the highest down
set groups {}
foreach name [concat $clocks $inputs $outputs] {
    if {[regexp {^(\w+)\[\d+\]$} $name -> base]} { dict set groups $base 1 } else { dict set groups $name 0 }
}
set pins {}
foreach group [lsort -dictionary [dict keys $groups]] {
    if {![dict get $groups $group]} { lappend pins $group; continue }
    lappend pins "bus $group"
    foreach bit [lsort -integer -decreasing [dict get $buses $group]] { lappend pins "$group\[$bit\]" }
    lappend pins "end $group"
}

set arcs 0
foreach name $pins {
    if {[string match "bus *" $name]} {
        set base [lindex $name 1]
        set direction [expr {"$base\[[lindex [dict get $buses $base] 0]\]" in $outputs ? "output" : "input"}]
        puts $channel "    bus(\"$base\") \{"
        puts $channel "      bus_type : $base;"
        puts $channel "      direction : $direction;"
        puts $channel "      capacitance : 0.0000;"
        continue
    }
    if {[string match "end *" $name]} {
        puts $channel "    \}"
        continue
    }
    set direction [expr {$name in $outputs ? "output" : "input"}]
    puts $channel "    pin(\"$name\") {"
    puts $channel "      direction : $direction;"
    if {$name in $clocks} { puts $channel "      clock : true;" }
    lassign [dict get $capacitance $name] low high
    puts $channel [format "      capacitance : %.4f;" $high]
    if {$name ni $outputs} {
        puts $channel [format "      rise_capacitance_range (%.4f, %.4f);" $low $high]
        puts $channel [format "      fall_capacitance_range (%.4f, %.4f);" $low $high]
    }

    # Clock tree path from the pin to the registers
    if {$name eq $clock} {
        foreach {side timing_type} {min min_clock_tree_path max max_clock_tree_path} {
            puts $channel "      timing() {"
            puts $channel "        timing_sense : positive_unate;"
            puts $channel "        timing_type : $timing_type;"
            foreach rf {rise fall} {
                puts $channel "        cell_$rf\(scalar) {"
                puts $channel [format "          values(\"%.5f\");" [dict get $tree_path $side $rf]]
                puts $channel "        }"
            }
            puts $channel "      }"
        }
    }

    # Hold and setup at the pin, over the clock's and the pin's slews
    if {$name in $inputs} {
        foreach {kind timing_type} {hold hold_rising setup setup_rising} {
            set tables {}
            foreach rf {rise fall} {
                set rows [table_rows [dict get $constraint $name $kind $rf] $clock_drivers $data_slews]
                if {$rows eq "none"} {
                    lappend missing "$name $kind $rf"
                    continue
                }
                lappend tables $rf $rows
            }
            if {![llength $tables]} continue
            puts $channel "      timing() {"
            puts $channel "        related_pin : \"$clock\";"
            puts $channel "        timing_type : $timing_type;"
            foreach {rf rows} $tables {
                puts $channel "        ${rf}_constraint(constraint) {"
                puts $channel "          values($rows);"
                puts $channel "        }"
            }
            puts $channel "      }"
            incr arcs
        }
    }

    # Clock to output: the late arc, then the early one. The timer merges a second timing group with the
    # same pins, type and conditions into the first, so the early one carries sdf_cond "early", which
    # only SDF annotation reads; the timer then keeps both and takes the larger arrival late and the
    # smaller early.
    if {$name in $outputs} {
        foreach side {max min} {
            set tables {}
            foreach rf {rise fall} {
                set delays [table_rows [dict get $arrival $name $rf $side] $clock_drivers $loads]
                set slews [table_rows [dict get $slew $name $rf $side] $clock_drivers $loads]
                if {$delays eq "none"} {
                    lappend missing "$name [expr {$side eq "max" ? "late" : "early"}] $rf"
                    continue
                }
                lappend tables $rf $delays $slews
            }
            if {![llength $tables]} continue
            puts $channel "      timing() {"
            puts $channel "        related_pin : \"$clock\";"
            puts $channel "        timing_type : rising_edge;"
            if {$side eq "min"} { puts $channel "        sdf_cond : \"early\";" }
            foreach {rf delays slews} $tables {
                foreach {group rows} [list cell_$rf $delays ${rf}_transition $slews] {
                    puts $channel "        $group\(clock_to_output) {"
                    puts $channel "          values($rows);"
                    puts $channel "        }"
                }
            }
            puts $channel "      }"
            incr arcs
        }
    }
    puts $channel "    }"
}
puts $channel "  }"
puts $channel "}"
close $channel

# Name the figures that have no path at some point of a table; such an arc is left out
if {[llength $missing]} {
    puts "views: [llength $missing] arcs left out, with no path at some point: [join [lrange $missing 0 19] {, }]"
}
puts "views: $path, $arcs timing groups ([expr {[clock seconds] - $started}] s)"
puts "views: PASS view of $level at $corner"
exit 0
