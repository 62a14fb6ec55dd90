# Read-back of the hand-off views

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc readback_fail {message} {
    puts "readback: FAIL $message"
    exit 1
}

proc need {path what} {
    if {![file isfile $path]} { readback_fail "missing $what: $path" }
    return $path
}

proc figure {name args} {
    puts "readback: figure $name [join $args { }]"
}

proc level_file {name} {
    return [file join $::folder $::level $name]
}

set script [file normalize [info script]]
set folder [setting READBACK_DIR build/handoff]
set level [setting READBACK_LEVEL lutmm]
set out [setting READBACK_OUT build/handoff_work/readback]
set part [setting READBACK_PART]
set corner [setting READBACK_CORNER SS]
set mode [setting READBACK_MODE func]
set suffix [string tolower $corner]
set tile lutmm_tile
set load_ff 5.0
file mkdir $out

# Agreement of the views with the netlist, in ps
# The tile's views (flow/lutmm_tile/timing_views.tcl) are written from flat timing of its netlist and
# parasitics behind this driver and at this load, so at that boundary an input's setup and hold
# constraints and an output's early and late delay must match. (The top's views are judged against flat
# timing of both levels by check-views-top, which this read-back leaves to it.)
set driver [setting READBACK_DRIVER BUFx4_ASAP7_75t_R]
set input_tolerance 1.0
set output_earlier 1.0
set output_later 1.0

# Clock periods of the functional constraints, by source port
proc clock_periods {} {
    set channel [open [need [level_file $::level.func.sdc] "functional constraints"]]
    set text [read $channel]
    close $channel
    set periods {}
    foreach {- period port} [regexp -all -inline -line {^create_clock -name \S+ -period (\S+) \[get_ports (\S+)\]} $text] {
        dict set periods $port $period
    }
    return $periods
}

# Apply one boundary to the view and to the netlist
# Every clock starts at its port and is propagated, each pin has zero external delay against the clocks
# of its arcs, the budgets' driver drives every input, clocks included, and outputs carry the integration
# notes' load. No derates are set, because the views carry none.
proc boundary {clock_ports port_clocks} {
    set periods [clock_periods]
    set groups {}
    foreach port $clock_ports {
        if {![dict exists $periods $port]} { readback_fail "clock pin $port has no create_clock in the functional constraints" }
        create_clock -name $port -period [dict get $periods $port] [get_ports $port]
        lappend groups -group $port
    }
    if {[llength $clock_ports] > 1} {
        set_clock_groups -asynchronous -name readback {*}$groups
    }
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    set_load $::load_ff [all_outputs]
    set_driving_cell -lib_cell $::driver -pin Y [all_inputs]
    dict for {name clocks} $port_clocks {
        set port [get_ports $name]
        foreach clock $clocks {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock -add_delay $port
            } else {
                set_output_delay 0 -clock $clock -add_delay $port
            }
        }
    }
}

# Worst setup and hold slack through a port in ps, or "none"
proc port_slacks {port} {
    set slacks {}
    foreach property {slack_max slack_min} {
        set value [get_property $port $property]
        if {![string is double -strict $value] || abs($value) > 1e20} { set value none }
        lappend slacks $value
    }
    return $slacks
}

# Names in a list that another dict lacks
proc missing_from {names table} {
    return [lmap name $names { expr {[dict exists $table $name] ? [continue] : $name} }]
}

# Read the kit's Liberty of the corner, and for the top the tile's view from the folder
proc read_libraries {} {
    set libraries [setting READBACK_LIBS]
    if {![llength $libraries]} { readback_fail "no kit Liberty for $::corner (READBACK_LIBS_$::corner)" }
    suppress_msg 1212
    foreach library $libraries {
        read_liberty [need $library "kit Liberty"]
    }
    if {$::level ne $::tile} {
        set view [need [file join $::folder $::tile ${::tile}_$::suffix.lib] "view of $::tile at $::corner"]
        if {[catch {read_liberty $view} message]} { readback_fail "$view does not parse: $message" }
    }
}

# Read and link the netlist with its parasitics
proc read_netlist {} {
    read_libraries
    read_verilog [need [level_file $::level.v] "netlist"]
    if {![link_design $::level]} { readback_fail "link of $::level" }
    set boxes {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] ne "NULL"} continue
        set cell [[$instance cell] name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$} $cell]} { lappend boxes "[get_full_name $instance] ($cell)" }
    }
    if {[llength $boxes]} { readback_fail "[llength $boxes] instances without a Liberty view, first [lindex $boxes 0]" }

    # Check that every driver is annotated; the tree builder's dummy loads drive no net
    read_spef [need [level_file $::level.spef] "parasitics"]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { readback_fail "cannot read report_parasitic_annotation" }
    foreach line [split $annotation \n] {
        set pin [sta::find_pin [string trim $line]]
        if {$pin ne "NULL" && [$pin net] eq "NULL"} { incr unannotated -1 }
    }
    if {$unannotated > 0} { readback_fail "$unannotated drivers without parasitics in [level_file $::level.spef]" }
    puts "readback: $::level netlist linked, [llength [sta::network_leaf_instances]] leaf cells, parasitics read"
}

# Read the view: its pins against the abstract, its corner, arcs and leakage, and the timing at its pins
proc view_part {} {
    global level suffix corner out folder

    # Read the abstract's pins
    set channel [open [need [level_file $level.lef] "abstract"]]
    set text [read $channel]
    close $channel
    set lef_pins {}
    set supplies {}
    set pin ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { lassign [list [lindex $words 1] SIGNAL ""] pin use direction }
            USE { set use [lindex $words 1] }
            DIRECTION { set direction [string tolower [lindex $words 1]] }
            END {
                if {$pin eq "" || [lindex $words 1] ne $pin} continue
                if {$use in {POWER GROUND}} {
                    lappend supplies $pin
                } else {
                    dict set lef_pins $pin $direction
                }
                set pin ""
            }
        }
    }
    if {![dict size $lef_pins] || ![llength $supplies]} { readback_fail "[level_file $level.lef] has no signal or no supply pins" }

    # Read the Liberty view
    set view [need [level_file ${level}_$suffix.lib] "$corner view"]
    if {[catch {read_liberty $view} message]} { readback_fail "$view does not parse: $message" }
    set library [sta::find_liberty ${level}_$suffix]
    if {$library eq "NULL"} { readback_fail "$view holds no library ${level}_$suffix" }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL"} { readback_fail "$view holds no cell $level" }

    # The kit's Liberty gives the budgets' driver of the boundary
    read_libraries

    # Check the operating point against the kit's corner
    foreach file [list $view [lindex [setting READBACK_LIBS] 0]] {
        set channel [open [need $file "Liberty"]]
        set head [read $channel 8000]
        close $channel
        foreach key {nom_voltage nom_temperature} {
            if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} { readback_fail "$file has no $key" }
            lappend point($key) $value
        }
    }
    foreach key {nom_voltage nom_temperature} {
        lassign $point($key) own expected
        if {$own != $expected} { readback_fail "$view has $key $own, the kit's $corner corner $expected" }
    }
    puts "readback: $view, [lindex $point(nom_voltage) 0] V and [lindex $point(nom_temperature) 0] C as the kit's $corner"

    # List the pins bit by bit, and declare them in a wrapper
    set pins {}
    set clocks {}
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [get_name $port]
        if {$name in $supplies} continue
        set bits [list $port]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} { lappend bits [$members next] }
            $members finish
            set indices [lmap bit $bits { regsub {.*\[(\d+)\]$} [get_name $bit] {\1} }]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        foreach bit $bits {
            dict set pins [get_name $bit] [get_property $bit direction]
            if {[get_property $bit is_clock]} { lappend clocks [get_name $bit] }
        }
        lappend names $name
        lappend declarations "  [get_property $port direction] $range$name;"
    }
    $ports finish

    # Compare the pins with the abstract's
    set missing [missing_from [dict keys $lef_pins] $pins]
    set extra [missing_from [dict keys $pins] $lef_pins]
    if {[llength $missing] || [llength $extra]} {
        readback_fail "$view has [dict size $pins] signal pins and the abstract [dict size $lef_pins]:\
            [llength $missing] missing ([join [lrange $missing 0 4] { }]), [llength $extra] not in the abstract ([join [lrange $extra 0 4] { }])"
    }
    dict for {name direction} $pins {
        if {[dict get $lef_pins $name] ne $direction} { readback_fail "$name is $direction in $view and [dict get $lef_pins $name] in the abstract" }
    }
    if {![llength $clocks]} { readback_fail "$view has no clock pin" }
    figure ports [dict size $pins]
    figure clock_pins {*}$clocks

    # Find the clocks of each pin's arcs
    set port_clocks {}
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL" || [$arcs to] eq "NULL"} continue
        set from [get_name [$arcs from]]
        set to [get_name [$arcs to]]
        if {$from in $clocks && $to ni $clocks && (![dict exists $port_clocks $to] || $from ni [dict get $port_clocks $to])} {
            dict lappend port_clocks $to $from
        }
    }
    set bare [lmap name [missing_from [dict keys $pins] $port_clocks] { expr {$name in $clocks ? [continue] : $name} }]
    figure pins_without_arcs [llength $bare] {*}[lrange $bare 0 4]

    # Instantiate the view in a wrapper
    set wrapper $out/${level}_${suffix}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${level}_readback ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $level u_view ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    if {![link_design ${level}_readback]} { readback_fail "link of the wrapper around $view" }

    # Read the leakage back and compare it with the folder's power figures
    sta::redirect_string_begin
    report_power -format json -digits 6
    set report [sta::redirect_string_end]
    if {![regexp {"Total": \{[^\}]*"leakage": ([-+0-9.eE]+)} $report -> leakage]} { readback_fail "no leakage in the power report of $view" }
    set leakage [expr {$leakage * 1e3}]
    set expected ""
    set channel [open [need [file join $folder power.csv] "power figures"]]
    foreach line [split [read $channel] \n] {
        lassign [split $line ,] row_level row_corner - row_figure row_value
        if {$row_level eq $level && $row_corner eq $corner && $row_figure eq "leakage_mw"} { set expected $row_value }
    }
    close $channel
    if {$expected eq ""} { readback_fail "power.csv has no leakage of $level at $corner" }
    if {$leakage <= 0 || abs($leakage - $expected) > max(1e-4, 1e-3 * $expected)} {
        readback_fail "$view reads a leakage of [format %.4f $leakage] mW, power.csv gives $expected mW"
    }
    figure leakage_mw [format %.4f $leakage]

    # Time the view's pins
    boundary $clocks $port_clocks
    set channel [open $out/${level}_${suffix}_view.tsv w]
    dict for {name direction} $pins {
        set kind [expr {$name in $clocks ? "clock" : [join [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : ""}] ,]}]
        puts $channel [join [list $name $direction $kind {*}[port_slacks [get_ports $name]]] \t]
    }
    close $channel
}

# Compare the netlist with the view: the same pins, and the same timing at each pin
proc arcs_part {} {
    global level suffix out input_tolerance output_earlier output_later
    read_netlist

    # Read the view's pins and the clocks of their arcs
    set channel [open [need $out/${level}_${suffix}_view.tsv "timing of the view's pins"]]
    set view {}
    set clocks {}
    set port_clocks {}
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] name direction kind setup hold
        dict set view $name [list $direction $setup $hold]
        if {$kind eq "clock"} {
            lappend clocks $name
        } elseif {$kind ne ""} {
            dict set port_clocks $name [split $kind ,]
        }
    }
    close $channel

    # Compare the netlist's ports with the view's pins
    set ports {}
    foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }
    set missing [missing_from [dict keys $ports] $view]
    set extra [missing_from [dict keys $view] $ports]
    if {[llength $missing] || [llength $extra]} {
        readback_fail "the netlist has [dict size $ports] ports and the view [dict size $view] pins:\
            [llength $missing] not in the view ([join [lrange $missing 0 4] { }]), [llength $extra] not in the netlist ([join [lrange $extra 0 4] { }])"
    }
    figure netlist_ports [dict size $ports]

    # A pin without arcs must be a port that no cell of the netlist reads or drives
    dict for {name values} $view {
        if {$name in $clocks || [dict exists $port_clocks $name]} continue
        set net [[[sta::find_pin $name] term] net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]]} {
            readback_fail "$name has no arc in the view, but the netlist connects it to [get_full_name [lindex [get_pins -of_objects $net] 0]]"
        }
    }

    # Time the same boundary and compare pin by pin; positive is later in the view
    boundary $clocks $port_clocks
    set worst_input {0.0 -}
    set late {}
    set early {}
    set failures {}
    dict for {name clocks_of_pin} $port_clocks {
        lassign [dict get $view $name] direction view_setup view_hold
        lassign [port_slacks [get_ports $name]] setup hold
        foreach {kind view_slack slack} [list setup $view_setup $setup hold $view_hold $hold] {
            if {$view_slack eq "none" && $slack eq "none"} continue

            # The view has no hold arc at the asynchronous reset inputs, whose hold the constraints exempt
            if {$kind eq "hold" && $direction eq "input" && $view_slack eq "none"} continue
            if {$view_slack eq "none" || $slack eq "none"} {
                lappend failures "$name $kind slack $view_slack in the view and $slack in the netlist"
                continue
            }
            set later [expr {$kind eq "hold" && $direction eq "output" ? $view_slack - $slack : $slack - $view_slack}]
            if {$direction eq "input"} {
                if {abs($later) > abs([lindex $worst_input 0])} { set worst_input [list $later $name] }
                if {abs($later) > $input_tolerance} { lappend failures [format "%s %s constraint %+.1f ps" $name $kind $later] }
            } elseif {$kind eq "setup"} {
                lappend late $later
                if {$later < -$output_earlier || $later > $output_later} { lappend failures [format "%s late delay %+.1f ps" $name $later] }
            } else {
                lappend early $later
                if {$later < -$output_earlier || $later > $output_later} { lappend failures [format "%s early delay %+.1f ps" $name $later] }
            }
        }
    }
    figure input_constraints_ps [format %+.3f [lindex $worst_input 0]] [lindex $worst_input 1]
    foreach {name values} [list output_late_ps $late output_early_ps $early] {
        if {[llength $values]} { figure $name [format %+.1f [tcl::mathfunc::min {*}$values]] [format %+.1f [tcl::mathfunc::max {*}$values]] }
    }
    if {[llength $failures]} { readback_fail "[llength $failures] pins of the view differ from the netlist, first [join [lrange $failures 0 2] {; }]" }
}

# Read the netlist's worst slack under a mode's constraints
proc slack_part {} {
    global level mode
    read_netlist
    set ::clock_tree_built 1
    set root [pwd]
    set constraints [need [level_file $level.$mode.sdc] "constraints of $mode"]
    if {[catch { uplevel #0 [list source $constraints] } message]} { readback_fail "$constraints: $message" }
    cd $root
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    figure setup_$mode [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
    figure hold_$mode [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Run one part in a session of its own
if {$part ne ""} {
    set tag ${level}_${corner}_$part
    if {$part eq "slack"} { append tag _$mode }
    switch $part {
        view { view_part }
        arcs { arcs_part }
        slack { slack_part }
        default { readback_fail "unknown part $part" }
    }
    puts "readback: PASS $tag"
    exit 0
}

# Run a part and collect its figures
proc session {part corner {mode func}} {
    global level out script
    set tag ${level}_${corner}_$part
    if {$part eq "slack"} { append tag _$mode }
    set log $out/$tag.log
    array set ::env [list READBACK_PART $part READBACK_CORNER $corner READBACK_MODE $mode READBACK_LIBS [setting READBACK_LIBS_$corner]]
    puts "view readback: $tag running"
    set status [catch {exec [setting STA sta] -threads [setting READBACK_THREADS 2] -no_splash -exit $script > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach {- name values} [regexp -all -inline -line {^readback: figure (\S+) ?(.*)$} $text] {
        dict set ::figures $corner $name $values
    }
    if {!$status && [regexp -line "^readback: PASS $tag\$" $text]} { return 1 }
    if {![regexp -line {^readback: FAIL (.*)$} $text -> reason]} {
        set reason "no verdict (exit $status) [lindex [regexp -inline -line {^Error.*$} $text] 0]"
    }
    puts "  $tag: FAIL $reason (log $log)"
    lappend ::failures "$tag: $reason"
    return 0
}

# Read back every corner, one corner a session, since several corners in one session mix their delays
set corners [setting READBACK_CORNERS "SS FF TT"]
set modes [setting READBACK_MODES "func shift"]
set figures {}
set failures {}
# The top's views come from flat timing of both levels, so the top's netlist with the tile's views is no
# measure of them; check-views-top compares them with flat timing instead.
set compare_arcs [setting READBACK_ARCS 1]
foreach corner $corners {
    if {![session view $corner]} continue
    if {$compare_arcs && ![session arcs $corner]} continue
    foreach mode $modes {
        session slack $corner $mode
    }
}

# Report each corner
set report_path [setting READBACK_REPORT $out/readback_$level.rpt]
set report [open $report_path w]
puts $report "Read-back of the $level views in $folder against the netlist and parasitics"
if {$compare_arcs} {
    puts $report [format "Agreement: input constraints within %.1f ps; output late delays from %.1f ps earlier to %.1f ps later than the netlist" \
        $input_tolerance $output_earlier $output_later]
} else {
    puts $report "Arcs not compared with this netlist: the views come from flat timing, and check-views-top compares them with it"
}
foreach corner $corners {
    set items {}
    if {[dict exists $figures $corner]} {
        set values [dict get $figures $corner]
        foreach {key words} {ports "signal pins" clock_pins "clock pins" pins_without_arcs "pins without arcs"
            leakage_mw "leakage (mW)" input_constraints_ps "input constraints, worst difference (ps)"
            output_late_ps "output late delays, view minus netlist (ps)" output_early_ps "output early delays, view minus netlist, not judged (ps)"} {
            if {[dict exists $values $key]} { lappend items "$words [dict get $values $key]" }
        }
        foreach key [lsort [dict keys $values]] {
            if {[regexp {^(setup|hold)_(\w+)$} $key -> kind name]} { lappend items "worst $kind slack in $name (ps) [dict get $values $key]" }
        }
    } else {
        lappend items "no figures"
    }
    puts "view readback: $level $corner: [join $items {; }]"
    puts $report "$level $corner"
    foreach item $items { puts $report "  $item" }
}

# Judge
# Each corner must have run, so a missing view fails like a damaged one.
foreach corner $corners {
    set ran [expr {$compare_arcs ? "netlist_ports" : "ports"}]
    if {![dict exists $figures $corner $ran] && ![string match "*_${corner}_*" [join $failures]]} {
        lappend failures "$corner did not run"
    }
}
if {[llength $corners] == 0} { lappend failures "no corner given" }
if {[llength $failures]} {
    puts $report "FAIL [join $failures {; }]"
    close $report
    puts "view readback: report $report_path"
    puts "view readback: FAIL $level, [llength $failures] failures, first [lindex $failures 0]"
    exit 1
}
puts $report "PASS"
close $report
puts "view readback: report $report_path"
if {$compare_arcs} {
    puts "view readback: PASS $level, [llength $corners] corners ([join $corners { }]), views agree with the netlist"
} else {
    puts "view readback: PASS $level, [llength $corners] corners ([join $corners { }]), views read back; their arcs are check-views-top's"
}
