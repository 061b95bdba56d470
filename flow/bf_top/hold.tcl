# hold margins by class at the top
# top_hold_classes MARGIN SRAM
# the classes of functional path that take a margin of their own under the
# stage's MARGIN (ps), as repair_class_hold reads them, the SRAM inputs at
# SRAM (ps), which is 0 where sram_hold_repair mends them after the buffers. The step in hold from
# the estimates of the tree stage / the global routes to the extracted wires of
# clean run 7's final top (scripts/scan_links.tcl, SCAN_MEASURE=wires) sets each:
# - SRAM inputs 15 ps, by sram_hold_repair: 1,248 pins, 1st percentile
#   -11.6 / -13.4 ps (worst -18.2 / -31.9 ps); the flavour repair and the eco
#   stage slow the flops that launch them where the step goes further
# - functional input ports 10 ps: 45 endpoints, worst -1.3 / -8.3 ps; the
#   scan inputs keep the stage's margin, since their paths into the chains set
#   the flat hold in shift
# - register paths whose two flops hang on one clock leaf 10 ps: 792
#   endpoints, worst -7.2 / -9.5 ps, against -39.0 / -55.2 ps across leaves
proc top_hold_classes {margin sram} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
  return [list [list [list [list -to [block_pins SRAM input]]] $sram] \
    [list [list [list -from $inputs]] 10] \
    [list [same_leaf_paths $margin] 10]]
}

# sram_hold_repair MARGIN PARASITICS
# mends each SRAM input whose hold slack at FF lies under MARGIN (ps) with one
# delay cell beside the SRAM's pin, which grows a size a round while the pin
# stays short, and a second cell only past the largest, as scan_hold_repair
# mends the scan links. The scan flops have only a QN output, so an inverter
# stands between each write register and its SRAM pin, and the buffers of
# repair_timing, put at the flop's output, took about 1.4 cells a pin there.
# PARASITICS names the estimate, placement or global_routing; on global routes
# the new cells are legalized and their nets routed before each next round,
# and repair_timing refuses the estimate once cells have been added this way
proc sram_hold_repair {margin parasitics} {
  set pins [dict create]
  foreach pin [block_pins SRAM input] {
    dict set pins [get_full_name $pin] [sta::sta_to_db_pin $pin]
  }
  set added 0
  set grown 0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -$parasitics
    set short {}
    foreach path [find_timing_paths -path_delay min -to [block_pins SRAM input] -scenes fast \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      lappend short [dict get $pins [get_full_name [get_property $path endpoint]]]
    }
    puts "SRAM hold repair, round $round: [llength $short] inputs under $margin ps"
    if {![llength $short] || $round == 6} {
      break
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    foreach iterm $short {
      # beside the pin, just outside the bank on the pin's side
      set box [$iterm getBBox]
      set bank [[$iterm getInst] getBBox]
      set x [expr {[$box xCenter] - [$bank xMin] < [$bank xMax] - [$box xCenter]
                   ? [$bank xMin] - [ord::microns_to_dbu 1.0] : [$bank xMax] + [ord::microns_to_dbu 0.3]}]
      incr [delay_cell_step $iterm hold_sram $x [$box yCenter]]
    }
    if {$parasitics eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    } else {
      detailed_placement
    }
  }
  global_connect
  estimate_parasitics -$parasitics
  puts "SRAM inputs: $added delay cells added, $grown grown"
}
