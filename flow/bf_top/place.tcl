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

# scan_en buffer
# buffer_ports skips an input under case analysis, and scan_en is held at 0 in
# func, so its port buffer is placed here; in shift the port is free, and sign-off
# wants a buffer between it and the logic
set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
set scan_en_loads [$scan_en_net getITerms]
set scan_en_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] input_scan_en]
set pin_box [[lindex [$scan_en_term getBPins] 0] getBBox]
set core [$block getCoreArea]
$scan_en_buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax]))}] \
  [expr {max([$core yMin], min([$pin_box yMin], [$core yMax]))}]
$scan_en_buffer setPlacementStatus PLACED
set scan_en_buffered [odb::dbNet_create $block scan_en_buffered]
foreach iterm $scan_en_loads {
  $iterm disconnect
  $iterm connect $scan_en_buffered
}
[$scan_en_buffer findITerm A] connect $scan_en_net
[$scan_en_buffer findITerm Y] connect $scan_en_buffered
global_connect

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
