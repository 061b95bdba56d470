read_db $::env(INPUT)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# free M7 tracks
# the reserved bands repeat with a fixed period, and the free space lies between them
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set first [lindex $bands 1]
set second [lindex $bands 2]
set period [expr {[lindex $second 0] - [lindex $first 0]}]
set free_centre [expr {([lindex $first 1] + [lindex $second 0]) / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# core grid
# the drop gathers over the SRAM cluster, so the M7 straps stand in fours at both
# edges of every free band, the M8 straps are dense and an M9 strap stands over
# each period; rails join M7 directly
set m7_width 0.288
set m7_step [expr {$m7_width + 0.2}]
set left [expr {[lindex $first 1] + 0.1}]
set right [expr {[lindex $second 0] - 0.1 - $m7_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach x [list $left [expr {$left + $m7_step}] $right [expr {$right - $m7_step}]] net {VDD VSS VDD VSS} {
  set offset [expr {fmod($x + $m7_width / 2 - $core_left + 10 * $period, $period)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $period -offset $offset -nets $net
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 5.0
set m9_offset [expr {fmod($free_centre - 2.044 - $core_left + 10 * $period, $period) + $period / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $period -offset [expr {fmod($m9_offset, $period)}]
add_pdn_connect -grid core -layers {M1 M2}
# the default via arrays above M6 break the cut spacing of V6 to V8
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their supply pins are the M6 straps, which the M7 straps cross
define_pdn_grid -name partitions -macro -cells bf_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# banks
# each bank draws 3 mW through its M4 supply stripes, so wide M5 and M6 straps
# cover it and M7 straps over it reach the M8 mesh
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.072 -pitch 2.09 -offset 0.5
add_pdn_stripe -grid banks -layer M6 -width 0.544 -spacing 0.096 -pitch 2.8 -offset 0.5
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.2 -pitch 4.18 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch 0.078

pdngen

# every cell and block must reach both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
