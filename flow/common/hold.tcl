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

proc hold_buffer_classes {file} {
  set classes [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_is_buffer $inst]} {
      continue
    }
    incr total
    set start [hold_start $inst]
    set class "other register input"
    foreach load [hold_loads [[$inst getFirstOutput] getNet]] {
      if {$load eq "port"} {
        set class "output port"
        break
      }
      set master [[$load getInst] getMaster]
      set pin [[$load getMTerm] getName]
      if {[$master isBlock]} {
        set class [expr {[$master getName] eq "bf_port" ? "partition input" : "SRAM input"}]
        break
      }
      if {$pin eq "SI"} {
        set class "scan link"
        break
      }
      if {$start eq "port"} {
        set class "input port to register"
        break
      }
      if {$start eq "block"} {
        set class "partition output to register"
        break
      }
    }
    dict incr classes $class
  }
  set channel [open $file w]
  puts $channel [format "%6d  hold buffers" $total]
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $channel [format "%6d  %s" $count $class]
  }
  close $channel
  puts "hold buffers: $total, by class in $file"
}
