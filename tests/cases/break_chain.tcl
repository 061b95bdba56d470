read_db $::env(INPUT)
set block [ord::get_db_block]

# the SI pin that a net reaches, through any buffers and delay cells that repair put on it
proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set found [scan_input [[[$iterm getInst] getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the flop in the middle of the chain on scan_core_in[1] loses the driver of its SI pin
set links {}
set iterm [scan_input [[$block findBTerm {scan_core_in[1]}] getNet]]
while {$iterm ne ""} {
  lappend links $iterm
  set iterm [scan_input [[[$iterm getInst] findITerm QN] getNet]]
}
set middle [expr {[llength $links] / 2}]
set broken [lindex $links $middle]
puts "broken: SI of [[$broken getInst] getName], link $middle of [llength $links]"
$broken disconnect
write_db $::env(OUTPUT)
