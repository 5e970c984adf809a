include = "signoff/caledonia_enc.limits.toml"
design = "design.json"

[files]
synth = "build/caledonia_enc/synth.v"
odb = "build/caledonia_enc/placed.odb"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/caledonia_enc/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/caledonia_enc/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis, and the flow stitches the chains"

# Functional ports still toggle in shift mode, which the specification's limits do not cover,
# so they keep their functional budgets there.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "enc_*"
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_2"
