# hold buffers by endpoint class
# follows each hold buffer through any others to the pins that it delays, and
# back to the cell or port that starts its chain, and writes the counts
proc hold_is_buffer {inst} {
  set name [$inst getName]
  if {![string match hold* $name] && ![string match */hold* $name]} {
    return 0
  }
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

proc hold_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[hold_is_buffer $inst]} {
      lappend loads {*}[hold_loads [[$inst getFirstOutput] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  return $loads
}

proc hold_start {inst} {
  while {[hold_is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst $driver
  }
  return [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
}

# the class that a hold buffer counts under
proc hold_class {inst} {
  set start [hold_start $inst]
  foreach load [hold_loads [[$inst getFirstOutput] getNet]] {
    if {$load eq "port"} {
      return "output port"
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      return [expr {[$master getName] eq "bf_port" ? "partition input" : "SRAM input"}]
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      return "scan link"
    }
    if {$start eq "port"} {
      return "input port to register"
    }
    if {$start eq "block"} {
      return "partition output to register"
    }
  }
  return "other register input"
}

# a buffer on a flop's output that delays a scan link and another input as well
# counts as a scan link, and this tells it apart
proc hold_shared {inst} {
  set scan 0
  set other 0
  foreach load [hold_loads [[$inst getFirstOutput] getNet]] {
    if {$load ne "port" && [[$load getMTerm] getName] eq "SI"} {
      set scan 1
    } else {
      set other 1
    }
  }
  return [expr {$scan && $other}]
}

proc hold_buffer_classes {file} {
  set classes [dict create]
  set total 0
  set shared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_is_buffer $inst]} {
      continue
    }
    incr total
    dict incr classes [hold_class $inst]
    incr shared [hold_shared $inst]
  }
  set channel [open $file w]
  puts $channel [format "%6d  hold buffers" $total]
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $channel [format "%6d  %s" $count $class]
  }
  puts $channel [format "%6d  of the scan link buffers also delay another input" $shared]
  close $channel
  puts "hold buffers: $total, by class in $file"
}

# block_pins KIND DIRECTION
# the timing pins of the SRAMs (KIND SRAM) or the partitions (KIND partition)
# in one direction, input or output, their clock pins left out
proc block_pins {kind direction} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ([$master getName] eq "bf_port") != ($kind eq "partition")} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}
          || $name in {rclk wclk core_clk} || [string match port_clk* $name]
          || ($direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
        continue
      }
      lappend pins [sta::find_pin [$inst getName]/$name]
    }
  }
  if {![llength $pins]} {
    error "no $direction pins of the ${kind}s"
  }
  return $pins
}
