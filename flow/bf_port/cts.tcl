source flow/bf_port/timing.tcl
source flow/bf_port/figures.tcl
source flow/common/hold.tcl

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

# scan chains by clock leaf
source flow/common/scan.tcl
source flow/bf_port/chains.tcl
# at 10 um a ps the links across leaves that fell under an 8 ps margin dropped
# from 393 to 370 against 1 um a ps, for 4% more chain length (release 1.1's placement)
set scan_skew_weight 10.0
scan_restitch $scan_chains $::env(REPORT_DIR)/scan_chains.txt $scan_skew_weight
estimate_parasitics -placement

# timing repair
# the margins cover the step from placement estimates to extracted wires, and the
# few picoseconds of hold that the partition loses in flat timing at the top
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# hold repair
# a scan link on one leaf keeps its whole clock path in common, and on release
# 1.1's final partition its hold moved at worst -5.1 ps from these estimates to
# the extracted wires, against -12.3 ps for a link across leaves and -15.2 ps
# for the functional paths, which keep their 15 ps (runs/scan_link_hold.rst).
# The paths from the functional input ports take 10 ps: on clean run 6's final
# partition the paths from input ports moved at worst -2.9 ps from these
# estimates to the extracted wires and -5.5 ps from the global routes (109
# endpoints, scripts/scan_links.tcl, SCAN_MEASURE=wires), and the rest is kept
# for flat timing at the top, where these paths start at the top's registers
# instead of the budget. The scan inputs keep 15 ps, since their paths into the
# chains' first flops were the worst hold in that run's flat timing (+6.9 ps
# in shift, scan_core_in[2] of u_port_0). A path
# between two flops of one clock leaf takes 8 ps, as a scan link on one leaf
# does: its hold moved at worst -6.9 ps to the extracted wires from these
# estimates and -7.0 ps from the global routes (325 endpoints, same run), and
# flat timing leaves it alone, since the two flops share their whole clock path
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
set scan_margins {same 6 cross 13}
scan_hold_repair $scan_margins placement
proc port_hold_classes {} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
  return [list [list [list [list -from $inputs]] 10] [list [same_leaf_paths 15] 8]]
}
repair_class_hold 15 [port_hold_classes] -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
stage_figures cts
hold_buffer_classes $::env(REPORT_DIR)/cts_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/cts_paths.rpt

write_db $::env(OUTPUT)
