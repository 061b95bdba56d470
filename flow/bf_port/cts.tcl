source flow/bf_port/timing.tcl
source flow/bf_port/figures.tcl

# port buffers
# the scan stitch joins the scan inputs straight to their first flops after placement
# has buffered the ports, so an input that reaches no buffer gets its own
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set masters [lmap load [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    [[$load getInst] getMaster] getName
  }]
  if {![llength [lsearch -all -glob $masters BUF*]]} {
    insert_buffer -net [get_name $port] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name [string map {[ _ ] {}} [get_name $port]]_buffer
  }
}

# clock wires
# the platform's clock estimate of 51 ohm/um is a thin layer, while the trees run on M5
set_wire_rc -clock -layer M5

# clock trees
# a strong root and trunk, with leaves sized to the clusters, because each clock
# gate of the storage and the deskew line drives a word spread over its whole domain
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# port budgets follow the mean clock arrival once the trees stand
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_figures stdout

# timing repair
# the margins cover the step from placement estimates to extracted wires, and the
# few picoseconds of hold that the partition loses in flat timing at the top
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# most hold repairs are scan links between flops of different clock gates, which one
# small delay cell mends, so the platform's bar on the smallest delay cell is lifted
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
stage_figures cts
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/cts_paths.rpt

write_db $::env(OUTPUT)
