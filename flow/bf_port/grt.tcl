set ::clock_tree_built 1
source flow/bf_port/timing.tcl
source flow/bf_port/figures.tcl
source flow/common/grt.tcl
source flow/common/scan.tcl
source flow/common/hold.tcl
timing_figures stdout

# timing repair on the routed wires
# cells that repair adds or moves are legalized and their nets routed again, which moves
# clock leaves too, so hold is repaired a second time on the new routes
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# the paths from the functional input ports and those on one clock leaf keep
# the margins of their classes, as in the tree stage
proc port_hold_classes {} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
  return [list [list [list [list -from $inputs]] 10] [list [same_leaf_paths 15] 8]]
}
foreach round {1 2} {
  repair_class_hold 15 [port_hold_classes] -max_buffer_percent 40 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
  estimate_parasitics -global_routing
}

# scan links
# they come last, because repair_timing refuses the global-route parasitics
# (EST-0104) once the delay cells have been added by odb; from the global routes
# to the extracted wires of release 1.1's final partition a link's hold moved
# at worst -5.3 ps on one leaf and -13.5 ps across leaves
set scan_margins {same 6 cross 13}
scan_hold_repair $scan_margins global_routing

# antennas
repair_antennas
check_antennas
check_placement

estimate_parasitics -global_routing
stage_figures grt
hold_buffer_classes $::env(REPORT_DIR)/grt_hold.rpt

# congestion map
gui::show "source flow/common/congestion.tcl; save_image -resolution 0.1 $::env(REPORT_DIR)/congestion.png" false

write_db $::env(OUTPUT)
