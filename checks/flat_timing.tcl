# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat reference.tcl]
source [file join [file dirname [info script]] flat load.tcl]
flat_reference_report

# Read the worst and the total negative slack
# The SDC sets the 5% derates and the uncertainty, so nothing is added here.
set report $flat_out/timing_$flat_tag.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set setup_ends [llength [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
set hold_ends [llength [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]

# Report the worst paths
set channel [open $report w]
puts $channel "Flat timing of $flat_level, mode $flat_mode, corner $flat_corner"
foreach level $flat_levels {
    puts $channel "$level netlist $flat_files($level,netlist)"
    puts $channel "$level parasitics $flat_files($level,spef)"
}
puts $channel "constraints $flat_sdc"
puts $channel [format "setup worst %.1f ps, total %.1f ps, %d failing endpoints" $setup $setup_total $setup_ends]
puts $channel [format "hold worst %.1f ps, total %.1f ps, %d failing endpoints" $hold $hold_total $hold_ends]
close $channel
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Check the constraints reach every endpoint
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
    set channel [open $report a]
    puts $channel "\ncheck_setup\n$unchecked"
    close $channel
}

# Count the slew and capacitance limits broken
# Sign-off at the top reads a tile's timing model, whose pins carry no limit, so a top net that reaches a
# cell inside a tile is held to that cell's limit only here.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_text [sta::redirect_string_end]
set slew_pins [regexp -all -line {\(VIOLATED\)$} $slew_text]
set capacitance_pins [regexp -all -line {\(VIOLATED\)$} $capacitance_text]
set slew_worst 0.0
foreach {line slack} [regexp -all -inline -line {(-[0-9.]+) \(VIOLATED\)$} $slew_text] {
    set slew_worst [expr {min($slew_worst, $slack)}]
}

# Check that shift times scan_en to every scan-enable and clock gate SE pin
# Spares are left out, since their inputs are tied. A pin held constant by case analysis has no arrival.
# The pin's slack property is in the Liberty's unit, ps.
set scan_en_pins 0
set scan_en_untimed {}
set scan_en_worst 1e30
if {$flat_mode eq "shift"} {
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match *spare_* [get_full_name $pin]]} continue
        incr scan_en_pins
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= 1e29} {
            lappend scan_en_untimed [get_full_name $pin]
        } else {
            set scan_en_worst [expr {min($scan_en_worst, $slack)}]
        }
    }
    puts [format "flat timing: %s %s %s scan_en at %d SE pins, %d untimed, setup worst %s" $flat_level $flat_mode \
        $flat_corner $scan_en_pins [llength $scan_en_untimed] \
        [expr {$scan_en_worst < 1e29 ? [format "%.1f ps" $scan_en_worst] : "none"}]]
}

# Judge and summarize
puts [format "flat timing: %s %s %s setup %.1f ps (TNS %.1f ps, %d endpoints) hold %.1f ps (TNS %.1f ps, %d endpoints)" \
    $flat_level $flat_mode $flat_corner $setup $setup_total $setup_ends $hold $hold_total $hold_ends]
puts [format "flat timing: %s %s %s max slew over its limit at %d pins (worst by %.1f ps), max capacitance at %d pins" \
    $flat_level $flat_mode $flat_corner $slew_pins [expr {abs($slew_worst)}] $capacitance_pins]
puts "flat timing: report $report"
set failures {}
if {$setup < 0} { lappend failures "setup [format %.1f $setup] ps" }
if {$hold < 0} { lappend failures "hold [format %.1f $hold] ps" }
if {$unchecked ne ""} { lappend failures "unconstrained endpoints or unclocked registers" }
if {$slew_pins > 0} { lappend failures "max slew over at $slew_pins pins" }
if {$capacitance_pins > 0} { lappend failures "max capacitance over at $capacitance_pins pins" }
if {$flat_mode eq "shift" && $scan_en_pins == 0} { lappend failures "no SE pin found" }
if {[llength $scan_en_untimed]} {
    lappend failures "scan_en untimed at [llength $scan_en_untimed] of $scan_en_pins SE pins ([lindex $scan_en_untimed 0] first)"
}
if {[llength $failures]} { flat_fail "$flat_tag [join $failures {, }]" }
flat_pass
