# hold repair by flavour, before any buffer
# a flop that launches a functional hold path under the margin at FF swaps to
# its RVT twin, which has the same outline and pins and a slower clock-to-QN,
# where every setup path through the flop, launched or captured, keeps the
# floor at SS; the buffer repair that follows mends only what the swaps left.
# Scan links (SI endpoints) are left to their own repair.

# synchronizer NAME
# a synchronizer's flops keep their flavour in every stage, since a slower flop
# resolves a metastable input more slowly
proc synchronizer {name} {
  return [string match *sync* $name]
}

# flavour_twin MASTER
# the RVT cell of a LVT or SLVT flop, or "" for any other cell
proc flavour_twin {master} {
  if {![regexp {^(SDF|DFF)} $master] || ![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  return $twin
}

# flavour_setup INST
# the worst setup slack at SS, in ps, of the paths that the flop launches and
# of those that its D pin captures; "" where it has none. The pins are found by
# name, since the flops' names hold brackets that get_pins would read as a pattern
proc flavour_setup {inst} {
  set worst ""
  set name [get_full_name $inst]
  set sides {}
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sides [list -through [sta::find_pin $name/[[$iterm getMTerm] getName]]]
    }
  }
  lappend sides [list -to [sta::find_pin $name/D]]
  foreach side $sides {
    foreach path [find_timing_paths -path_delay max -scenes slow {*}$side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# hold_by_flavour MARGIN FLOOR PARASITICS
# swaps the launching flops of the functional endpoints under MARGIN (ps) at
# FF whose setup slack stays at FLOOR (ps) or more, in rounds until no flop
# is left to swap, estimating the parasitics again by PARASITICS after each
# round, and returns the count. It runs on the placement estimate only: on
# global routes, repair_timing refuses the estimate after a swap (EST-0104)
proc hold_by_flavour {margin floor parasitics} {
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    set flops [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
        continue
      }
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set inst [$start instance]
      dict set flops [get_full_name $inst] $inst
    }
    set changed 0
    set kept 0
    dict for {name inst} $flops {
      set twin [flavour_twin [get_property [get_lib_cells -of_objects $inst] name]]
      if {$twin eq "" || [synchronizer $name]} {
        continue
      }
      set setup [flavour_setup $inst]
      if {$setup eq "" || $setup < $floor} {
        incr kept
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      incr changed
    }
    estimate_parasitics -$parasitics
    puts "hold by flavour, round $round: [dict size $flops] flops launch paths under $margin ps,\
      $changed swapped to RVT, $kept kept for setup"
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# routed_hold_by_flavour MARGIN
# on the extracted wires, the flop that launches a path under MARGIN (ps) at FF
# swaps to its RVT twin, with no setup floor, in up to three rounds, and the
# count is returned; the setup repair that follows mends what the slower flops cost
proc routed_hold_by_flavour {margin} {
  set slowed 0
  for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set changed 0
    set kept 0
    foreach path $paths {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set inst [$start instance]
      set twin [flavour_twin [get_property [get_lib_cells -of_objects $inst] name]]
      if {$twin eq ""} {
        continue
      }
      if {[synchronizer [get_full_name $inst]]} {
        incr kept
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      incr changed
    }
    puts "eco: round $round, [llength $paths] endpoints under the hold margin, $changed flops to RVT,\
      $kept synchronizer flops kept"
    incr slowed $changed
    if {!$changed} {
      break
    }
  }
  return $slowed
}
