# master_area MASTER
# the outline of a cell or block in um2
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# core_area
# the core of the block in um2
proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# cell_kind MASTER_NAME
# the class that the reports count a cell under
proc cell_kind {name} {
  switch -glob $name {
    DFF* - SDF* { return flops }
    ICG* { return clock_gates }
    BUF* - HB* { return buffers }
    INV* { return inverters }
    TAPCELL* { return taps }
    TIE* { return ties }
    default { return logic }
  }
}

# setup_summary CHANNEL CLOCKS
# worst and total negative setup slack at the slow corner, the failing
# endpoints, and the worst slack of each clock that has a path
proc setup_summary {channel clocks} {
  puts $channel [format "%-28s %.1f ps" "worst setup slack" [sta::worst_slack -max -scene slow]]
  puts $channel [format "%-28s %.1f ps" "total negative slack" [sta::total_negative_slack -max -scene slow]]
  puts $channel [format "%-28s %d" "failing endpoints" [sta::endpoint_violation_count max]]
  foreach clock $clocks {
    set path [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
    if {[llength $path]} {
      puts $channel [format "  %-26s %.1f ps" "worst on $clock" [get_property $path slack]]
    }
  }
}

# cell_counts
# {cells clock_cells utilization}: cells leave out taps, fill, decap and hard
# blocks, clock cells are the cells that drive a clock net, and utilization
# counts cells, taps and blocks over the core, in percent
proc cell_counts {} {
  set cells 0
  set clock_cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
    }
  }
  return [list $cells $clock_cells [expr {100.0 * $area / [core_area]}]]
}

# stage_figures NAME
# prints the level's figures and keeps them in the stage's report
proc stage_figures {name} {
  set report [open $::env(REPORT_DIR)/$name.rpt w]
  foreach channel [list stdout $report] {
    timing_figures $channel
    clock_figures $channel
    cell_figures $channel
  }
  close $report
}

# stage_paths NAME
# the three worst setup paths of each group at the slow corner and hold paths at the fast corner
proc stage_paths {name} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_DIR)/${name}_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORT_DIR)/${name}_paths.rpt
}
