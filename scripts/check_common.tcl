set report_lines {}
set failures {}

proc line {args} {
  lappend ::report_lines [join $args]
}

proc fail {text} {
  lappend ::failures $text
}

# finish NAME
# writes the report with the verdict last and exits with 1 on any failure
proc finish {name} {
  if {[llength $::failures]} {
    foreach text $::failures {
      lappend ::report_lines "$name FAIL $text"
    }
  } else {
    lappend ::report_lines "$name PASS"
  }
  file mkdir [file dirname $::env(REPORT)]
  set file [open $::env(REPORT).new w]
  puts $file [join $::report_lines \n]
  close $file
  file rename -force $::env(REPORT).new $::env(REPORT)
  puts [join $::report_lines \n]
  exit [expr {[llength $::failures] > 0}]
}

# databases NAME
# the databases that the check was asked to judge, each of which must exist
proc databases {name} {
  foreach {level path} $::env(DATABASES) {
    if {![file exists $path]} {
      fail "$level: $path is missing"
    }
  }
}

# figures NAME PATH
# the lines of a session's figures file, each a list; without the file the check
# fails at once, with the reasons that the views and the session logged
proc figures {name path} {
  if {![file exists $path]} {
    fail "$path is missing, so the session did not finish"
    set logs [glob -nocomplain $::env(HIER)/views/*.log [file dirname $path]/session.log]
    foreach log $logs {
      set file [open $log]
      foreach text [split [read $file] \n] {
        if {[regexp {^(VIEWS FAIL|FLAT SPEF FAIL|Error)} $text]} {
          fail "[file tail $log]: $text"
        }
      }
      close $file
    }
    finish $name
  }
  set file [open $path]
  set lines {}
  foreach text [split [read -nonewline $file] \n] {
    lappend lines $text
  }
  close $file
  return $lines
}

# select LINES WORD...
# the lines that begin with the given words
proc select {lines args} {
  set count [llength $args]
  set found {}
  foreach entry $lines {
    if {[lrange $entry 0 [expr {$count - 1}]] eq $args} {
      lappend found $entry
    }
  }
  return $found
}

# views NAME LINES
# the databases behind the figures, which must be those asked for, as they are
# now; parasitics that were estimated, not extracted, fail the check
proc views {name lines} {
  set found [select $lines views]
  if {![llength $found]} {
    fail "the figures do not name the databases they come from"
  }
  foreach entry $found {
    lassign $entry - level parasitics database key
    line [format "%-8s %s, %s parasitics, key %s" $level $database $parasitics [string range $key 0 11]]
    if {[dict exists $::env(DATABASES) $level] && [dict get $::env(DATABASES) $level] ne $database} {
      fail "$level figures come from $database, not from [dict get $::env(DATABASES) $level]"
    }
    set current ""
    if {[file exists $::env(HIER)/keys/$level.key]} {
      set file [open $::env(HIER)/keys/$level.key]
      set current [string trim [read $file]]
      close $file
    }
    if {$current ne $key || ![file exists $database]} {
      fail "$level figures are older than $database"
    }
    if {$parasitics ne "extracted"} {
      fail "$level parasitics were estimated from the $parasitics of $database, not extracted from its routes"
    }
  }
}

# sessions NAME PATHS
# {corner lines} of each session's figures; every session must come from the same databases
proc sessions {name paths} {
  set found {}
  foreach path $paths {
    set lines [figures $name $path]
    dict set found [lindex [lindex [select $lines corner] 0] 1] $lines
  }
  set first [select [lindex [dict values $found] 0] views]
  dict for {corner lines} $found {
    if {[select $lines views] ne $first} {
      fail "the $corner session comes from other databases than the others"
    }
  }
  return $found
}

# annotated NAME CORNER LINES MODE
# every driver with a load carries its parasitics in the session's mode
proc annotated {name corner lines mode} {
  set found [select $lines annotation $mode]
  if {![llength $found]} {
    fail "$corner $mode: the session wrote no annotation figures"
    return
  }
  lassign [lindex $found 0] - - missing partial first_missing first_partial
  if {$missing || $partial} {
    fail "$corner $mode: $missing drivers without parasitics (first $first_missing), $partial partly annotated (first $first_partial)"
  }
}

proc ps {value} {
  return [format %.1f $value]
}
