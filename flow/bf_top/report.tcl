source flow/bf_top/timing.tcl
source flow/common/figures.tcl
estimate_parasitics -placement
set report [open $::env(OUTPUT) w]
set block [ord::get_db_block]

# setup at the slow corner
setup_summary $report {core_clk port_clk_0 port_clk_1 port_clk_2 port_clk_3 port_clk_4 port_clk_5 port_clk_6 port_clk_7 apb_clk}

# cells
# the top's own cells count by the module that they came from, and the cells that
# placement added count under the top level
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 taps 0 ties 0]
set modules [dict create]
set slvt 0
set cells 0
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
  dict incr counts [cell_kind $name]
  if {[string match *_SL $name]} {
    incr slvt
  }
  set path [split [$inst getName] /]
  set module [lindex $path 0]
  if {$module eq "u_ring" && [llength $path] > 2} {
    set module [join [lrange $path 0 1] /]
  } elseif {[llength $path] == 1 || ![string match u_* $module]} {
    set module "top level"
  }
  dict incr modules $module
}
puts $report [format "%-28s %d" "cells" $cells]
dict for {kind count} $counts {
  puts $report [format "  %-26s %d" $kind $count]
}
puts $report [format "%-28s %.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-28s %.1f %%" "  without taps" [expr {100.0 * $slvt / ($cells - [dict get $counts taps])}]]
puts $report "cells by module"
foreach module [lsort [dict keys $modules]] {
  puts $report [format "  %-26s %d" $module [dict get $modules $module]]
}

# utilization over the core, taps, partitions and banks included
set core_area [core_area]
set die [$block getDieArea]
puts $report [format "%-28s %.2f x %.2f um" "die" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "%-28s %.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %.1f um2" "partition and bank area" $block_area]
puts $report [format "%-28s %.1f um2" "core area" $core_area]
puts $report [format "%-28s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]

# runtimes
puts $report "seconds by stage"
set top_logs [file dirname $::env(REPORT_DIR)]/logs
foreach {stage logs} [list lef $::env(PORT_VIEWS)/logs slow $::env(PORT_VIEWS)/logs fast $::env(PORT_VIEWS)/logs \
  synth $top_logs floorplan $top_logs pdn $top_logs place $top_logs] {
  set file [open $logs/$stage.seconds]
  puts $report [format "  %-26s %s" $stage [string trim [read $file]]]
  close $file
}

# worst paths of each clock, one for each endpoint
foreach clock {core_clk port_clk_0 apb_clk} {
  puts $report "\nworst endpoints on $clock"
  foreach path [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 15 -endpoint_path_count 1] {
    puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/place_paths.rpt

# picture
# the cells show only at 0.15 um a pixel, so the picture is drawn at that scale
# and then reduced
set picture $::env(REPORT_DIR)/place_full.png
save_image -resolution 0.15 -display_option {Blockages/Routing false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} $picture
exec convert $picture -resize 1100x -colors 64 $::env(REPORT_DIR)/place.png
file delete $picture
