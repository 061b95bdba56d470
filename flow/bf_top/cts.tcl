source flow/bf_top/timing.tcl
source flow/bf_top/figures.tcl
source flow/common/hold.tcl
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# clock wires
# the platform's clock estimate of 51 ohm/um is a thin layer, while the trees run on M5
set_wire_rc -clock -layer M5

# clock_buffer NAME CELL X Y NET
# places a buffer driven by NET and returns the new net that it drives; the net
# must not take the buffer's name, or a SPEF reader takes its inner nodes for
# pins of the buffer and drops their parasitics
proc clock_buffer {name cell x y net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# sinks of core_clk
# the banks' clock pins leave the net until the register tree stands, and the
# partition pins get a tree of their own
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "bf_port"} {
    lappend partition_pins [list [um [[$iterm getBBox] xCenter]] $iterm]
  } else {
    lappend bank_pins $iterm
  }
}
foreach entry $partition_pins {
  [lindex $entry 1] disconnect
}
foreach iterm $bank_pins {
  $iterm disconnect
}
puts "core_clk: [llength $partition_pins] partition pins and [llength $bank_pins] bank clock pins taken off"

# trunk geometry
# the spine runs along the pin's height to the die centre, and the branches run
# just above the partition row, with repeaters at most 110 um apart. The trunk
# is SLVT, because the partitions' own trees take about 190 ps at SS, and a
# partition pin must see the edge that much ahead of the top's registers
set trunk_cell BUFx16f_ASAP7_75t_SL
set node_cell BUFx12f_ASAP7_75t_SL
set spacing 110.0
set die [$block getDieArea]
set centre_x [um [$die xCenter]]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set spine_y [um [$pin_box yCenter]]
set port_top 0.0
foreach entry $partition_pins {
  set port_top [expr {max($port_top, [um [[[[lindex $entry 1] getInst] getBBox] yMax]])}]
}
set branch_y [expr {$port_top + 1.5}]
set core_left [um [[$block getCoreArea] xMin]]

# reach NET FROM TO Y NAME
# repeats NET along y from x FROM towards x TO and returns the net that arrives there
proc reach {net from to y name} {
  set count [expr {int(ceil(abs($to - $from) / $::spacing - 1e-9)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from + ($to - $from) * $i / ($count + 1)}]
    set net [clock_buffer ${name}_repeater_$i $::trunk_cell $x $y $net]
  }
  return $net
}

# branch NET FROM PINS NAME
# a balanced tree along the branch: each node stands midway between its
# outermost partition pins, and the last nodes drive two partition pins each
proc branch {net from pins name} {
  set x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set net [reach $net $from $x $::branch_y $name]
  if {[llength $pins] == 1} {
    [lindex $pins 0 1] connect $net
    return
  }
  set cell [expr {[llength $pins] > 2 ? $::trunk_cell : $::node_cell}]
  set net [clock_buffer $name $cell $x $::branch_y $net]
  set half [expr {[llength $pins] / 2}]
  branch $net $x [lrange $pins 0 [expr {$half - 1}]] ${name}_0
  branch $net $x [lrange $pins $half end] ${name}_1
}

# spine
set net [clock_buffer core_clock_spine $trunk_cell [expr {$core_left + 1.0}] $spine_y $clock_net]
set net [reach $net [expr {$core_left + 1.0}] $centre_x $spine_y core_clock_spine]
set centre_net [clock_buffer core_clock_centre $trunk_cell $centre_x $spine_y $net]

# partition branches
set west {}
set east {}
foreach entry [lsort -real -index 0 $partition_pins] {
  if {[lindex $entry 0] < $centre_x} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
if {[llength $west] != [llength $east]} {
  error "the partition pins stand [llength $west] west and [llength $east] east of the centre"
}
branch $centre_net $centre_x $west core_clock_west
branch $centre_net $centre_x $east core_clock_east

# register tree
# its root stands at the centre too, and the tree builder takes it from there
set register_net [clock_buffer core_clock_registers $node_cell $centre_x [expr {$spine_y + 2.0}] $centre_net]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne [$block findInst core_clock_spine]} {
    $iterm disconnect
    $iterm connect $register_net
  }
}

# port clocks
# each reaches only its partition pin, through one buffer in the port buffer rows
set port_cell BUFx4_ASAP7_75t_L
set core_bottom [um [[$block getCoreArea] yMin]]
foreach term [$block getBTerms] {
  if {![string match port_clk_* [$term getName]]} {
    continue
  }
  set net [$term getNet]
  set loads [$net getITerms]
  set box [[lindex [$term getBPins] 0] getBBox]
  set output [clock_buffer [$term getName]_buffer $port_cell [um [$box xCenter]] [expr {$core_bottom + 1.0}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}
global_connect

# tree builder
# leaves of at most 12 registers within 30 um keep every register clock pin
# under the 60 ps slew limit at TT; leaves of 20 over 50 um reached 111 ps
# where a row of registers above the bank cluster routed round the banks
clock_tree_synthesis -clk_nets [list [$register_net getName] apb_clk] -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# wide leaves
# a leaf whose registers span more than 50 um (width plus height) is split in
# two along its longer side, the upper half on a buffer of the leaf's own cell at
# that half's centre. The tree builder makes such leaves despite the clustering
# diameter, and in the register rows beside the bank cluster one of 66 um routed
# round a bank and read 65.6 ps at TT on its extracted wires
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [um $x] [um $y]]
    } else {
      set driver ""
      break
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 50.0} {
    continue
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set upper [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $upper {lindex $sink 1}]] / [llength $upper]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $upper {lindex $sink 2}]] / [llength $upper]}]
  set output [clock_buffer [$driver getName]_split [[$driver getMaster] getName] $x $y \
    [[$driver findITerm A] getNet]]
  foreach sink $upper {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  incr split_leaves
  puts [format "wide leaf %s: %d registers over %.1f by %.1f um, %d moved to %s" \
    [$net getName] [llength $sinks] $width $height [llength $upper] [$driver getName]_split]
}
puts "wide leaves split: $split_leaves"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# register_mean
# the registers' mean arrival at the slow corner, in seconds
proc register_mean {} {
  set times [lmap entry [dict get [clock_sinks] "core_clk registers"] {dict get [lindex $entry 1] slow mid}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# delay_pin ITERM NAME
# puts a delay buffer in front of ITERM, beside its cell
proc delay_pin {iterm name} {
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  $iterm connect [clock_buffer $name $::delay_cell [um [lindex $location 0]] [um [lindex $location 1]] $net]
}

# partition pins against the registers
# a partition pin is due ahead of the registers' mean at the slow corner by the
# partition's own mean insertion from its view, and the side that comes early
# gets delay buffers at its root until the two stand within reach or it passes
# the other; a buffer then on the other side would only add insertion. The top
# registers may stand up to one step ahead of the partitions but only half a
# step after them, since registers that come late take hold buffers on the
# partitions' outputs: clean run 6 read them 16.8 ps early, its buffer at the
# register root moved them by 24.5 ps to 8.3 ps late, and that class grew from
# 60 in release 1.1 (registers 6.2 ps early) to 396; left 16.8 ps early in a
# trial on clean run 5's placement, it fell from 215 to 72 (runs/top_trial_2.rst)
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 18e-12
set inside [partition_insertion slow core_clk]
set inside_mean [expr {([lindex $inside 0] + [lindex $inside 1]) / 2 * 1e-12}]
set branch_starts [lmap iterm [$centre_net getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "core_clock_registers" ? $iterm : [continue]}
}]
set register_root [[$block findInst core_clock_registers] findITerm A]
set balance_delays 0
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set times [lmap entry [dict get [clock_sinks] "core_clk partition"] {dict get [lindex $entry 1] slow mid}]
  set partition_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $inside_mean}]
  set error [expr {[register_mean] - $partition_mean}]
  puts [format "partition registers %.1f ps, top registers %.1f ps at the slow corner" \
    [expr {$partition_mean * 1e12}] [expr {($partition_mean + $error) * 1e12}]]
  if {($error >= -$delay_step && $error <= $delay_step / 2) || ($pass > 1 && $error * $first_error < 0)} {
    break
  }
  if {$pass == 1} {
    set first_error $error
  }
  incr balance_delays
  if {$error > 0} {
    foreach iterm $branch_starts {
      delay_pin $iterm core_clock_[expr {[um [[[$iterm getInst] getBBox] xMin]] < $centre_x ? "west" : "east"}]_delay_$balance_delays
    }
  } else {
    delay_pin $register_root core_clock_registers_delay_$balance_delays
  }
}
estimate_parasitics -placement

# banks on the register tree
# each bank's clock pins get a buffer beside them, fed from a branch of the
# register tree nearby and, where that branch is too early, through delay
# buffers, so that the pins stand the given time ahead of the registers' mean
# at the slow corner; the bank's 50 ps hold would otherwise need delay cells
# on most of its inputs. 25 ps keeps the banks near the partitions' own spread
# of about 50 ps, where 40 ps set the cross-level skew; it was 20 ps until the
# flavour repair, after which, on the tree database of top trial 4
# (runs/hold_flavour_trials.rst) with the SRAM inputs' hold buffers taken
# out, 636 of the 2,272 SRAM inputs stood under
# their margin of 15 ps and 399 under 10 ps, so 5 ps more takes a delay cell
# off about 240 of them; the SRAM clock pins, the earliest sinks of core_clk,
# stood 81.4 ps from the latest partition register there. The bank's buffer is
# SLVT, since in LVT it gave 60.0 ps at TT on the clock pin of u_bank_10 in
# top route 3, on the clock slew limit of 60 ps
set bank_cell BUFx6f_ASAP7_75t_SL
set tap_cell BUFx4f_ASAP7_75t_L
set bank_early 25e-12
set reach_radius 60.0
set target [expr {[register_mean] - $bank_early}]

# branches of the register tree: buffers that drive only other tree buffers
set branches {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {![string match *[$register_net getName] [$net getName]]} {
    continue
  }
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {$inner} {
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    lappend branches [list $net [dict get [pin_arrivals $pin rise] core_clk slow mid] [$inst getLocation]]
  }
}

# feed_bank NAME BRANCH COUNT
# feeds the bank's clock buffer through a tap beside the branch's driver, so
# that the long wire to the bank does not load the branch, and COUNT delay
# buffers beside the bank
proc feed_bank {name branch count} {
  set block [ord::get_db_block]
  set base [string map {/ _} $name]_clock
  foreach inst [$block getInsts] {
    if {[string match ${base}_tap [$inst getName]] || [string match ${base}_delay_* [$inst getName]]} {
      set output [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set driver [lindex [lmap iterm [$branch getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set location [$driver getLocation]
  set net [clock_buffer ${base}_tap $::tap_cell [um [lindex $location 0]] [um [lindex $location 1]] $branch]
  set bank_buffer [$block findInst $base]
  set location [$bank_buffer getLocation]
  for {set i 1} {$i <= $count} {incr i} {
    set net [clock_buffer ${base}_delay_$i $::delay_cell [um [lindex $location 0]] [um [lindex $location 1]] $net]
  }
  set input [$bank_buffer findITerm A]
  $input disconnect
  $input connect $net
}

set banks {}
foreach iterm $bank_pins {
  dict lappend banks [[$iterm getInst] getName] $iterm
}
dict for {name pins} $banks {
  set bank_box [[$block findInst $name] getBBox]
  set box [[lindex $pins 0] getBBox]
  set pin_x [um [$box xCenter]]
  set pin_y [um [$box yCenter]]
  if {$pin_x - [um [$bank_box xMin]] < [um [$bank_box xMax]] - $pin_x} {
    set x [expr {[um [$bank_box xMin]] - 2.0}]
  } else {
    set x [expr {[um [$bank_box xMax]] + 1.2}]
  }
  set net [clock_buffer [string map {/ _} $name]_clock $bank_cell $x $pin_y $clock_net]
  foreach iterm $pins {
    $iterm connect $net
  }
  set offsets($name) 55e-12
}

# choose_feeds
# each bank keeps its branch while that still reaches its pins by the target,
# or else takes the latest branch nearby that does, and delay buffers for the
# rest; the search widens where no branch nearby is early enough
proc choose_feeds {} {
  dict for {name pins} $::banks {
    set box [[$::block findInst [string map {/ _} $name]_clock] getBBox]
    set latest [expr {$::target - $::offsets($name) + $::delay_step / 2}]
    set best {}
    for {set radius $::reach_radius} {![llength $best]} {set radius [expr {1.5 * $radius}]} {
      foreach entry $::branches {
        lassign $entry branch arrival location
        set distance [expr {abs([um [lindex $location 0]] - [um [$box xMin]]) + abs([um [lindex $location 1]] - [um [$box yMin]])}]
        if {$distance > $radius || $arrival > $latest} {
          continue
        }
        if {[info exists ::feeds($name)] && $branch eq $::feeds($name)} {
          set best $entry
          break
        }
        if {![llength $best] || $arrival > [lindex $best 1]} {
          set best $entry
        }
      }
      if {$radius > 1000.0} {
        error "no branch of the register tree is early enough for $name"
      }
    }
    set ::feeds($name) [lindex $best 0]
    set ::arrivals($name) [lindex $best 1]
    set ::delays($name) [expr {max(0, round(($::target - [lindex $best 1] - $::offsets($name)) / $::delay_step))}]
    feed_bank $name [lindex $best 0] $::delays($name)
  }
}

# the measured arrivals correct each bank's offset, since its own buffers and
# wires depend on the branch that it takes, until every bank stands within
# half a delay buffer of the target
choose_feeds
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set target [expr {[register_mean] - $bank_early}]
  set worst 0.0
  dict for {name pins} $banks {
    set pin [get_pins $name/[[[lindex $pins 0] getMTerm] getName]]
    set arrival [dict get [pin_arrivals $pin rise] core_clk slow mid]
    set offsets($name) [expr {$arrival - $arrivals($name) - $delays($name) * $delay_step}]
    set worst [expr {max($worst, abs($arrival - $target))}]
  }
  puts [format "bank clock pins, pass %d: at most %.1f ps from the target of %.1f ps" $pass [expr {$worst * 1e12}] [expr {$target * 1e12}]]
  if {$worst <= $delay_step / 2 || $pass == 6} {
    break
  }
  choose_feeds
}
global_connect
detailed_placement
estimate_parasitics -placement
stage_figures cts_tree

# scan chains by clock leaf
source flow/common/scan.tcl
source flow/bf_top/chains.tcl
set scan_skew_weight 10.0
scan_restitch $scan_chains $::env(REPORT_DIR)/scan_chains.txt $scan_skew_weight
estimate_parasitics -placement

# timing repair
# the margins cover the step from placement estimates to the global routes,
# where the next stage repairs again
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# hold repair
# the scan links get the margins of their own class: from these estimates to the
# extracted wires of release 1.1's final top, 99% of the links on one leaf lost
# at most 6.3 ps of hold and 99% of those across leaves 9.1 ps, against 27.5 ps
# for the functional paths (runs/scan_link_hold.rst); the few beyond go to the
# eco stage.
#
# Then the flops that launch functional paths under the margin swap to RVT
# where their setup allows (flow/common/flavour.tcl): on clean run 7's tree
# database an RVT launching flop gave u_join/ring_words[227] to
# u_ring/u_write/g_bank[3].data[35] 7.3 ps more hold at FF and took 28.6 ps of
# its setup at SS, and an RVT capturing flop gave 2.8 ps and took 9.7 ps; the
# floor of 60 ps keeps a swapped flop's paths 31 ps clear, over this stage's
# setup margin of 10 ps and the step of -11.0 ps to the global routes there.
#
# The SRAM inputs still under their margin of 15 ps (flow/bf_top/hold.tcl) take
# a delay cell each beside the pin. scan_en then takes each of its values in
# turn for the other functional paths, whose margin is 20 ps, 2 ps over the
# next stage's, because the paths repaired here to 15 ps read 15 to 20 ps on
# the global routes (trials from clean run 2's tree database), with the classes
# of flow/bf_top/hold.tcl at margins of their own
set flavour_floor 60
set scan_margins {same 6 cross 12}
scan_hold_repair $scan_margins placement
source flow/common/flavour.tcl
source flow/bf_top/hold.tcl
set_case_analysis 0 [get_ports scan_en]
hold_by_flavour 20 $flavour_floor placement
sram_hold_repair 15 placement
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_class_hold 20 [top_hold_classes 20 15] -verbose
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
stage_figures cts
hold_buffer_classes $::env(REPORT_DIR)/cts_hold.rpt
stage_paths cts

write_db $::env(OUTPUT)
