# core_clk trunk routes
# The global router keeps clock nets on M4 to M7 (timing.tcl) only in its first
# pass, and only for nets that drive no clock pin: the incremental reroutes after
# repair took the trunk net at the die centre to 129 um of M2, and the last nodes,
# whose loads are the partitions' clock pins, count as leaf nets on the signal
# layers from the start. In clean run 10 one of them ended at 2,120.6 ohm against
# 1,161.2 for its twin in clean run 9, and its two partitions took the clock
# about 9 ps late. Each net of the trunk that flow/bf_top/cts.tcl builds (spine,
# centre, branches, nodes, balance delays) therefore gets its guides replaced by
# a comb: one M4 run along its driver's gcell row, M5 from that row to each load
# outside it, and each cell pin's gcell stacked from M1 to M4. The partitions'
# clock pins are on M5. Only the guides change; the global router's own estimate,
# which this stage's repairs read, keeps its routes.

# trunk_nets
# the nets driven by the trunk's buffers
proc trunk_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^core_clock_(spine|centre|west|east)} [$inst getName]]} {
      continue
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}

# trunk_cell GRID VALUE
# the index of the gcell that holds VALUE along GRID, the gcells' lower edges
proc trunk_cell {grid value} {
  set index 0
  for {set step [expr {[llength $grid] / 2}]} {$step >= 1} {set step [expr {$step / 2}]} {
    while {$index + $step < [llength $grid] && [lindex $grid [expr {$index + $step}]] <= $value} {
      incr index $step
    }
  }
  return $index
}

# trunk_box XS YS DIE X0 X1 Y0 Y1
# the box over gcells X0 to X1 and Y0 to Y1
proc trunk_box {xs ys die x0 x1 y0 y1} {
  set xa [lindex $xs [expr {min($x0, $x1)}]]
  set ya [lindex $ys [expr {min($y0, $y1)}]]
  set xb [expr {max($x0, $x1) + 1 < [llength $xs] ? [lindex $xs [expr {max($x0, $x1) + 1}]] : [$die xMax]}]
  set yb [expr {max($y0, $y1) + 1 < [llength $ys] ? [lindex $ys [expr {max($y0, $y1) + 1}]] : [$die yMax]}]
  return [odb::new_Rect $xa $ya $xb $yb]
}

# trunk_guides NET
# replaces NET's guides by the comb; returns the number of guides made
proc trunk_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]

  # terminals: gcell and pin layer
  set terms {}
  set row ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set gx [trunk_cell $xs [$box xCenter]]
    set gy [trunk_cell $ys [$box yCenter]]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set found [$shape getTechLayer]
        if {$layer eq "" || [$found getRoutingLevel] < [$layer getRoutingLevel]} {
          set layer $found
        }
      }
    }
    if {[$layer getName] ni {M1 M5}} {
      error "trunk net [$net getName]: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$layer getName]"
    }
    lappend terms [list $gx $gy [$layer getName]]
    if {[$iterm isOutputSignal]} {
      set row $gy
    }
  }
  if {$row eq "" || [llength $terms] < 2} {
    error "trunk net [$net getName]: no driver or no load"
  }

  $net clearGuides
  set made 0
  set gxs [lmap term $terms {lindex $term 0}]
  set low [tcl::mathfunc::min {*}$gxs]
  set high [tcl::mathfunc::max {*}$gxs]
  if {$low < $high} {
    odb::dbGuide_create $net $m4 $m4 [trunk_box $xs $ys $die $low $high $row $row] false
    incr made
  }
  foreach term $terms {
    lassign $term gx gy name
    if {$name eq "M1"} {
      foreach {lower upper} {M1 M2 M2 M3 M3 M4} {
        set guide [odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] \
          [trunk_box $xs $ys $die $gx $gx $gy $gy] false]
        $guide setIsConnectedToTerm [expr {$lower eq "M1"}]
        incr made
      }
      if {$gy != $row} {
        odb::dbGuide_create $net $m4 $m5 [trunk_box $xs $ys $die $gx $gx $gy $gy] false
        odb::dbGuide_create $net $m5 $m5 [trunk_box $xs $ys $die $gx $gx $gy $row] false
        odb::dbGuide_create $net $m4 $m5 [trunk_box $xs $ys $die $gx $gx $row $row] false
        incr made 3
      } elseif {$low == $high} {
        odb::dbGuide_create $net $m4 $m4 [trunk_box $xs $ys $die $gx $gx $row $row] false
        incr made
      }
    } else {
      set guide [odb::dbGuide_create $net $m5 $m5 [trunk_box $xs $ys $die $gx $gx $gy $row] false]
      $guide setIsConnectedToTerm 1
      odb::dbGuide_create $net $m4 $m5 [trunk_box $xs $ys $die $gx $gx $row $row] false
      incr made 2
    }
  }
  return $made
}

set trunk_count 0
set trunk_guides 0
foreach net [trunk_nets] {
  incr trunk_guides [trunk_guides $net]
  incr trunk_count
}
puts "core_clk trunk: $trunk_count nets, $trunk_guides guides on M1 to M5"
