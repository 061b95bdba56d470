set ::clock_tree_built 1
source flow/$::env(LEVEL)/timing.tcl
source flow/common/hold.tcl
set block [ord::get_db_block]
set measure $::env(SCAN_MEASURE)
set report [open $::env(REPORT_DIR)/scan_links_$measure.txt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc is_scan_flop {inst} {
  return [string match {SDF[HL]*} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock buffer or gate that drives the flop's clock pin
proc leaf {name} {
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  set driver [net_driver $net]
  return [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
}

# scan_links
# walks back from every SI pin through buffers to the QN pin that drives it
proc scan_links {} {
  set links {}
  set others 0
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffers {}
    set source ""
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[is_scan_flop $cell] && [[$driver getMTerm] getName] eq "QN"} {
        set source $cell
        break
      }
      if {![is_buffer $cell]} {
        break
      }
      lappend buffers $cell
      set net [[$cell findITerm A] getNet]
    }
    if {$source eq ""} {
      incr others
      continue
    }
    set holds [lmap buffer $buffers {expr {[hold_is_buffer $buffer] ? [$buffer getName] : [continue]}}]
    set launch [$source getName]
    set capture [$inst getName]
    lappend links [dict create launch $launch capture $capture holds $holds \
      buffers [llength $buffers] same [expr {[leaf $launch] eq [leaf $capture]}]]
  }
  say "scan links: [llength $links], other SI sources (scan ports and the like): $others"
  return $links
}

proc si_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
}

proc timed_ends {pins} {
  return [find_timing_paths -path_delay min -scenes fast -to $pins \
    -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# link_timing LINKS
# the hold check on each capturing SI pin at FF, as a dict by capture name
proc link_timing {links} {
  set timing [dict create]
  foreach end [timed_ends [lmap link $links {sta::find_pin [dict get $link capture]/SI}]] {
    set capture [[sta::sta_to_db_pin [get_property $end endpoint]] getInst]
    set first [lindex [get_property $end points] 0]
    set start [get_property $first pin]
    set launch [[sta::sta_to_db_pin $start] getInst]
    set qn [get_property $first arrival]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set capture_clock [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    if {[string match SDFL* [[$capture getMaster] getName]]} {
      set period [get_property [get_property $end endpoint_clock] period]
      set required [expr {$required - $period / 2}]
    }

    # the constraints' hold uncertainty is 10 ps on every clock
    set crpr [expr {$capture_clock + 10.0 + $margin - $required}]
    dict set timing [$capture getName] [dict create slack [get_property $end slack] hold $margin \
      wire [expr {$arrival - $qn}] capture_clock $capture_clock crpr $crpr start [$launch getName]]
  }

  # pin arrivals are asked only once every path has been read, because asking
  # them can free the paths that find_timing_paths returned
  dict for {capture values} $timing {
    set launch [$::block findInst [dict get $values start]]
    set edge [expr {[string match SDFL* [[$launch getMaster] getName]] ? "fall" : "rise"}]
    set arrival [get_property [sta::find_pin [$launch getName]/CLK] arrival_min_$edge]
    if {$edge eq "fall"} {
      set period [get_property [lindex [get_property [sta::find_pin [$launch getName]/CLK] clocks] 0] period]
      set arrival [expr {$arrival - $period / 2}]
    }
    dict set timing $capture launch_clock $arrival
  }
  return $timing
}

# timed_count PINS
# how many of the pins have a hold check at FF, and the worst of them
proc timed_count {pins} {
  set ends [timed_ends $pins]
  if {![llength $ends]} {
    return "0 of [llength $pins] SI pins timed"
  }
  set slacks [lsort -real [lmap end $ends {get_property $end slack}]]
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
  set marginal [llength [lmap slack $slacks {expr {$slack < 15 ? 1 : [continue]}}]]
  return [format "%d of %d SI pins timed, worst %.2f ps, %d under 0 ps, %d under 15 ps" \
    [llength $ends] [llength $pins] [lindex $slacks 0] $failing $marginal]
}

proc buffer_count {} {
  return [llength [lmap inst [$::block getInsts] {expr {[is_buffer $inst] ? 1 : [continue]}}]]
}

# remove_holds LINKS
# remove_buffers hands its arguments to get_cells, and a list given as one
# argument matches nothing and strips every buffer, so the cells go in one by one
proc remove_holds {links} {
  set names [lsort -unique [concat {*}[lmap link $links {dict get $link holds}]]]
  set cells [lmap name $names {sta::find_instance $name}]
  if {![llength $names] || [lsearch -exact $cells NULL] >= 0} {
    error "hold buffers missing from the timing network: [llength $names] named"
  }
  set before [buffer_count]
  remove_buffers {*}$cells
  set removed [expr {$before - [buffer_count]}]
  if {$removed != [llength $names]} {
    error "remove_buffers took $removed buffers for [llength $names] hold buffers"
  }
  say "hold buffers removed: $removed"
  estimate_parasitics -placement
}

# percentile VALUES FRACTION
# VALUES sorted ascending
proc percentile {values fraction} {
  return [lindex $values [expr {int(floor($fraction * ([llength $values] - 1)))}]]
}

set_wire_rc -clock -layer M5

# modes
if {$measure eq "modes"} {
  estimate_parasitics -placement
  set links [scan_links]
  set pins [si_pins]

  # one plain link timed in shift and one that is not
  set_case_analysis 1 [get_ports scan_en]
  set shift_timed [lmap end [timed_ends $pins] {[[sta::sta_to_db_pin [get_property $end endpoint]] getInst] getName}]
  set samples [dict create]
  foreach link $links {
    set launch [[[$block findInst [dict get $link launch]] getMaster] getName]
    set capture [[[$block findInst [dict get $link capture]] getMaster] getName]
    if {[dict get $link buffers] > 0 || ![string match SDFH* $launch] || ![string match SDFH* $capture]} {
      continue
    }
    set kind [expr {[lsearch -exact $shift_timed [dict get $link capture]] >= 0 ? "timed" : "untimed"}]
    if {![dict exists $samples $kind]} {
      dict set samples $kind [dict get $link capture]/SI
    }
  }

  set paths $::env(REPORT_DIR)/scan_links_mode_paths.txt
  file delete $paths
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    say "scan_en $value: [timed_count $pins]"
    dict for {kind pin} $samples {
      say "  $pin (in shift $kind): [llength [timed_ends [sta::find_pin $pin]]] path"
      report_checks -path_delay min -scenes fast -to [sta::find_pin $pin] -format full_clock_expanded -digits 2 >> $paths
    }
  }
  set_case_analysis 0 [get_ports scan_en]

  # disabled SI pins and arcs
  say "as built: worst hold [format %.2f [sta::worst_slack -min]] ps"
  set_disable_timing $pins
  say "SI pins disabled: [timed_count $pins], worst hold [format %.2f [sta::worst_slack -min]] ps"
  unset_disable_timing $pins
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  say "CLK to SI arcs disabled: [timed_count $pins], worst hold [format %.2f [sta::worst_slack -min]] ps"
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  say "restored: [timed_count $pins], worst hold [format %.2f [sta::worst_slack -min]] ps"

  # what hold repair finds with the scan links open and their SI checks disabled
  remove_holds $links
  say "links open: [timed_count $pins]"
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  say "links open, arcs disabled: [timed_count $pins]"
  repair_timing -hold -hold_margin 15 -max_buffer_percent 40
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  say "after repair, arcs restored: [timed_count $pins]"
}

# links
if {$measure eq "links"} {
  estimate_parasitics -placement
  set links [scan_links]

  # sample of buffered links, ten of each kind spread over the design
  set sample {}
  foreach same {1 0} {
    set kind [lmap link $links {expr {[dict get $link same] == $same && [llength [dict get $link holds]] ? $link : [continue]}}]
    set step [expr {max(1, [llength $kind] / 10)}]
    for {set i 0} {$i < [llength $kind] && $i < 10 * $step} {incr i $step} {
      lappend sample [lindex $kind $i]
    }
  }
  set before [link_timing $sample]

  remove_holds $links
  set after [link_timing $links]

  say ""
  say "| launch | capture | leaf | hold buffers | launch clock | capture clock | CRPR | skew | SI hold | QN to SI | slack with | slack without |"
  say "|---|---|---|---|---|---|---|---|---|---|---|---|"
  foreach link $sample {
    set capture [dict get $link capture]
    set timing [dict get $after $capture]
    set skew [expr {[dict get $timing capture_clock] - [dict get $timing launch_clock] - [dict get $timing crpr]}]
    say [format "| %s | %s | %s | %d | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f |" \
      [string map {\\ {}} [dict get $link launch]] [string map {\\ {}} $capture] [expr {[dict get $link same] ? "same" : "cross"}] \
      [llength [dict get $link holds]] [dict get $timing launch_clock] [dict get $timing capture_clock] \
      [dict get $timing crpr] $skew [dict get $timing hold] [dict get $timing wire] \
      [dict get $before $capture slack] [dict get $timing slack]]
  }

  # counts under each slack limit
  set limits {0 5 10 15 20}
  foreach same {1 0} {
    set total($same) 0
    set buffered($same) 0
    foreach limit $limits {
      set under($same,$limit) 0
    }
  }
  set untimed 0
  set skews {}
  set effective {}
  foreach link $links {
    set capture [dict get $link capture]
    if {![dict exists $after $capture]} {
      incr untimed
      continue
    }
    set same [dict get $link same]
    set timing [dict get $after $capture]
    incr total($same)
    if {[llength [dict get $link holds]]} {
      incr buffered($same)
    }
    foreach limit $limits {
      if {[dict get $timing slack] < $limit} {
        incr under($same,$limit)
      }
    }
    if {!$same} {
      set skew [expr {[dict get $timing capture_clock] - [dict get $timing launch_clock]}]
      lappend skews $skew
      lappend effective [expr {$skew - [dict get $timing crpr]}]
    }
  }
  say ""
  say "links without a timed SI check: $untimed"
  say "| kind | links | with hold buffers | < 0 | < 5 | < 10 | < 15 | < 20 |"
  say "|---|---|---|---|---|---|---|---|"
  foreach same {1 0} {
    say "| [expr {$same ? "same leaf" : "cross leaf"}] | $total($same) | $buffered($same) | [join [lmap limit $limits {set under($same,$limit)}] { | }] |"
  }

  # clock arrival spread on cross-leaf links
  foreach name {skews effective} title {"capture minus launch" "capture minus launch minus CRPR"} {
    set bins [dict create]
    foreach value [set $name] {
      dict incr bins [expr {int(floor($value / 10.0)) * 10}]
    }
    say ""
    say "cross-leaf $title (ps), 10 ps bins"
    say "| bin | links |"
    say "|---|---|"
    foreach bin [lsort -integer [dict keys $bins]] {
      say "| $bin to [expr {$bin + 10}] | [dict get $bins $bin] |"
    }
  }
}

# endpoint_slacks
# hold slack at FF of every timed endpoint, by pin name; the startpoint of
# each endpoint's worst path goes to ::endpoint_starts
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $end endpoint]]
    dict set slacks $name [get_property $end slack]
    dict set ::endpoint_starts $name [get_full_name [get_property $end startpoint]]
  }
  return $slacks
}

# functional_class ENDPOINT
# the class of a functional endpoint, named as flow/common/hold.tcl names the
# hold buffers' classes: by the block that the endpoint sits on, else by the
# startpoint of its worst hold path
proc functional_class {name} {
  set pin [sta::sta_to_db_pin [sta::find_pin $name]]
  if {$pin eq "NULL"} {
    return "output port"
  }
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "bf_port" ? "partition input" : "SRAM input"}]
  }
  set start [sta::find_pin [dict get $::endpoint_starts $name]]
  if {$start eq "NULL" || [sta::sta_to_db_pin $start] eq "NULL"} {
    return "input port to register"
  }
  if {[[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
    return "partition output to register"
  }
  return "other register input"
}

# functional_leaf ENDPOINT
# whether the flop that launches the endpoint's worst hold path and the flop
# that captures it hang on one clock leaf
proc functional_leaf {name} {
  set end [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
  set start [[sta::sta_to_db_pin [sta::find_pin [dict get $::endpoint_starts $name]]] getInst]
  if {[$end findITerm CLK] eq "NULL" || [$start findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[leaf [$start getName]] eq [leaf [$end getName]]}]
}

# wires
# estimate, global routes and extraction on the one routed netlist
if {$measure eq "wires"} {
  set kinds [dict create]
  foreach link [scan_links] {
    dict set kinds [dict get $link capture] [expr {[dict get $link same] ? "same-leaf SI" : "cross-leaf SI"}]
  }

  estimate_parasitics -placement
  set estimate [endpoint_slacks]

  # the global router leaves every net that has wires already, so this session
  # drops the routed wires and routes the nets again from the placement
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source flow/common/grt.tcl
  set guided [llength [lmap net [$block getNets] {expr {[llength [$net getGuides]] ? 1 : [continue]}}]]
  if {$guided == 0} {
    error "global_route gave no net a route"
  }
  say "nets with global routes: $guided"
  set routes [endpoint_slacks]
  foreach corner {slow fast} {
    read_spef -corner $corner [file dirname $::env(INPUT)]/reports/final.spef
  }
  set extracted [endpoint_slacks]

  set classes {"same-leaf SI" "cross-leaf SI" "other SI" "functional" "SRAM input"
    "partition input" "partition output to register" "input port to register"
    "other register input" "same-leaf register" "cross-leaf register" "output port"}
  foreach class $classes {
    set steps($class,a) {}
    set steps($class,b) {}
  }
  set missing 0
  dict for {name slack} $extracted {
    if {![dict exists $estimate $name] || ![dict exists $routes $name]} {
      incr missing
      continue
    }
    set class functional
    if {[string match */SI $name]} {
      set class "other SI"
      set pin [sta::sta_to_db_pin [sta::find_pin $name]]
      if {$pin ne "NULL" && [dict exists $kinds [[$pin getInst] getName]]} {
        set class [dict get $kinds [[$pin getInst] getName]]
      }
    }
    lappend steps($class,a) [expr {$slack - [dict get $estimate $name]}]
    lappend steps($class,b) [expr {$slack - [dict get $routes $name]}]
    # the functional endpoints again by the class of hold buffer that they take
    if {$class eq "functional"} {
      set class [functional_class $name]
      lappend steps($class,a) [expr {$slack - [dict get $estimate $name]}]
      lappend steps($class,b) [expr {$slack - [dict get $routes $name]}]
      # and the paths between two flops by whether both flops share a clock leaf
      if {$class eq "other register input"} {
        set class [expr {[functional_leaf $name] ? "same-leaf register" : "cross-leaf register"}]
        lappend steps($class,a) [expr {$slack - [dict get $estimate $name]}]
        lappend steps($class,b) [expr {$slack - [dict get $routes $name]}]
      }
    }
  }
  say "endpoints: [dict size $extracted] extracted, [dict size $estimate] estimated, [dict size $routes] on global routes, $missing not in all three"
  say ""
  say "| endpoints | count | step | mean | worst | 1st percentile | 5th percentile |"
  say "|---|---|---|---|---|---|---|"
  foreach class $classes {
    foreach step {a b} title {"extracted - estimate" "extracted - global routes"} {
      set values [lsort -real $steps($class,$step)]
      if {![llength $values]} {
        say "| $class | 0 | $title | | | | |"
        continue
      }
      say [format "| %s | %d | %s | %.2f | %.2f | %.2f | %.2f |" $class [llength $values] $title \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] \
        [percentile $values 0.01] [percentile $values 0.05]]
    }
  }
}

# classes
if {$measure eq "classes"} {
  hold_buffer_classes $::env(REPORT_DIR)/scan_links_hold_classes.txt
  set channel [open $::env(REPORT_DIR)/scan_links_hold_classes.txt]
  say [string trimright [read $channel]]
  close $channel

  set on_links [dict create]
  foreach link [scan_links] {
    foreach name [dict get $link holds] {
      dict set on_links $name 1
    }
  }
  set count 0
  set area 0.0
  set link_count 0
  set link_area 0.0
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {![hold_is_buffer $inst]} {
      continue
    }
    set master [$inst getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
    set area [expr {$area + $cell_area}]
    if {[dict exists $on_links [$inst getName]]} {
      incr link_count
      set link_area [expr {$link_area + $cell_area}]
      dict incr masters [$master getName]
    }
  }
  say [format "hold buffers: %d cells, %.2f um2" $count $area]
  say [format "on scan links (traced from SI): %d cells, %.2f um2" $link_count $link_area]
  say "| cell | on scan links |"
  say "|---|---|"
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    say "| $master | $number |"
  }
}

close $report
