include = "signoff/caledonia_enc.limits.toml"
design = "design.json"

[files]
synth = "build/caledonia_enc/synth/caledonia_enc.v"
odb = "build/caledonia_enc/final/caledonia_enc.odb"
gds = "build/caledonia_enc/final/caledonia_enc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
