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

# electrical repair
estimate_parasitics -placement
repair_design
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
