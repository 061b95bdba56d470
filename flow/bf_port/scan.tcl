read_db $::env(INPUT)
source flow/common/scan.tcl

# scan flops
scan_swap

write_db $::env(OUTPUT)
