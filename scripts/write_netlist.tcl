read_db $::env(DB)
write_verilog $::env(OUT)
