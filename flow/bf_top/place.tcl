source flow/bf_top/timing.tcl
set block [ord::get_db_block]

# the floorplan fixed every partition and bank
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
}

# the banks' write masks are tied high, and the buffers of the adc ports stand
# in the rows under the partitions
source flow/common/place_buffers.tcl

# global placement
# the target density sits a fifth of the way from the cells' own density to full
set lowest [gpl::get_global_placement_uniform_density]
set density [expr {$lowest + 0.2 * (1.0 - $lowest) + 0.01}]
global_placement -timing_driven -routability_driven -density $density

# scan chains, stitched by the placed locations until the clock trees stand
source flow/common/scan.tcl
source flow/bf_top/chains.tcl
scan_stitch $scan_chains $::env(REPORT_DIR)/scan_chains.txt

source flow/common/place_repair.tcl

write_db $::env(OUTPUT)
