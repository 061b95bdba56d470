source flow/common/gds.tcl
read_db $::env(INPUT)
write_gds {} {}
