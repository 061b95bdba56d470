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

# orders cells in bands along u, away from the pin edge and back in turn, so that
# the order ends at the pin edge; it starts there too, or at the far side with far set.
# The band width that keeps the wire shortest for cells spread evenly is
# sqrt(3 x area / cells), and the bands run from high v down with high set
proc scan_bands {cells far high} {
  set count [llength $cells]
  if {!$count} {
    return {}
  }
  set us [lmap cell $cells {lindex $cell 1}]
  set vs [lmap cell $cells {lindex $cell 2}]
  set length [expr {[tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us] + 1}]
  set width [expr {[tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs] + 1}]
  set bands [expr {max(1, round($width / sqrt(3.0 * $length * $width / $count)))}]
  if {$bands % 2 != $far} {
    incr bands
  }
  set bands [expr {min($bands, $count)}]
  set sizes {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend sizes [expr {$count / $bands + ($band < $count % $bands)}]
  }
  set pieces [scan_cut $cells $sizes]
  if {$high} {
    set pieces [lreverse $pieces]
  }
  set order {}
  set band 0
  foreach piece $pieces {
    set outward [expr {($band + $far) % 2 == 0}]
    lappend order {*}[lsort -integer -index 1 [expr {$outward ? "-increasing" : "-decreasing"}] $piece]
    incr band
  }
  return $order
}

# orders flops clock gate by clock gate, each gate's flops in bands and each next
# gate the one nearest to the last flop, so that almost every link joins two flops
# of one gate; a link between gates sees their skew, which at the fast corner
# needs a delay cell on nearly every link of a chain ordered by location alone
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
    set members [scan_bands [dict get $groups $nearest] 0 0]
    set first [lindex $members 0]
    set last [lindex $members end]
    if {abs([lindex $last 1] - $u) + abs([lindex $last 2] - $v) < abs([lindex $first 1] - $u) + abs([lindex $first 2] - $v)} {
      set members [lreverse $members]
    }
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

# stitches the scan flops of each clock domain into its chains; chains is a list
# of clock port and pairs of chain ports. Every chain of a domain gets an equal
# share of its flops, falling-edge flops first along the edge of its ports, then
# the rising ones in gate order
proc scan_stitch {chains record} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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

  set file [open $record w]
  set stitched {}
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
    set rising [scan_by_gate $rising]
    set pieces {}
    set first 0
    foreach size $bodies {
      lappend pieces [lrange $rising $first [expr {$first + $size - 1}]]
      incr first $size
    }
    set bodies $pieces

    set chain 0
    foreach {in out} $ports {
      # the falling flops run along v, and the rising ones follow the gate order
      set head [lsort -integer -index 2 [lindex $heads $chain]]
      set body [lindex $bodies $chain]

      # chain
      set net [[$block findBTerm $in] getNet]
      foreach cell [concat $head $body] {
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
      $buffer setLocation {*}[[lindex [concat $head $body] end 0] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net

      puts $file [format "%s %s %s %d %d" $in $out $root [expr {[llength $head] + [llength $body]}] [llength $head]]
      puts [format "scan chain %-18s %-18s %-9s %5d flops, %3d falling" $in $out $root \
        [expr {[llength $head] + [llength $body]}] [llength $head]]
      incr chain
    }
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
