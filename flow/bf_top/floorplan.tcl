read_db $::env(INPUT)
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
set m5_pitch 0.048
set m7_pitch 0.064

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# rounds up to a multiple of step
proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# hard blocks
# the partitions stand I0 Q0 I1 Q1 I2 Q2 I3 Q3 from the west, so that the I and Q
# lanes of each ring word come from neighbours
set slots {u_port_0 u_port_4 u_port_1 u_port_5 u_port_2 u_port_6 u_port_3 u_port_7}
set partitions {}
set banks {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bf_port"} {
    lappend partitions $inst
  } elseif {[$master getName] eq "fakeregfile_64x64"} {
    lappend banks $inst
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName]"
  } else {
    # a plain flop counts at the size of the scan flop that will replace it
    set width [$master getWidth]
    if {[string match DFF*Q* [$master getName]]} {
      set width [expr {max($width, [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth])}]
    }
    set cell_area [expr {$cell_area + [um $width] * [um [$master getHeight]]}]
    incr cell_count
  }
}
if {[llength $partitions] != 8 || [llength $banks] != 16} {
  error "found [llength $partitions] partitions and [llength $banks] banks"
}
set port_master [[lindex $partitions 0] getMaster]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set hard_area [expr {8 * $port_width * $port_height + 16 * $bank_width * $bank_height}]
puts [format "partition %.2f x %.2f um, bank %.2f x %.2f um" $port_width $port_height $bank_width $bank_height]
puts [format "top cells after synthesis: %d, %.1f um2" $cell_count $cell_area]

# partition row
# slots on the M5 pitch keep every partition pin on a top M5 track, which makes
# the 4 um channels 4.02 um; the row ends leave the same channel to the core edge,
# and the row stands on the row edge nearest 4 um above the die edge, leaving
# rows for the top's port buffers
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set slot_pitch [ceil_to [expr {$port_width + 4.0}] $m5_pitch]
set channel [expr {$slot_pitch - $port_width}]
set row_x [ceil_to [expr {$margin_x + $channel}] $m5_pitch]
set row_y [expr {$margin_y + round((4.0 - $margin_y) / $row_height) * $row_height}]
set row_width [expr {7 * $slot_pitch + $port_width}]
set core_width [ceil_to [expr {$row_x - $margin_x + $row_width + $channel}] $site_width]
puts [format "partition row: 8 x %.2f + 7 x %.2f = %.2f um, first slot at x %.2f, y %.2f" \
  $port_width $channel $row_width $row_x $row_y]
puts [format "core width: %.2f + 2 x %.2f = %.2f um" $row_width $channel $core_width]

# core height from the utilization target
# the top's own cells grew 21% from synthesis to the routed top of release 1.1,
# mostly with hold buffers on scan links; with the chains ordered by clock leaf
# they grew 14% to the global routes (4,340 to 4,941 um2, trial on release 1.1's
# placement)
set utilization 0.52
set growth 1.14
set planned_area [expr {$hard_area + $growth * $cell_area}]
set core_area [expr {$planned_area / $utilization}]
set core_height [ceil_to [expr {$core_area / $core_width}] $row_height]
puts [format "planned area: 8 x %.1f + 16 x %.1f + %.2f x %.1f = %.1f um2" \
  [expr {$port_width * $port_height}] [expr {$bank_width * $bank_height}] $growth $cell_area $planned_area]
puts [format "core at %.0f%%: %.1f um2 / %.2f um = %.2f um high" \
  [expr {100 * $utilization}] $core_area $core_width $core_height]

# the 1,024-bit read path needs about 80 um above the partitions
set port_top [expr {$row_y + $port_height}]
set region_height [expr {$margin_y + $core_height - $port_top}]
if {$region_height < 80.0} {
  set core_height [ceil_to [expr {$port_top + 80.0 - $margin_y}] $row_height]
  set region_height [expr {$margin_y + $core_height - $port_top}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "top region above the partitions: %.2f um" $region_height]
puts [format "die: %.2f x %.2f um, %.0f um2, aspect %.2f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
set x $row_x
foreach name $slots {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $slot_pitch}]
}

# bank cluster
# a pin channel takes one M5 track for every signal pin of one macro, and 20% more
# for pin access, while the facing macro's wires run on M3 and M7; the column
# pitch stays on the site, M5 and three-track M7 grids, so that the M7 reservation
# below can leave the same free tracks over every bank
set bank_pins 0
foreach term [$bank_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    incr bank_pins
  }
}
set pin_channel [expr {1.2 * $bank_pins * $m5_pitch}]
set column_pitch [ceil_to [expr {$bank_width + $pin_channel}] 1.728]
set row_pitch [ceil_to [expr {$bank_height + 6.0}] 2.16]
set cluster_width [expr {7 * $column_pitch + $bank_width}]
set cluster_height [expr {$row_pitch + $bank_height}]
puts [format "pin channel: 1.2 x %d pins x %.3f um = %.2f um, column pitch %.3f um, channel %.3f um" \
  $bank_pins $m5_pitch $pin_channel $column_pitch [expr {$column_pitch - $bank_width}]]
if {$cluster_height > $region_height - 20.0} {
  error "the cluster does not fit the top region"
}

# the cluster sits in the middle of the top region, on M4 tracks and row edges;
# column k holds bank k in the south row and bank k+8 in the north row, so that
# each column takes word k of the join
set cluster_x [expr {$margin_x + [ceil_to [expr {($core_width - $cluster_width) / 2}] $site_width]}]
set cluster_y [ceil_to [expr {$port_top + ($region_height - $cluster_height) / 2}] 2.16]
puts [format "cluster: %.2f x %.2f um at (%.2f, %.2f)" $cluster_width $cluster_height $cluster_x $cluster_y]
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$cluster_x + $k * $column_pitch}]
  # even columns are mirrored so that each pair faces its pin channel
  set orientation [expr {$k % 2 == 0 ? "MY" : "R0"}]
  foreach bank [list $k [expr {$k + 8}]] y [list $cluster_y [expr {$cluster_y + $row_pitch}]] {
    place_macro -macro_name u_bank_$bank/u_macro -location [list $x $y] -orientation $orientation -exact
    [$block findInst u_bank_$bank/u_macro] setPlacementStatus FIRM
  }
}

# M7 reservation
# a third of the M7 tracks, in bands of 108 tracks every 324, is kept for the
# equalizer buses above; the bands stand over the gaps between bank columns, so
# that every bank keeps free M7 for its supply straps
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set tracks [expr {int(floor(($die_width - 0.016) / $m7_pitch)) + 1}]
set period [expr {int(round($column_pitch / $m7_pitch))}]
set band [expr {$period / 3}]
set gap_centre [expr {$cluster_x + $bank_width + ($column_pitch - $bank_width) / 2}]
set first [expr {int(round(($gap_centre - 0.016) / $m7_pitch - ($band - 1) / 2.0))}]
set first [expr {$first % $period - $period}]
set blocked 0
for {set start $first} {$start < $tracks} {incr start $period} {
  set low [expr {max($start, 0)}]
  set high [expr {min($start + $band, $tracks) - 1}]
  if {$high < $low} {
    continue
  }
  set left [expr {0.016 + $low * $m7_pitch - 0.016}]
  set right [expr {0.016 + $high * $m7_pitch + 0.016}]
  odb::dbObstruction_create $block $m7 [dbu $left] 0 [dbu $right] [dbu $die_height]
  incr blocked [expr {$high - $low + 1}]
}
puts [format "M7: %d of %d tracks blocked (%.1f%%), bands of %d tracks every %d" \
  $blocked $tracks [expr {100.0 * $blocked / $tracks}] $band $period]

# pins
# each port pin stands straight below its partition pin
set south 0
foreach inst $partitions {
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} {
      continue
    }
    foreach term [$net getBTerms] {
      place_pin -pin_name [$term getName] -layer M5 -location [list [um [$box xCenter]] 0.096] \
        -pin_size {0.024 0.192}
      incr south
    }
  }
}

source flow/common/pins.tcl

# the block output spreads along the north edge in lane order, on M5
set north [concat fft_valid fft_sob [bus fft_data]]
set step [expr {($die_width - 2.0) / [llength $north]}]
set slot 0
foreach pin $north {
  set x [expr {1.0 + ($slot + 0.5) * $step}]
  set x [expr {0.012 + round(($x - 0.012) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192}
  incr slot
}
puts [format "north pins: %d, %.3f um apart" [llength $north] $step]

# core_clk at mid-height of the west edge, the APB above it, the command and scan
# pins below, four M4 tracks apart
set above [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
  [bus apb_paddr] [bus apb_pwdata] [bus apb_prdata] apb_pready apb_pslverr]
set below [concat core_rst_n tr_valid tr_advance scan_en scan_apb_in scan_apb_out \
  [bus scan_core_in] [bus scan_core_out] [bus scan_port_in] [bus scan_port_out]]
set pin_step [expr {4 * $m4_pitch}]
set middle [expr {0.012 + round(($die_height / 2 - 0.012) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name core_clk -layer M4 -location [list 0.096 $middle] -pin_size {0.192 0.024}
set slot 1
foreach pin $above {
  place_pin -pin_name $pin -layer M4 -location [list 0.096 [expr {$middle + $slot * $pin_step}]] \
    -pin_size {0.192 0.024}
  incr slot
}
set slot 1
foreach pin $below {
  place_pin -pin_name $pin -layer M4 -location [list 0.096 [expr {$middle - $slot * $pin_step}]] \
    -pin_size {0.192 0.024}
  incr slot
}
puts [format "south pins: %d, west pins: %d" $south [expr {1 + [llength $above] + [llength $below]}]]

foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "pin [$term getName] has no place on an edge"
  }
}

# rows
# rows stop 1.08 um beside and 0.54 um above and below every block, as a keep-out
# that leaves room for the pins' wiring; beside the partitions no row is kept,
# because under 2 um of row would remain in a channel, which no M7 strap reaches
set halo_x 1.08
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] > $row_y - $halo_y - 1e-3 && [um [$box yMax]] < $port_top + $halo_y + 1e-3} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
puts "rows beside the partitions removed: $channel_rows"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(OUTPUT)
