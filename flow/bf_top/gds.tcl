source flow/common/gds.tcl
read_db $::env(INPUT)

# the kit has no layout of the SRAM, and a missing partition layout leaves its
# cell empty too, with an error in the log, so that the decks show what is absent
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_64x64}
set layouts {}
if {[file exists $::env(PORT_GDS)]} {
  lappend layouts $::env(PORT_GDS)
} else {
  puts "\[ERROR\] the partition GDS $::env(PORT_GDS) is missing, so bf_port stays empty"
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile_64x64|bf_port}
}
write_gds [list $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $::env(PORT_VIEWS)/bf_port.lef] $layouts
