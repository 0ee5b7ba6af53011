read_db $::env(ODB)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(VERILOG)
