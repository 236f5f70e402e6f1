include = "signoff/ddp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ddp/base/1_synth.v"
odb = "build/flow/results/sky130hd/ddp/base/6_final.odb"
gds = "build/flow/results/sky130hd/ddp/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
