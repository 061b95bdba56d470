set ::clock_tree_built 1
source flow/$::env(LEVEL)/timing.tcl
source flow/$::env(LEVEL)/figures.tcl

# supplies of the cells added since the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement

# the database is written ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT)

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORT_DIR)/final.spef
}
stage_figures final
stage_paths final

# picture
gui::show "source flow/$::env(LEVEL)/layout.tcl" false
