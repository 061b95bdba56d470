set failures {}

# constraints that match nothing
# timing.tcl reads the database, the libraries and the SDC
sta::redirect_string_begin
source flow/$::env(LEVEL)/timing.tcl
set warnings [sta::redirect_string_end]
foreach line [split $warnings "\n"] {
  if {[string match {*WARNING STA-1111*} $line]} {
    continue
  }
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  lappend failures "check_setup: [lindex [split $setup "\n"] 0] ([llength [split $setup "\n"]] lines)"
}

# legal cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# every supply pin on a connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "GATE FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "GATE PASS [file tail $::env(INPUT)] with [file tail $::env(SDC_FILE)]"
