source scripts/check_common.tcl

set name SLVT
set limit 28.0
line "SLVT share of each level's final database: cells whose master ends in _SL over all cells"
line "Fill, decap and hard blocks (partitions, SRAMs) are not cells here. Limit $limit%."
line ""
line [format "%-8s %7s %6s %7s %10s %10s %9s  %s" level cells taps slvt "with taps" "w/o taps" "not cells" database]

foreach {level path} $::env(LEVELS) {
  if {![file exists $path]} {
    fail "$level: $path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$path holds [$block getName], not $level"
    continue
  }

  set cells 0
  set taps 0
  set slvt 0
  set slvt_taps 0
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $cell]} {
      incr blocks
      continue
    }
    set fast [string match *_SL $cell]
    if {[string match TAPCELL* $cell]} {
      incr taps
      incr slvt_taps $fast
    } else {
      incr cells
      incr slvt $fast
    }
  }
  odb::dbDatabase_destroy $db
  if {!$cells} {
    fail "$level: $path holds no cells"
    continue
  }

  set with_taps [expr {100.0 * ($slvt + $slvt_taps) / ($cells + $taps)}]
  set without_taps [expr {100.0 * $slvt / $cells}]
  line [format "%-8s %7d %6d %7d %9.1f%% %9.1f%% %9d  %s" \
    $level $cells $taps [expr {$slvt + $slvt_taps}] $with_taps $without_taps $blocks $path]
  foreach {share text} [list $with_taps "with taps" $without_taps "without taps"] {
    if {$share > $limit} {
      fail [format "%s: %.1f%% SLVT %s, limit %.1f%%" $level $share $text $limit]
    }
  }
}
line ""
finish $name
