proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    return SDF$edge${drive}_ASAP7_75t_$vt
  }
  return ""
}

# synchronizer flops stay plain, so that no chain reaches a first stage
proc scan_kept {inst} {
  set module [[$inst getModule] getName]
  return [expr {[string match {bf_sync$*} $module] || [string match {bf_rst_sync$*} $module]}]
}

# swaps every flop outside the synchronizers for its scan twin of the same drive and flavour;
# SI and SE hang on scan_en, which holds them low in functional operation, until the chains are stitched
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set swapped [dict create]
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "" || [scan_kept $inst]} {
      dict incr kept [[$inst getModule] getName]
      continue
    }

    set name [$inst getName]
    set module [$inst getModule]
    set group [$inst getGroup]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach term {D CLK QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect $scan_en
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    if {$module ne [$block getTopModule]} {
      $module addInst $scan
    }
    dict incr swapped $twin
  }

  dict for {master count} $swapped {
    puts [format "scan: %5d %s" $count $master]
  }
  dict for {module count} $kept {
    puts [format "scan: %5d plain flops kept in %s" $count $module]
  }
}

# the clock port that reaches a flop's clock pin through buffers and clock gates
proc scan_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] on the clock of [[$iterm getInst] getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } else {
      error "$master [$driver getName] on the clock of [[$iterm getInst] getName]"
    }
  }
}

# the cell that drives a net through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the edge of the die nearest to a pin
proc scan_edge {term} {
  set die [[ord::get_db_block] getDieArea]
  set box [$term getBBox]
  set distances [list \
    west [expr {[$box xCenter] - [$die xMin]}] east [expr {[$die xMax] - [$box xCenter]}] \
    south [expr {[$box yCenter] - [$die yMin]}] north [expr {[$die yMax] - [$box yCenter]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# u runs away from the edge and v along it
proc scan_axes {edge x y} {
  switch $edge {
    west { return [list $x $y] }
    east { return [list [expr {-$x}] $y] }
    south { return [list $y $x] }
    north { return [list [expr {-$y}] $x] }
  }
}

# cuts cells sorted by v into pieces of the given sizes
proc scan_cut {cells sizes} {
  set cells [lsort -integer -index 2 $cells]
  set pieces {}
  set first 0
  foreach size $sizes {
    lappend pieces [lrange $cells $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $pieces
}

# orders cells as a path that starts at the cell nearest to (u, v): each next cell
# is the nearest one left, and segments are then reversed while that shortens the
# path, looking up to 60 cells ahead
proc scan_path {cells u v} {
  set count [llength $cells]
  set left $cells
  set path {}
  while {[llength $left]} {
    set best 0
    set nearest -1
    set index 0
    foreach cell $left {
      set distance [expr {abs([lindex $cell 1] - $u) + abs([lindex $cell 2] - $v)}]
      if {$nearest < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
      incr index
    }
    set cell [lindex $left $nearest]
    lappend path $cell
    set left [lreplace $left $nearest $nearest]
    lassign [lrange $cell 1 2] u v
  }

  # the path's first point is the entry, which stays in place
  set us [list [lindex $path 0 1] {*}[lmap cell $path {lindex $cell 1}]]
  set vs [list [lindex $path 0 2] {*}[lmap cell $path {lindex $cell 2}]]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set before [expr {$i - 1}]
      set last [expr {min($count, $i + 60)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set old [expr {abs([lindex $us $before] - [lindex $us $i]) + abs([lindex $vs $before] - [lindex $vs $i])}]
        set new [expr {abs([lindex $us $before] - [lindex $us $j]) + abs([lindex $vs $before] - [lindex $vs $j])}]
        if {$j < $count} {
          set after [expr {$j + 1}]
          incr old [expr {abs([lindex $us $j] - [lindex $us $after]) + abs([lindex $vs $j] - [lindex $vs $after])}]
          incr new [expr {abs([lindex $us $i] - [lindex $us $after]) + abs([lindex $vs $i] - [lindex $vs $after])}]
        }
        if {$new < $old} {
          set us [lreplace $us $i $j {*}[lreverse [lrange $us $i $j]]]
          set vs [lreplace $vs $i $j {*}[lreverse [lrange $vs $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# orders flops clock gate by clock gate, each gate's flops as a short path from the
# last flop of the gate before, and each next gate the one nearest to that flop, so
# that almost every link joins two flops of one gate; a link between gates sees
# their skew, which at the fast corner needs a delay cell on nearly every link of
# a chain ordered by location alone
proc scan_by_gate {cells} {
  set groups [dict create]
  foreach cell $cells {
    dict lappend groups [[[lindex $cell 0] findITerm CLK] getNet] $cell
  }

  set order {}
  set u 0
  set v [expr {[tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]}]
  while {[dict size $groups]} {
    set nearest ""
    set best 0
    dict for {net members} $groups {
      foreach cell $members {
        set distance [expr {abs([lindex $cell 1] - $u) + abs([lindex $cell 2] - $v)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
    }
    set members [scan_path [dict get $groups $nearest] $u $v]
    lappend order {*}$members
    lassign [lrange [lindex $members end] 1 2] u v
    dict unset groups $nearest
  }
  return $order
}

# hangs every size pins in turn on a buffer of their own, placed at their centre,
# and returns the buffers' inputs, which stay on the net
proc scan_fanout {net pins size master} {
  set block [ord::get_db_block]
  set inputs {}
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set group [lrange $pins $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set name "[$net getName]_buffer_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach pin $group {
      $pin disconnect
      $pin connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# the cell that drives a net, or the port name for a net that a port drives
proc scan_driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

# scan flops of each clock domain and edge, with the checks that the chains rely on
proc scan_domains {chains} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    set kind [expr {[string match SDFL* $master] ? "falling" : "rising"}]
    dict lappend domains [list [scan_root [$inst findITerm CLK]] $kind] $inst
  }
  foreach key [dict keys $domains] {
    if {![dict exists $chains [lindex $key 0]]} {
      error "scan flops on [lindex $key 0], which has no chains"
    }
  }

  # a flop that takes its data from a flop of another clock through no more than
  # buffers and inverters is the first stage of a synchronizer, which must stay out of the chains
  dict for {key insts} $domains {
    foreach inst $insts {
      set driver [scan_source [[$inst findITerm D] getNet]]
      if {$driver ne "" && [string match *DF* [[$driver getMaster] getName]]
          && [scan_root [$driver findITerm CLK]] ne [lindex $key 0]} {
        error "[$inst getName] takes [$driver getName] from another clock"
      }
    }
  }
  return $domains
}

# splits each domain's flops between its chains in equal shares, falling-edge
# flops first along the edge of its ports, then the rising ones in the order that
# the command prefix rising_order gives; returns {in out root cells falling} a chain
proc scan_order {chains rising_order} {
  set block [ord::get_db_block]
  set domains [scan_domains $chains]
  set order {}
  dict for {root ports} $chains {
    set count [expr {[llength $ports] / 2}]
    set edge [scan_edge [$block findBTerm [lindex $ports 0]]]
    foreach kind {falling rising} {
      set $kind {}
      if {[dict exists $domains [list $root $kind]]} {
        foreach inst [dict get $domains [list $root $kind]] {
          lassign [$inst getLocation] x y
          set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
          set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
          lappend $kind [list $inst {*}[scan_axes $edge $x $y]]
        }
      }
    }

    # equal shares
    set total [expr {[llength $falling] + [llength $rising]}]
    set heads {}
    set bodies {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set length [expr {$total / $count + ($chain < $total % $count)}]
      set head [expr {[llength $falling] / $count + ($chain < [llength $falling] % $count)}]
      lappend heads $head
      lappend bodies [expr {$length - $head}]
    }
    set heads [scan_cut $falling $heads]
    set rising [{*}$rising_order $rising]
    set first 0
    set chain 0
    foreach {in out} $ports {
      set size [lindex $bodies $chain]
      set head [lsort -integer -index 2 [lindex $heads $chain]]
      set body [lrange $rising $first [expr {$first + $size - 1}]]
      lappend order [list $in $out $root [concat $head $body] [llength $head]]
      incr first $size
      incr chain
    }
  }
  return $order
}

# writes a chain's line of the record and of the log
proc scan_record {file in out root cells falling} {
  set links 0
  set previous ""
  foreach cell $cells {
    if {$previous ne ""} {
      incr links [expr {abs([lindex $cell 1] - [lindex $previous 1]) + abs([lindex $cell 2] - [lindex $previous 2])}]
    }
    set previous $cell
  }
  set links [ord::dbu_to_microns $links]
  puts $file [format "%s %s %s %d %d %.0f" $in $out $root [llength $cells] $falling $links]
  puts [format "scan chain %-18s %-18s %-9s %5d flops, %3d falling, links %.0f um" $in $out $root \
    [llength $cells] $falling $links]
}

# stitches the scan flops of each clock domain into its chains after placement;
# chains is a list of clock port and pairs of chain ports, and the rising flops
# follow the gate order
proc scan_stitch {chains record} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  set file [open $record w]
  set stitched {}
  foreach chain [scan_order $chains scan_by_gate] {
    lassign $chain in out root cells falling

    # chain
    set net [[$block findBTerm $in] getNet]
    foreach cell $cells {
      set inst [lindex $cell 0]
      lappend stitched $inst
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # a port buffer at the tail takes the place of the output's tie cell
    set port_net [[$block findBTerm $out] getNet]
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIELO* [[$inst getMaster] getName]]} {
        error "$out is driven by [$inst getName], not a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $out]_buffer]
    $buffer setLocation {*}[[lindex $cells end 0] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    scan_record $file $in $out $root $cells $falling
  }
  close $file

  foreach iterm [$scan_en getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      error "[[$iterm getInst] getName] is in no chain"
    }
  }

  # scan_en tree
  # a buffer for every 24 flops along the chains and one for every 16 of those, because
  # repair alone strings a buffer chain of over 20 stages along the net's thousands of pins
  set pins [lmap inst $stitched {$inst findITerm SE}]
  set pins [scan_fanout $scan_en $pins 24 $buffer_master]
  scan_fanout $scan_en $pins 16 $buffer_master
}

# the early clock arrival of a flop at the fast corner, in ps
proc scan_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  dict for {key time} $times {
    if {[lindex $key 1] eq "fast"} {
      return [expr {$time * 1e12}]
    }
  }
  error "no clock arrival at [$inst getName]/CLK at the fast corner"
}

# orders flops leaf by leaf of the built tree: each leaf's flops as a short path
# from the last flop of the leaf before, and each next leaf the one with the
# lowest cost from there, its distance in um plus skew_weight um for every ps
# that its clock comes later than the current leaf's. A link inside one leaf
# sees only the skew of its wires, and a link to an earlier leaf gains hold
proc scan_by_leaf {skew_weight cells} {
  set leaves [dict create]
  foreach cell $cells {
    dict lappend leaves [[[lindex $cell 0] findITerm CLK] getNet] $cell
  }
  sta::worst_slack_cmd min
  set arrivals [dict create]
  dict for {net members} $leaves {
    dict set arrivals $net [scan_arrival [lindex $members 0 0]]
  }

  set order {}
  set u 0
  set v [expr {[tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]}]
  set arrival ""
  while {[dict size $leaves]} {
    set nearest ""
    set best 0
    dict for {net members} $leaves {
      set distance ""
      foreach cell $members {
        set d [expr {abs([lindex $cell 1] - $u) + abs([lindex $cell 2] - $v)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      set cost [ord::dbu_to_microns $distance]
      if {$arrival ne ""} {
        set cost [expr {$cost + $skew_weight * max(0.0, [dict get $arrivals $net] - $arrival)}]
      }
      if {$nearest eq "" || $cost < $best} {
        set nearest $net
        set best $cost
      }
    }
    set members [scan_path [dict get $leaves $nearest] $u $v]
    lappend order {*}$members
    lassign [lrange [lindex $members end] 1 2] u v
    set arrival [dict get $arrivals $nearest]
    dict unset leaves $nearest
  }
  return $order
}

# removes the buffers that drove only scan links which a restitch took away,
# back from a net that is left without loads
proc scan_prune {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "" || $driver eq "port" || ![scan_is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# stitches the chains again once the clock trees stand, leaf by leaf; each chain
# keeps its ports, its length and its falling-edge head, and the buffer that
# takes its tail moves beside the new last flop, as the first stitch placed it
proc scan_restitch {chains record skew_weight} {
  set block [ord::get_db_block]
  set order [scan_order $chains [list scan_by_leaf $skew_weight]]

  # the nets that feed each chain's head and the pins that take its tail, before any link moves
  set heads [dict create]
  set tails [dict create]
  foreach chain $order {
    lassign $chain in out
    set net [[$block findBTerm $in] getNet]
    while {![llength [lsearch -all -inline [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] SI]]} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        error "$in reaches no SI pin"
      }
      set net $next
    }
    dict set heads $in $net

    set pin ""
    set net [[$block findBTerm $out] getNet]
    while {1} {
      set driver [scan_driver $net]
      if {$driver eq "" || $driver eq "port"} {
        error "$out is not driven by a flop through buffers"
      }
      if {[string match SDF* [[$driver getMaster] getName]]} {
        break
      }
      if {![scan_is_buffer $driver]} {
        error "$out is driven by [$driver getName]"
      }
      set pin [$driver findITerm A]
      set net [$pin getNet]
    }
    dict set tails $in $pin
  }

  set file [open $record w]
  set left {}
  foreach chain $order {
    lassign $chain in out root cells falling
    set net [dict get $heads $in]
    foreach cell $cells {
      set inst [lindex $cell 0]
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $net} {
        $si disconnect
        $si connect $net
        lappend left $old
      }
      set net [[$inst findITerm QN] getNet]
    }
    set tail [dict get $tails $in]
    if {[$tail getNet] ne $net} {
      lappend left [$tail getNet]
      $tail disconnect
      $tail connect $net
      [$tail getInst] setLocation {*}[[lindex $cells end 0] getLocation]
    }
    scan_record $file $in $out $root $cells $falling
  }
  close $file

  set pruned [llength [$block getInsts]]
  foreach net [lsort -unique $left] {
    scan_prune $net
  }
  puts "scan restitch: [llength $left] links moved, [expr {$pruned - [llength [$block getInsts]]}] buffers removed"
}

# scan links
# {SI pin, class} of every scan flop: same when the flop that drives it through
# buffers sits on the same clock leaf, cross for another leaf, and port for the
# link from a chain's scan input
proc scan_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    set driver [scan_driver [$si getNet]]
    while {$driver ne "" && $driver ne "port" && [scan_is_buffer $driver]} {
      set driver [scan_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || $driver eq "port" || ![string match *DF* [[$driver getMaster] getName]]} {
      set class port
    } elseif {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      set class same
    } else {
      set class cross
    }
    lappend links $si $class
  }
  return $links
}

# delay_cell_step ITERM PREFIX X Y
# one step of a repair by delay cells at the input ITERM: the cell named
# PREFIX_N that drives it grows a size, or, past the largest size or where no
# such cell drives it, a new cell of the smallest size goes in front of it at
# X Y (dbu); returns grown or added
proc delay_cell_step {iterm prefix x y} {
  set block [ord::get_db_block]
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set driver [scan_driver [$iterm getNet]]
  set size [expr {$driver ne "" && $driver ne "port" && [string match ${prefix}_* [$driver getName]]
                  ? [lsearch $sizes [string range [[$driver getMaster] getName] 0 6]] : -1}]
  if {$size >= 0 && $size < [llength $sizes] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]_ASAP7_75t_R]
    return grown
  }
  set name ${prefix}_[incr ::delay_cell_count($prefix)]
  while {[$block findInst $name] ne "NULL"} {
    set name ${prefix}_[incr ::delay_cell_count($prefix)]
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]_ASAP7_75t_R] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm Y] connect $net
  return added
}

# mends each link between scan flops whose hold slack at the fast corner lies under its class's
# margin with one delay cell beside its SI pin, which grows a size a round while
# the link stays short, and a second cell only past the largest; parasitics names
# the estimate, placement or global_routing, and on global routes the new cells
# are legalized and their nets routed before each next round
proc scan_hold_repair {margins parasitics} {
  set links [scan_links]
  set classes [dict create]
  set pins {}
  foreach {si class} $links {
    if {$class eq "port"} {
      continue
    }
    set pin [sta::find_pin "[[$si getInst] getName]/SI"]
    dict set classes $pin [list $si $class]
    lappend pins $pin
  }
  set widest [tcl::mathfunc::max {*}[dict values $margins]]
  set added 0
  set grown 0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -$parasitics
    set short {}
    set under [dict create]
    foreach path [find_timing_paths -path_delay min -to $pins -scenes fast -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $widest] {
      lassign [dict get $classes [get_property $path endpoint]] si class
      if {[get_property $path slack] < [dict get $margins $class]} {
        lappend short $si
        dict incr under $class
      }
    }
    puts "scan hold repair, round $round: [llength $short] links under their margin\
      ([join [lmap {class count} $under {format "%d %s" $count $class}] {, }])"
    if {![llength $short] || $round == 6} {
      break
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    foreach si $short {
      incr [delay_cell_step $si hold_scan {*}[[$si getInst] getLocation]]
    }
    if {$parasitics eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
  }
  global_connect
  estimate_parasitics -$parasitics
  set counts [dict create]
  foreach {si class} $links {
    dict incr counts $class
  }
  puts "scan links: [join [lmap {class count} $counts {format "%d %s" $count $class}] {, }]; $added delay cells added, $grown grown"
}

# functional hold repair
# repair_timing holds every endpoint to one margin, so the links between flops,
# which scan_hold_repair mends to their own, leave its view while it runs; the
# link from a scan input stays, as any other input port's path
proc repair_functional_hold {args} {
  set pins {}
  foreach {si class} [scan_links] {
    if {$class ne "port"} {
      lappend pins [sta::find_pin "[[$si getInst] getName]/SI"]
    }
  }
  set_false_path -hold -to $pins
  repair_timing -hold {*}$args
  unset_path_exceptions -hold -to $pins
}

# repair_class_hold MARGIN CLASSES ARGS
# functional hold repair with a margin of its own for some classes of path,
# each {exceptions margin} with a margin under MARGIN, where exceptions is a
# list of the arguments that name the class's paths to set_false_path, such
# as {{-to pins}} or {{-from pin -to pin} ...}: the paths of every class leave
# the repair's view while it runs at a margin above their own, so that the
# pass at MARGIN leaves them alone and the pass at their margin finds only them
# under it
proc repair_class_hold {margin classes args} {
  set passes [lsort -real -decreasing -unique [concat $margin [lmap class $classes {lindex $class 1}]]]
  foreach pass $passes {
    set hidden [concat {*}[lmap class $classes {expr {[lindex $class 1] < $pass ? [lindex $class 0] : [continue]}}]]
    foreach exception $hidden {
      set_false_path -hold {*}$exception
    }
    repair_functional_hold -hold_margin $pass {*}$args
    foreach exception $hidden {
      unset_path_exceptions -hold {*}$exception
    }
  }
}

# same_leaf_paths MARGIN
# the worst hold path at FF of each endpoint under MARGIN whose launching and
# capturing flops hang on one clock net, as exceptions {-from CLK -to D} for
# repair_class_hold; scan links are left out, since scan_hold_repair mends them
proc same_leaf_paths {margin} {
  set pairs {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$start eq "NULL" || $end eq "NULL" || [[$end getMTerm] getName] eq "SI"} {
      continue
    }
    set launch [[$start getInst] findITerm CLK]
    set capture [[$end getInst] findITerm CLK]
    if {$launch eq "NULL" || $capture eq "NULL" || [$launch getNet] ne [$capture getNet]} {
      continue
    }
    lappend pairs [list -from [sta::find_pin "[[$start getInst] getName]/CLK"] -to [get_property $path endpoint]]
  }
  return $pairs
}
