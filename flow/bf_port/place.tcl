source flow/bf_port/timing.tcl
source flow/common/place_buffers.tcl

# port pin buffers
set block [ord::get_db_block]
set port_group [$block findGroup port]
foreach term [$block getBTerms] {
  if {[string match {adc_data\[*\]} [$term getName]] || [$term getName] eq "port_rst_n"} {
    set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "[$term getName] has no input buffer"
    }
    $port_group addInst $buffer
  }
}

# capture rows
# each adc buffer stands over its pin in the bottom row and its capture flop in one of the two rows above,
# both held there through global placement, because the capture path has no setup margin until the port
# tree adds its insertion delay
set pins {}
foreach term [$block getBTerms] {
  if {[string match {adc_data\[*\]} [$term getName]]} {
    lappend pins [list [[$term getBBox] xCenter] $term]
  }
}
set rows [$block getRows]
set held {}
set slot 0
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin center term
  set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
  set flop [lmap load [[[$buffer getFirstOutput] getNet] getITerms] {
    expr {[$load isInputSignal] ? [$load getInst] : [continue]}
  }]
  if {[llength $flop] != 1 || ![string match u_capture/captured* [$flop getName]]} {
    error "[$term getName] does not reach one capture flop"
  }
  foreach inst [list $buffer $flop] row [list [lindex $rows 0] [lindex $rows [expr {1 + $slot % 2}]]] {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set x [expr {$row_x + $site * round(($center - [[$inst getMaster] getWidth] / 2 - $row_x) / double($site))}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  incr slot
}

# global placement
# the target density sits a fifth of the way from the cells' own density to full
set lowest [gpl::get_global_placement_uniform_density]
set density [expr {$lowest + 0.2 * (1.0 - $lowest) + 0.01}]
global_placement -timing_driven -routability_driven -density $density

# scan chains, stitched by the placed locations until the clock trees stand
source flow/common/scan.tcl
source flow/bf_port/chains.tcl
scan_stitch $scan_chains $::env(REPORT_DIR)/scan_chains.txt

# global and detailed placement treat every region as a fence, so the regions go before repair,
# and repair and clock buffers then legalize next to their loads instead of outside the regions
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source flow/common/place_repair.tcl

write_db $::env(OUTPUT)
