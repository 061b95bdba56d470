source flow/bf_port/timing.tcl
estimate_parasitics -placement
set report [open $::env(OUTPUT) w]
set block [ord::get_db_block]

# setup at the slow corner
puts $report [format "%-28s %.1f ps" "worst setup slack" [sta::worst_slack -max -scene slow]]
puts $report [format "%-28s %.1f ps" "total negative slack" [sta::total_negative_slack -max -scene slow]]
puts $report [format "%-28s %d" "failing endpoints" [sta::endpoint_violation_count max]]
foreach clock {core_clk port_clk} {
  set path [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
  puts $report [format "  %-26s %.1f ps" "worst on $clock" [get_property $path slack]]
}

# cells
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 taps 0 ties 0]
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob $name {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    TAPCELL* { dict incr counts taps }
    TIE* { dict incr counts ties }
    default { dict incr counts logic }
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set cells [llength [$block getInsts]]
puts $report [format "%-28s %d" "cells" $cells]
dict for {kind count} $counts {
  puts $report [format "  %-26s %d" $kind $count]
}
puts $report [format "%-28s %.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]

# utilization over the core, taps included
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "%-28s %.1f um2" "cell area" $area]
puts $report [format "%-28s %.1f um2" "core area" $core_area]
puts $report [format "%-28s %.1f %%" "utilization" [expr {100.0 * $area / $core_area}]]

# worst paths, one for each endpoint
puts $report "\nworst endpoints"
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 30 -endpoint_path_count 1] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/place_paths.rpt

# picture
set ::picture $::env(REPORT_DIR)/place.png
gui::show "source flow/common/picture.tcl" false
