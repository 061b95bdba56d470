read_db $::env(INPUT)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# free M7 tracks
# the M7 straps stand in the middle of the free space between two reserved bands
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
set m7_width 0.544
set m7_spacing 3.0
set m7_offset [expr {fmod($free_centre - $m7_width - $m7_spacing / 2 - $core_left, $period)}]
puts [format "M7 straps: a pair every %.3f um, offset %.3f um" $period $m7_offset]

# core grid
# rails on M1 and M2 under every row join the M7 straps directly, and the M8 and
# M9 mesh above carries the supply across the die to the pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $period -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch [expr {2 * $period}] -offset [expr {$m7_offset + $period / 2}]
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
# M5 straps over each bank take its M4 supply stripes, and short M6 straps join
# them to the M7 straps above the bank
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 1.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.6 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

# every cell and block must reach both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
