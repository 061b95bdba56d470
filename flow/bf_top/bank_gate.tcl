set ::clock_tree_built 1
source flow/bf_top/timing.tcl
source flow/bf_top/figures.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# parasitics of the routed base
set spef [file rootname $::env(OUTPUT)].spef
set ::env(SPEF) $spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/bf_top/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
stage_figures gate_start

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 16} {
  error "gate: [llength $banks] bank macros, 16 expected"
}

# enable paths before the patch
proc enable_slacks {banks label} {
  foreach corner {slow fast} {
    set worst 1e30
    foreach bank $banks {
      foreach pin {wen_in ren_in} {
        set name [$bank getName]/$pin
        set path [find_timing_paths -to [get_pins $name] -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
          -scenes $corner]
        if {[llength $path]} {
          set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
        }
      }
    }
    puts [format "gate: %s %s worst %s slack at the bank enables %.1f ps" $label $corner \
      [expr {$corner eq "slow" ? "setup" : "hold"}] [expr {$worst * 1e12}]]
  }
}
enable_slacks $banks before

# scan_en tree
# every net that carries scan_en through buffers from the pin, with its driver;
# inverted branches are left out so that each bank takes the true signal
set scan_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc pin_xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    lassign [driver_xy $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# gating cells
# per bank one inverter on the nearest scan_en net and an AND2 in front of each
# enable pin, placed on the pin and legalized below with every other cell locked
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set and_gate [$db findMaster AND2x2_ASAP7_75t_R]
set added {}
set touched {}
foreach bank $banks {
  set name [$bank getName]
  set base [string map {/ _ . _ [ _ ] _} $name]
  set read_pin [$bank findITerm ren_in]
  lassign [pin_xy $read_pin] x y

  set scan_net [nearest_net $scan_nets $x $y]
  set hold_net [odb::dbNet_create $block eco_${base}_scan_en_n]
  set inv [odb::dbInst_create $block $inverter eco_${base}_scan_en_inv]
  [$inv findITerm A] connect $scan_net
  [$inv findITerm Y] connect $hold_net
  $inv setLocation [expr {int($x)}] [expr {int($y)}]
  $inv setPlacementStatus PLACED
  lappend added $inv
  lappend touched $scan_net $hold_net

  foreach pin {wen_in ren_in} {
    set iterm [$bank findITerm $pin]
    set enable_net [$iterm getNet]
    set gated_net [odb::dbNet_create $block eco_${base}_${pin}]
    set gate [odb::dbInst_create $block $and_gate eco_${base}_${pin}_gate]
    $iterm disconnect
    [$gate findITerm A] connect $enable_net
    [$gate findITerm B] connect $hold_net
    [$gate findITerm Y] connect $gated_net
    $iterm connect $gated_net
    lassign [pin_xy $iterm] px py
    $gate setLocation [expr {int($px)}] [expr {int($py)}]
    $gate setPlacementStatus PLACED
    lappend added $gate
    lappend touched $enable_net $gated_net
  }
}
puts "gate: [llength $added] cells added at [llength $banks] banks"

# legalization of the new cells only
# the fill cells make room for them and come back after routing
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# reroute of the nets whose pins changed
global_route -start_incremental
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "gate: $rerouted nets rerouted"

# enable paths after the patch, on the global routes
estimate_parasitics -global_routing
enable_slacks $banks after

source flow/common/fill.tcl
global_connect
detailed_route -output_drc $::env(REPORT_DIR)/gate_drc.rpt -verbose 1
check_antennas
stage_figures gate

write_db $::env(OUTPUT)
