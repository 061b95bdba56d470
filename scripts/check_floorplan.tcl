read_db $::env(INPUT)
set level $::env(LEVEL)
# placed: utilization at most the plan's figure, since the tree and repairs add
# to it; final: within a point of it, where the plan measures it
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed final}} {
  error "STAGE is $stage, not placed or final"
}
set block [ord::get_db_block]
set failures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {text} {
  lappend ::failures $text
}

proc edge_of {term} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$term getBPins] 0] getBBox]
  set near 0.5
  if {[um [expr {[$box yMin] - [$die yMin]}]] < $near} { return south }
  if {[um [expr {[$die yMax] - [$box yMax]}]] < $near} { return north }
  if {[um [expr {[$box xMin] - [$die xMin]}]] < $near} { return west }
  if {[um [expr {[$die xMax] - [$box xMax]}]] < $near} { return east }
  return inside
}

# pin edges
proc check_pins {rules} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    if {![llength [$term getBPins]]} {
      fail "pin $name is not placed"
      continue
    }
    set edge [edge_of $term]
    foreach {pattern wanted} $rules {
      if {[string match $pattern $name]} {
        if {$edge ne $wanted} {
          fail "pin $name is on the $edge edge, not $wanted"
        }
        break
      }
    }
  }
}

# scan ports by count
proc check_chains {prefix count} {
  foreach direction {in out} {
    set found 0
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match "${prefix}_${direction}*" [$term getName]]} {
        incr found
      }
    }
    if {$found != $count} {
      fail "$found pins ${prefix}_${direction}, planned $count"
    }
  }
}

# the level's signal layers as its flow sets them
proc check_layers {script top} {
  set text [read [open $script]]
  if {![regexp {set_routing_layers -signal M2-(M\d)} $text -> found]} {
    fail "$script sets no signal layers"
  } elseif {$found ne $top} {
    fail "$script routes signals to $found, planned $top"
  }
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[regexp {^M(\d)$} $layer -> number] && $number > [string index $top 1]} {
          fail "pin [$term getName] on $layer, above $top"
        }
      }
    }
  }
}

# standard cells with taps, fill and decap left out, and hard blocks, over the core
proc utilization {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

proc check_utilization {used target} {
  if {$::stage eq "final"} {
    if {abs($used - $target) > 1.0} {
      fail [format "utilization %.1f%% not within a point of %.0f%%" $used $target]
    }
  } elseif {$used > $target} {
    fail [format "utilization %.1f%% over %.0f%%" $used $target]
  }
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set used [utilization]
puts [format "%s: die %.2f x %.2f um, utilization %.1f%%" $level $die_width $die_height $used]

if {$level eq "bf_port"} {
  # partition
  if {$die_height <= $die_width} {
    fail "the partition is not taller than wide"
  }
  check_utilization $used 58.0
  check_pins {adc_data* south port_clk south port_rst_n south * north}
  check_chains scan_port 2
  check_chains scan_core 4
  check_layers flow/bf_port/timing.tcl M6
} elseif {$level eq "bf_top"} {
  # top
  set ratio [expr {$die_width / $die_height}]
  if {$ratio < 1.6 || $ratio > 2.4} {
    fail [format "die ratio %.2f, planned about 2" $ratio]
  }
  check_utilization $used 52.0
  check_pins {adc_data_* south port_clk_* south port_rst_n_* south fft_* north * west}
  check_chains scan_port 16
  check_chains scan_core 42
  check_chains scan_apb 1
  check_layers flow/bf_top/timing.tcl M7

  # partition row
  set order {u_port_0 u_port_4 u_port_1 u_port_5 u_port_2 u_port_6 u_port_3 u_port_7}
  set row {}
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      fail "$name is missing or not placed"
      continue
    }
    lappend row $inst
  }
  set previous ""
  foreach inst $row {
    set box [$inst getBBox]
    set above [um [expr {[$box yMin] - [$die yMin]}]]
    if {abs($above - 4.0) > 0.6} {
      fail [format "%s stands %.2f um above the south edge, planned 4" [$inst getName] $above]
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$gap < 0 || $gap > 12.0} {
        fail [format "channel of %.2f um west of %s, at most 12" $gap [$inst getName]]
      }
    }
    set previous $inst
  }

  # banks: two rows of facing pairs, each with a keep-out where no row stands
  set keep_out [ord::microns_to_dbu 0.5]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    lappend banks $inst
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - $keep_out && [$row_box xMin] < [$box xMax] + $keep_out
          && [$row_box yMax] > [$box yMin] - $keep_out && [$row_box yMin] < [$box yMax] + $keep_out} {
        fail "row [$row getName] reaches into the keep-out of [$inst getName]"
        break
      }
    }
  }
  if {[llength $banks] != 16} {
    fail "[llength $banks] banks, planned 16"
  }
  set rows [dict create]
  foreach inst $banks {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  if {[dict size $rows] != 2} {
    fail "banks stand in [dict size $rows] rows, planned 2"
  }
  dict for {y members} $rows {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set index 0
    foreach inst $sorted {
      set wanted [expr {$index % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $wanted} {
        fail "[$inst getName] is [$inst getOrient], its place in the pair wants $wanted"
      }
      incr index
    }
  }

  # M7 reservation: a third of the die width, in bands over the whole height
  set blocked 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      fail "an M7 obstruction does not span the die height"
    }
    set blocked [expr {$blocked + [um [$box getDX]]}]
  }
  set share [expr {$blocked / $die_width}]
  if {$share < 0.30 || $share > 0.37} {
    fail [format "M7 obstructions cover %.1f%% of the die width, planned a third" [expr {100 * $share}]]
  }
} else {
  fail "unknown level $level"
}

foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS $level"
