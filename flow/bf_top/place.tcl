source flow/bf_top/timing.tcl
set block [ord::get_db_block]

# the floorplan fixed every partition and bank
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
}

# tie cells
# the banks' write masks are tied high, one tie cell for each pin near the pin
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# the synthesis buffers go, so that repair can buffer by the placement, and every
# port gets its own buffer, which for the adc ports stands in the rows under the
# partitions
remove_buffers
buffer_ports

# global placement
# the target density sits a fifth of the way from the cells' own density to full
set lowest [gpl::get_global_placement_uniform_density]
set density [expr {$lowest + 0.2 * (1.0 - $lowest) + 0.01}]
global_placement -timing_driven -routability_driven -density $density

# scan chains
# the top's own core flops on scan_core_in[41:32], and its APB flops on one chain
source flow/common/scan.tcl
set core_chains {}
for {set bit 32} {$bit < 42} {incr bit} {
  lappend core_chains "scan_core_in\[$bit\]" "scan_core_out\[$bit\]"
}
scan_stitch [list core_clk $core_chains apb_clk {scan_apb_in scan_apb_out}] $::env(REPORT_DIR)/scan_chains.txt

# electrical repair
# scan_en leaves its functional value here, so that its net to every SE pin gets buffers,
# and takes it again for setup repair, which then times what the report and sign-off time
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(OUTPUT)
