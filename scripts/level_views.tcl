read_db $::env(INPUT)
set block [ord::get_db_block]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]

# routed wires
# extraction on a database without detailed routes gives pin capacitance alone,
# so every signal net with more than one pin must carry a wire
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "VIEWS [$block getName]: [llength $unrouted] of $nets signal nets without a routed wire"
if {$parasitics eq "extracted" && [llength $unrouted]} {
  puts "VIEWS FAIL $::env(INPUT) is not routed (first: [lindex $unrouted 0]), so it has no parasitics to extract"
  exit 1
}

# netlist
# taps, fill and decap have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# parasitics
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
} else {
  # estimates serve only while the clock trees are developed on unrouted databases
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*] {
    if {[regexp {_(LVT|RVT|SLVT)_} $file]} {
      read_liberty $file
    }
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "VIEWS [$block getName]: parasitics estimated from the placement, not extracted"
}
puts "VIEWS [$block getName]: $::env(NETLIST) $::env(SPEF)"
