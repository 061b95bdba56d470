set ::clock_tree_built 1
source flow/bf_top/timing.tcl
source flow/bf_top/figures.tcl
source flow/common/hold.tcl
source flow/common/grt.tcl
source flow/common/scan.tcl
stage_figures grt_routed

# timing repair on the routed wires
# scan_en leaves its value for the electrical repair, so that its net to every
# SE pin is repaired too; slews keep 30% of their limit in hand, because
# rerouting the repaired nets lands them a few percent above the estimate
proc electrical_repair {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 30
  set_case_analysis 0 [get_ports scan_en]
}

# reroute
# cells that repair added or moved are legalized and their nets routed again
proc reroute {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

electrical_repair
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
reroute setup

# hold repair in each mode
# scan_en takes each of its values in turn, so that the shift paths get their
# hold repair too, and the slews are repaired again for the load that the hold
# buffers add; the margin is 18 ps, because the step from these estimated
# wires to the extracted routed ones took 14 ps of hold at FF in top route 3
# (+15.0 ps here, +1.0 ps on the final database). The paths from the
# partitions' outputs to top registers take 12 ps, from the step of their hold
# from these global routes to the extracted wires of clean run 6's final top
# (scripts/scan_links.tcl, SCAN_MEASURE=wires: 1,555 endpoints, 1st percentile
# -11.3 ps; these read 6.4 ps worse here than extracted, on average); the eco
# stage can slow a top flop, but not a partition's output, so a path of that
# class beyond its step fails sign-off. The functional input ports and the
# register paths on one clock leaf take the margins of flow/bf_top/hold.tcl;
# the SRAM inputs leave this repair for sram_hold_repair below, and only those
# under 0 ps take buffers here.
#
# The flavour repair of the tree stage does not run here: a flop swapped on
# these routes leaves the estimate that repair_timing reads inconsistent
# (EST-0104), as the delay cells added by odb do, and in top trial 5 it found
# 158 flops under 18 ps here and could have swapped 20
# (runs/hold_flavour_trials.rst).
source flow/bf_top/hold.tcl
proc hold_repair {} {
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    repair_class_hold 18 [concat [top_hold_classes 18 0] \
      [list [list [list [list -through [block_pins partition output]]] 12]]] -verbose
  }
  set_case_analysis 0 [get_ports scan_en]
}

# two rounds, because legalizing and rerouting the repaired nets moves the
# timing again: from the 5_cts.odb of clean run 2, one round ended at -19.5 ps
# setup (scan_port_out[14] through three placement buffers, +13.7 ps after the
# setup repair) and -4.4 ps hold at FF (a scan link), with no endpoint under
# the margin when the hold repair ended; the second round repairs what the
# first reroute moved
hold_repair
electrical_repair
reroute hold
stage_figures grt_round_1
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
hold_repair
electrical_repair
reroute round_2

# scan links and SRAM inputs
# they come last, because repair_timing refuses the global-route parasitics
# (EST-0104) once the delay cells have been added by odb; from the global routes
# to the extracted wires of release 1.1's final top, 99% of the links lost at
# most 6.6 ps of hold on one leaf and 9.6 ps across leaves. The SRAM inputs
# take the margin of flow/bf_top/hold.tcl
set scan_margins {same 6 cross 12}
scan_hold_repair $scan_margins global_routing
set_case_analysis 0 [get_ports scan_en]
sram_hold_repair 15 global_routing

# antennas
repair_antennas
check_antennas
check_placement

estimate_parasitics -global_routing
stage_figures grt
hold_buffer_classes $::env(REPORT_DIR)/grt_hold.rpt
stage_paths grt

# congestion map
gui::show "source flow/common/congestion.tcl; save_image -resolution 0.15 $::env(REPORT_DIR)/congestion.png" false

write_db $::env(OUTPUT)
