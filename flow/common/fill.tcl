# fill and decap
# the gaps are filled ahead of detailed routing, so that the router sees the
# decap cells' M1 shapes instead of wiring beside them, and each flavour's
# implant needs fill of its own
set fillers {}
foreach vt $::env(ASAP7_VT) {
  set suffix [dict get {LVT L RVT R SLVT SL} $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$suffix
  }
}
filler_placement $fillers
