read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# layers below M7
# the top places and routes on them anywhere inside its outline, so they are
# blocked over the whole die, for this session only
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= 6)} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# M7
# the reserved bands are obstructions that keep the top's own wires out, and
# in the abstract they are the only free M7, so each band is opened and the M7
# between the bands is blocked
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $bands]} {
  error "$::env(INPUT) has no M7 reservation"
}
set bands [lsort -integer -index 0 $bands]
set left [$die xMin]
foreach band $bands {
  lassign $band low high
  if {$low > $left} {
    odb::dbObstruction_create $block $m7 $left [$die yMin] $low [$die yMax]
  }
  set left [expr {max($left, $high)}]
}
if {$left < [$die xMax]} {
  odb::dbObstruction_create $block $m7 $left [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef $::env(OUTPUT)

# the abstract must leave every band open
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
set obstructions [string range $text [string first "\n  OBS" $text] end]
set layer ""
set closed 0
foreach line [split $obstructions "\n"] {
  if {[regexp {LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {$layer ne "M7" || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    continue
  }
  foreach band $bands {
    lassign $band low high
    if {[ord::microns_to_dbu $x2] > $low && [ord::microns_to_dbu $x1] < $high} {
      incr closed
    }
  }
}
if {$closed} {
  error "the abstract has $closed M7 obstructions over the reserved bands"
}
puts "abstract: [regexp -all {\n  PIN } $text] pins, [llength $bands] M7 bands open, the layers below M7 blocked"
