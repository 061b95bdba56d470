# Functional ECO on the routed top of release 1.0 (eco/scan_bank_hold.patch):
# each bank macro's write and read enable is ANDed with the inverse of scan_en
# and with the core's synchronized reset. The script finds its objects by
# query, adds one inverter and two AND3 gates at each bank and a reset buffer
# in each row of banks, legalizes only
# those with every other cell locked, reroutes only the nets whose pins
# changed, fills the gaps that it opened, and reports what it changed and the
# slacks before and after, from extracted wires both times.
set ::clock_tree_built 1
source flow/bf_top/timing.tcl
source flow/bf_top/figures.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/gate_changes.rpt w]

proc note {text} {
  puts "gate: $text"
  puts $::report $text
}

# parasitics from a database file, extracted in a session of their own
# (extraction drops the router's patches from the database that it reads)
proc read_extracted {odb spef} {
  set input $::env(INPUT)
  set ::env(INPUT) $odb
  set ::env(SPEF) $spef
  exec openroad -exit -no_init -threads [ord::thread_count] flow/bf_top/extract.tcl >@ stdout 2>@ stderr
  set ::env(INPUT) $input
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# worst setup slack at SS and hold slack at FF over the banks' enable pins
proc enable_slacks {banks} {
  set slacks {}
  foreach corner {slow fast} {
    set worst 1e30
    set worst_pin ""
    foreach bank $banks {
      foreach pin {wen_in ren_in} {
        set name [$bank getName]/$pin
        set path [find_timing_paths -to [get_pins $name] -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
          -scenes $corner]
        if {![llength $path]} {
          error "gate: no $corner path to $name"
        }
        # the path's slack is in the constraints' unit, ps
        set slack [get_property [lindex $path 0] slack]
        if {$slack < $worst} {
          set worst $slack
          set worst_pin $name
        }
      }
    }
    lappend slacks $worst $worst_pin
  }
  return $slacks
}

proc report_slacks {banks label} {
  lassign [enable_slacks $banks] setup setup_pin hold hold_pin
  note [format "%s: enable pins setup SS %.1f ps (%s), hold FF %.1f ps (%s)" $label $setup $setup_pin $hold $hold_pin]
  note [format "%s: design setup SS %.1f ps, hold FF %.1f ps, max slew violations %d, max capacitance violations %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

# --- the base: release 1.0's routed top, with its own extracted wires
set spef_base [file rootname $::env(OUTPUT)].base.spef
read_extracted $::env(INPUT) $spef_base
stage_figures gate_start

# banks, by master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 16} {
  error "gate: [llength $banks] bank macros, 16 expected"
}
set before [report_slacks $banks before]

# nets that carry a signal from NET on through buffers and delay cells;
# inverted branches are left out, so that each bank takes the true signal
proc buffered_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# scan_en from its pin, and the core's synchronized reset (core_rst_sync_n,
# the output of u_core_rst_sync in the RTL) from its driver
set scan_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set reset_net [$block findNet core_rst_sync_n]
if {$reset_net eq "NULL"} {
  error "gate: no net core_rst_sync_n"
}
set reset_nets [buffered_nets $reset_net]
note "[llength $reset_nets] core_rst_sync_n nets found from its driver through buffers"
note "[llength $scan_nets] scan_en nets found from the pin through buffers"

# the scan_en net with a pin nearest to a point
proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [xy $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# fill cells within 30 um of a bank's enable pins, as {inst x y width}
set fill_masters {}
foreach vt $::env(ASAP7_VT) {
  set suffix [dict get {LVT L RVT R SLVT SL} $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$suffix
  }
}
set targets {}
foreach bank $banks {
  lassign [xy [$bank findITerm wen_in]] wx wy
  lassign [xy [$bank findITerm ren_in]] rx ry
  dict set targets $bank [list [expr {($wx + $rx) / 2}] [expr {($wy + $ry) / 2}]]
}
set reach [expr {30 * $dbu}]
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {bank point} $targets {
    lassign $point tx ty
    if {abs($cx - $tx) < $reach && abs($cy - $ty) < $reach} {
      lappend fills [list $inst $cx $cy [expr {[$box xMax] - [$box xMin]}]]
      break
    }
  }
}

# incremental global routing follows every change from here on
global_route -start_incremental

# gating cells
# at each bank one inverter on the nearest scan_en net and an AND3 in front of
# each enable pin, whose third input takes the nearest core_rst_sync_n net; the fill cells nearest the pins make room, widening the
# window until three times the cells' width is free, and the cells start there
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set and_gate [$db findMaster AND3x2_ASAP7_75t_L]
set needed [expr {3 * ([$inverter getWidth] + 2 * [$and_gate getWidth])}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set added {}
set touched {}
set fills_removed 0

# reset branches
# core_rst_sync_n has thousands of loads, so the AND3 gates take it through a
# buffer of their own in each row of banks, which sits beside the bank nearest
# the row's middle and takes the nearest core_rst_sync_n net
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set entries [lsort -real -index 0 [lmap bank $banks {list [lindex [dict get $targets $bank] 1] $bank}]]
set rows {}
set row {}
set row_y ""
foreach entry $entries {
  lassign $entry y bank
  if {$row_y ne "" && abs($y - $row_y) > 10 * $dbu} {
    lappend rows $row
    set row {}
    set row_y ""
  }
  if {$row_y eq ""} {
    set row_y $y
  }
  lappend row $bank
}
lappend rows $row
set reset_of {}
set host_of {}
set index 0
foreach row $rows {
  set sum_x 0
  set sum_y 0
  foreach bank $row {
    lassign [dict get $targets $bank] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $row]}]
  set middle_y [expr {$sum_y / [llength $row]}]
  set host ""
  set best 1e30
  foreach bank $row {
    lassign [dict get $targets $bank] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set host $bank
    }
  }
  lassign [dict get $targets $host] hx hy
  lassign [nearest_net $reset_nets $hx $hy] reset_tap reset_distance
  set branch [odb::dbNet_create $block eco_reset_${index}]
  set buffer [odb::dbInst_create $block $buffer_master eco_reset_${index}_buf]
  [$buffer findITerm A] connect $reset_tap
  [$buffer findITerm Y] connect $branch
  lappend touched $reset_tap $branch
  dict set host_of $host $buffer
  foreach bank $row {
    dict set reset_of $bank $branch
  }
  puts $report [format "reset branch %d: %s at %s, from %s (nearest pin %.1f um away), to %d banks" $index \
    [$buffer getName] [$host getName] [$reset_tap getName] [expr {$reset_distance / double($dbu)}] [llength $row]]
  incr index
}
note "[llength $rows] reset branches for [llength $banks] banks"
foreach bank $banks {
  set name [$bank getName]
  set base [string map {/ _ . _ [ _ ] _} $name]
  lassign [dict get $targets $bank] tx ty

  # room
  set bank_needed $needed
  if {[dict exists $host_of $bank]} {
    incr bank_needed [expr {3 * [$buffer_master getWidth]}]
  }
  set sorted [lsort -real -index 0 [lmap fill $fills {
    lassign $fill inst cx cy width
    list [expr {abs($cx - $tx) + abs($cy - $ty)}] {*}$fill
  }]]
  if {![llength $sorted]} {
    error "gate: no fill cell near $name"
  }
  lassign [lindex $sorted 0] distance - fx fy
  set half_width [expr {$dbu}]
  while 1 {
    set freed 0
    set chosen {}
    foreach entry $sorted {
      lassign $entry distance inst cx cy width
      if {abs($cx - $fx) <= $half_width && abs($cy - $fy) <= 1.5 * $row_height} {
        incr freed $width
        lappend chosen $inst
      }
    }
    if {$freed >= $bank_needed || $half_width > 10 * $dbu} {
      break
    }
    set half_width [expr {$half_width + $dbu}]
  }
  if {$freed < $bank_needed} {
    error "gate: only [expr {double($freed) / $dbu}] um of fill near $name"
  }
  foreach inst $chosen {
    odb::dbInst_destroy $inst
    incr fills_removed
  }
  set fills [lmap entry $fills {
    if {[lsearch -exact $chosen [lindex $entry 0]] >= 0} continue
    set entry
  }]
  set x [expr {int($fx)}]
  set y [expr {int($fy - $row_height / 2)}]

  # reset buffer of the row
  if {[dict exists $host_of $bank]} {
    set buffer [dict get $host_of $bank]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }

  # inverter
  lassign [nearest_net $scan_nets $tx $ty] scan_net scan_distance
  set hold_net [odb::dbNet_create $block eco_${base}_scan_en_n]
  set inv [odb::dbInst_create $block $inverter eco_${base}_scan_en_inv]
  [$inv findITerm A] connect $scan_net
  [$inv findITerm Y] connect $hold_net
  $inv setLocation $x $y
  $inv setPlacementStatus PLACED
  lappend added $inv
  lappend touched $scan_net $hold_net
  puts $report [format "%s: inverter on %s (nearest pin %.1f um away), cells start at %.2f %.2f um, fill within %.1f um freed" \
    $name [$scan_net getName] [expr {$scan_distance / double($dbu)}] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$half_width / double($dbu)}]]

  # gates
  foreach pin {wen_in ren_in} {
    set iterm [$bank findITerm $pin]
    set enable_net [$iterm getNet]
    set gated_net [odb::dbNet_create $block eco_${base}_${pin}]
    set gate [odb::dbInst_create $block $and_gate eco_${base}_${pin}_gate]
    $iterm disconnect
    [$gate findITerm A] connect $enable_net
    [$gate findITerm B] connect $hold_net
    [$gate findITerm C] connect [dict get $reset_of $bank]
    [$gate findITerm Y] connect $gated_net
    $iterm connect $gated_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend added $gate
    lappend touched $enable_net $gated_net
    puts $report "  $pin: [$enable_net getName] -> [$gate getName] -> [$gated_net getName]"
  }
}
note "[llength $added] cells added at [llength $banks] banks, $fills_removed fill cells removed to make room"

# legalization of the new cells only
set locked {}
set places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
    puts $report "moved: $name"
  }
}
note "$moved cells of the base moved"
if {$moved} {
  error "gate: $moved cells of the base moved in legalization"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "placed: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# reroute of the nets whose pins changed
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "[llength $touched] nets rerouted"
puts $report "rerouted: [join [lmap net $touched {$net getName}] { }]"

# the gaps that the new cells left take fill again
set fill_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_ECO_*]]
filler_placement -prefix FILLER_ECO_ $fill_masters
set fills_added [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_ECO_*]] - $fill_count}]
note "$fills_added fill cells added in the gaps"
global_connect
check_placement

# detailed route: the router keeps the routed nets and routes the ones without
# wires; if it stops on a pin without access point (DRT-1231) on a net that was
# not touched, the wires of every net on a cell beside the new ones go too
if {[catch {detailed_route -output_drc $::env(REPORT_DIR)/gate_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  note "detailed route stopped on DRT-1231; the nets of the new cells' neighbours are rerouted"
  set near [expr {3 * $dbu}]
  set more {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach new $added {
      set new_box [$new getBBox]
      if {[$box xMax] >= [$new_box xMin] - $near && [$box xMin] <= [$new_box xMax] + $near &&
          [$box yMax] >= [$new_box yMin] - $near && [$box yMin] <= [$new_box yMax] + $near} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend more $net
          }
        }
        break
      }
    }
  }
  set more [lsort -unique $more]
  foreach net $more {
    odb::dbWire_destroy [$net getWire]
  }
  note "[llength $more] more nets rerouted"
  detailed_route -output_drc $::env(REPORT_DIR)/gate_drc.rpt -verbose 1
}
check_antennas
write_db $::env(OUTPUT)

# --- after: the patched database with its own extracted wires
set spef_after [file rootname $::env(OUTPUT)].spef
read_extracted $::env(OUTPUT) $spef_after
set after [report_slacks $banks after]
lassign $before setup_before hold_before slew_before cap_before
lassign $after setup_after hold_after slew_after cap_after

# repairs of what the patch broke
# setup at SS: the AND gate on a failing enable path swaps to its SLVT
# twin, which has the same outline and pins, so the wires stay (scan_en is
# constant in both modes, so its inverter is not on a timed path); hold at FF
# and the electrical limits on the scan_en nets stop the stage, since the
# patch only adds delay to the enable paths and 16 inverter inputs to scan_en
set resized 0
if {$setup_after < 0} {
  set swap {}
  foreach bank $banks {
    set base [string map {/ _ . _ [ _ ] _} [$bank getName]]
    foreach pin {wen_in ren_in} {
      set path [lindex [find_timing_paths -to [get_pins [$bank getName]/$pin] -path_delay max -scenes slow] 0]
      if {[get_property $path slack] < 0} {
        lappend swap eco_${base}_${pin}_gate
      }
    }
  }
  foreach name [lsort -unique $swap] {
    set inst [$block findInst $name]
    set twin [regsub {_L$} [[$inst getMaster] getName] {_SL}]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr resized
  }
  note "$resized gating cells swapped to SLVT for setup"
  if {$resized} {
    set after [report_slacks $banks "after the SLVT swap"]
    lassign $after setup_after hold_after slew_after cap_after
    write_db $::env(OUTPUT)
  }
}
if {$hold_after < 0} {
  error "gate: hold at the bank enables [format %.1f $hold_after] ps at FF after the patch"
}
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  error "gate: the patch added max slew or capacitance violations ($slew_before to $slew_after, $cap_before to $cap_after)"
}
note "cells added [llength $added], moved $moved, resized $resized; fill removed $fills_removed, added $fills_added"
stage_figures gate
stage_paths gate
close $report
