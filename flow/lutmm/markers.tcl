# Mending of router markers

# Read a router report: a list of {signal nets} {x0 y0 x1 y1 in dbu} for each marker
proc read_markers {drc_report} {
  set block [ord::get_db_block]
  set report [open $drc_report]
  set text [read $report]
  close $report
  set markers {}
  foreach part [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $part] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets [$net getName]
    }
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $part match x0 y0 x1 y1]} {
      error "markers: no box in a marker of $drc_report"
    }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [ord::microns_to_dbu $value]
    }
    lappend markers [list $nets $box]
  }
  return $markers
}

# Detailed route of the ripped nets that leaves any router marker to a session of its own
proc route_ripped_leaving_markers {stage drc_report} {
  if {![catch {route_ripped $stage $drc_report} message]} return
  if {![string match "*router markers in*" $message]} { error $message }
  puts "$stage: $message, left to a fresh session"
}

# In a fresh session, rip up the signal nets of each marker of a report and route them again;
# route_ripped fails on any marker that remains
proc reroute_markers {stage drc_report} {
  if {![file exists $drc_report]} {
    puts "$stage: no router report $drc_report"
    return 0
  }
  set block [ord::get_db_block]
  set names {}
  foreach marker [read_markers $drc_report] {
    foreach name [lindex $marker 0] {
      if {$name ni $names} { lappend names $name }
    }
  }
  if {![llength $names]} {
    puts "$stage: no marker in $drc_report"
    return 0
  }
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "$stage: [llength $names] nets of the markers ripped up ([join $names {, }])"
  route_ripped $stage [file rootname $drc_report]_fresh.rpt
  return 1
}
