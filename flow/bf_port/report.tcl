source flow/bf_port/timing.tcl
source flow/common/figures.tcl
estimate_parasitics -placement
set report [open $::env(OUTPUT) w]
set block [ord::get_db_block]

# setup at the slow corner
setup_summary $report {core_clk port_clk}

# cells
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 taps 0 ties 0]
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [master_area $master]}]
  dict incr counts [cell_kind $name]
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
set core_area [core_area]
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
