read_db $::env(INPUT)
set block [ord::get_db_block]

# outline
# 944 sites by 376 rows make the 51.0 x 101.5 um core, which holds at 58% the
# 3,000 um2 of cells (taps included) that the partition had after global route
# with its chains ordered by clock leaf, on the 972-site core of release 1.1.
# A margin of two rows and ten sites keeps the edge pins clear of the power straps
set site_width 0.054
set row_height 0.27
set core_width [expr {944 * $site_width}]
set core_height [expr {376 * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins
source flow/common/pins.tcl

# spreads the pins evenly along the south or north edge on M5 tracks, a micron clear of each corner
proc spread {pins edge} {
  set die [[ord::get_db_block] getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] - 0.096 : [ord::dbu_to_microns [$die yMin]] + 0.096}]
  set step [expr {($right - $left - 2.0) / [llength $pins]}]
  set slot 0
  foreach pin $pins {
    set x [expr {$left + 1.0 + ($slot + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr slot
  }
}

# the samples come in on the south edge, around their clock and reset
set adc [bus adc_data]
set south [concat [lrange $adc 0 31] port_clk port_rst_n [lrange $adc 32 63]]
spread $south south

# the lanes and the configuration bus face the top on the north edge, with core_clk in the middle
set lanes [concat [bus lane_data] lane_valid lane_mark lane_up]
set scan [concat [bus scan_port_out] [bus scan_core_out] [bus scan_port_in] [bus scan_core_in]]
set registers [concat scan_en core_rst_n cfg_valid cfg_write cfg_arm \
  [bus cfg_addr] [bus cfg_delay] [bus cfg_wdata] [bus sts_rdata]]
spread [concat $lanes $scan core_clk $registers] north

foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "pin [$term getName] has no place on an edge"
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# domain regions
proc cells {patterns {except {}}} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        if {$inst ni $except} {
          lappend insts $inst
        }
        break
      }
    }
  }
  if {![llength $insts]} {
    error "no cells match $patterns"
  }
  return $insts
}

# a plain flop counts at the size of the scan flop that will replace it
proc area {insts} {
  set scan_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[string match DFF* [$master getName]]} {
      set width [expr {max($width, $scan_width)}]
    }
    set sum [expr {$sum + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $sum
}

# the regions are guides, which placement drops after global placement
proc guide {name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-5s %5d cells, %6.1f um2 of cells in %6.1f um2" $name [llength $insts] [area $insts] \
    [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set utilization 0.58

# crossing registers
set crossing [cells {u_eb_write/wr_gray* u_eb_write/port_up* u_eb_read/u_gray_sync/* u_eb_read/u_port_up_sync/*}]

# port region, with room for the buffer that placement puts on each adc pin
set port [cells {u_capture/* u_eb_write/* u_port_rst_sync/*} $crossing]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set region_area [expr {([area $port] + [llength [bus adc_data]] * $buffer_area) / $utilization}]
set port_top [expr {$bottom + $row_height * ceil($region_area / $core_width / $row_height)}]
guide port $port $left $bottom $right $port_top

# crossing region, on the port region between port_clk and core_clk
set crossing_height [expr {4 * $row_height}]
set half_width [expr {$site_width * ceil([area $crossing] / $utilization / $crossing_height / 2 / $site_width)}]
set middle [expr {$site_width * round(($left + $right) / 2 / $site_width)}]
guide cross $crossing [expr {$middle - $half_width}] $port_top [expr {$middle + $half_width}] [expr {$port_top + $crossing_height}]

write_db $::env(OUTPUT)
