set ::clock_tree_built 1
source flow/$::env(LEVEL)/timing.tcl
source flow/$::env(LEVEL)/figures.tcl
set block [ord::get_db_block]

# parasitics of the routed wires
# extraction drops the router's patches from the database that it reads, so it
# runs in a session of its own, and this one only reads its SPEF
set spef [file rootname $::env(OUTPUT)].spef
set ::env(SPEF) $spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/common/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
stage_figures eco_start

# hold repair by flavour
# the flops that launch paths under 1.0 ps at FF swap to their RVT twins, as the
# net for the few scan links whose step from the global routes to the extracted
# wires goes past their class margin (worst -16.2 ps on one leaf and -39.6 ps
# across leaves on release 1.1's final top, -5.3 and -13.5 ps in its partition)
source flow/common/flavour.tcl
puts "eco: [routed_hold_by_flavour 1.0] flops swapped to RVT"

# setup repair by flavour
# the logic cells on every failing path swap to the SLVT cell of the same name,
# which has the same outline and pins, so the routed wires stay as they are;
# flops keep their flavour, so that hold on their other paths stays unchanged
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}

# paths within this margin (ps) of failing are swapped too, since the routed
# top of top route 3 kept only +0.7 ps of setup at SS after its ECO stage
set eco_setup_margin 10.0
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $master]} {
        continue
      }
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      set cell [lindex [get_lib_cells */$twin] 0]
      if {$cell eq ""} {
        continue
      }
      replace_cell $inst $cell
      incr changed
    }
  }
  puts "eco: round $round, [llength $paths] failing endpoints, $changed cells to SLVT"
  incr swapped $changed
  if {!$changed} {
    break
  }
}
puts "eco: $swapped cells swapped to SLVT"

# the layouts of the flavours differ only in their implant, so the placement
# and routing stay legal
check_placement
stage_figures eco

write_db $::env(OUTPUT)
