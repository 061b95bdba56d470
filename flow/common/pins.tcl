# bus NAME
# the pins of the bus NAME in bit order
proc bus {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*\\\]" [$term getName]]} {
      lappend bits [$term getName]
    }
  }
  if {![llength $bits]} {
    error "no pins of $name"
  }
  return [lsort -dictionary $bits]
}
