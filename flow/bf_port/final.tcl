set ::clock_tree_built 1
source flow/bf_port/timing.tcl
source flow/bf_port/figures.tcl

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
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORT_DIR)/final_paths.rpt

# picture
gui::show "source flow/bf_port/layout.tcl" false
