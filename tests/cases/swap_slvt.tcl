read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# every logic cell with an SLVT twin takes it, until 40% of the cells are SLVT
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  incr cells
  if {[string match *_SL $cell]} {
    incr slvt
  } elseif {[regexp {^(.*_ASAP7_75t_)[LR]$} $cell -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      lappend candidates [list $inst $twin]
    }
  }
}
foreach entry $candidates {
  if {$slvt >= 0.4 * $cells} {
    break
  }
  [lindex $entry 0] swapMaster [lindex $entry 1]
  incr slvt
}
puts "SLVT $slvt of $cells cells"
write_db $::env(OUTPUT)
