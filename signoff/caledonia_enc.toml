include = "signoff/caledonia_enc.limits.toml"
design = "design.json"

[files]
synth = "build/caledonia_enc/synth.v"
odb = "build/caledonia_enc/final.odb"
gds = "build/caledonia_enc/final.gds"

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

# The scan ports are static in functional operation. They take the pixel stream's budget, so
# that the wires between the west edge and the ends of each chain are still timed there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_2"

# The lockup latch joins the out_clk registers that lead chain 7 to the core registers after
# them, so that the chain shifts across the two clocks without a hold race.
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "scan lockup latch between the out_clk and core_clk parts of chain 7"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_pointer_gray", "u_output_fifo.read_pointer[4]", "u_output_fifo.u_write_pointer_sync.data_in"]
to = ["u_output_fifo.u_read_pointer_sync.stage1", "u_output_fifo.u_write_pointer_sync.stage1"]
reason = """output FIFO pointers in Gray code, each through sync_2ff into the other clock. \
Synthesis merges the top bit of the read pointer's Gray and binary registers, and names the \
write pointer's Gray register after the synchronizer input it drives"""

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_handshake.flush_request", "u_reset_handshake.held_echo", "u_reset_handshake.read_held"]
to = ["u_reset_handshake.u_request_sync.stage1", "u_reset_handshake.u_echo_sync.stage1",
      "u_reset_handshake.u_read_state_sync.stage1"]
reason = """reset handshake between the domains: the core's request and its echo of the held read \
side, and the output side's read_held, each a single bit through sync_2ff into the other clock"""

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.entry"]
reason = """FIFO words are written on core_clk and read on out_clk only after the write pointer, \
which moves after the word is written, has come through its synchronizer"""

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n"]
modes = ["func"]
reason = """both reset pins are asserted asynchronously and reach only the reset_sync chains, \
which release each domain two edges later. The other domain sees a reset only through the \
reset handshake's synchronizers"""

[[crossing]]
scheme = "other"
from = ["core_rst_n", "out_rst_n"]
modes = ["shift"]
reason = """test mode bypasses reset_sync so that the pins act on the registers directly, as \
scan needs, and both pins are held inactive during shift"""

# SRAM pin slew
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = """the SRAM Liberty limits address and mask pins to 0.04 ns, which no sky130hd driver \
meets at the slow corner. The flow times against a run-time view without that limit, and the \
SDC holds every pin to its 1.0 ns max transition"""
