set ::clock_tree_built 1
source flow/bf_top/timing.tcl
source flow/common/fill.tcl
global_connect
check_placement

# detailed route
# the layers are the ones that timing.tcl sets, and M7 keeps its reserved
# tracks through the floorplan's obstructions
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# antennas
# the kit's LEF has no antenna rules, so this confirms that global routing left nothing to repair
check_antennas

write_db $::env(OUTPUT)
