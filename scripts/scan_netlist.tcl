read_db $::env(INPUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(OUTPUT)
