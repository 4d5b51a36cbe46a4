include = "signoff/eca.limits.toml"
design = "design.json"

[files]
synth = "build/eca/synth.v"
def = "build/eca/final.def"
gds = "build/eca/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eca.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "eca_bank"
lef = "build/eca_bank/views/eca_bank.lef"
gds = "build/eca_bank/final.gds"
lib = { slow = "build/eca_bank/views/eca_bank_SS.lib", typical = "build/eca_bank/views/eca_bank_TT.lib", fast = "build/eca_bank/views/eca_bank_FF.lib" }

# scan ports in both modes, and the functional ports in shift mode, which the specification
# times in func mode only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# bumps on M9, 50 um apart for each rail
[power]
mode = "func"
sources.VDD = [["M9", 8.125, 8.125], ["M9", 8.125, 58.125], ["M9", 8.125, 108.125], ["M9", 8.125, 158.125], ["M9", 8.125, 208.125], ["M9", 8.125, 258.125], ["M9", 8.125, 308.125], ["M9", 8.125, 358.125], ["M9", 8.125, 408.125], ["M9", 8.125, 458.125], ["M9", 58.125, 8.125], ["M9", 58.125, 58.125], ["M9", 58.125, 108.125], ["M9", 58.125, 158.125], ["M9", 58.125, 208.125], ["M9", 58.125, 258.125], ["M9", 58.125, 308.125], ["M9", 58.125, 358.125], ["M9", 58.125, 408.125], ["M9", 58.125, 458.125], ["M9", 108.125, 8.125], ["M9", 108.125, 58.125], ["M9", 108.125, 108.125], ["M9", 108.125, 158.125], ["M9", 108.125, 208.125], ["M9", 108.125, 258.125], ["M9", 108.125, 308.125], ["M9", 108.125, 358.125], ["M9", 108.125, 408.125], ["M9", 108.125, 458.125], ["M9", 158.125, 8.125], ["M9", 158.125, 58.125], ["M9", 158.125, 108.125], ["M9", 158.125, 158.125], ["M9", 158.125, 208.125], ["M9", 158.125, 258.125], ["M9", 158.125, 308.125], ["M9", 158.125, 358.125], ["M9", 158.125, 408.125], ["M9", 158.125, 458.125], ["M9", 208.125, 8.125], ["M9", 208.125, 58.125], ["M9", 208.125, 108.125], ["M9", 208.125, 158.125], ["M9", 208.125, 208.125], ["M9", 208.125, 258.125], ["M9", 208.125, 308.125], ["M9", 208.125, 358.125], ["M9", 208.125, 408.125], ["M9", 208.125, 458.125], ["M9", 258.125, 8.125], ["M9", 258.125, 58.125], ["M9", 258.125, 108.125], ["M9", 258.125, 158.125], ["M9", 258.125, 208.125], ["M9", 258.125, 258.125], ["M9", 258.125, 308.125], ["M9", 258.125, 358.125], ["M9", 258.125, 408.125], ["M9", 258.125, 458.125], ["M9", 308.125, 8.125], ["M9", 308.125, 58.125], ["M9", 308.125, 108.125], ["M9", 308.125, 158.125], ["M9", 308.125, 208.125], ["M9", 308.125, 258.125], ["M9", 308.125, 308.125], ["M9", 308.125, 358.125], ["M9", 308.125, 408.125], ["M9", 308.125, 458.125]]
sources.VSS = [["M9", 30.0, 30.0], ["M9", 30.0, 80.0], ["M9", 30.0, 130.0], ["M9", 30.0, 180.0], ["M9", 30.0, 230.0], ["M9", 30.0, 280.0], ["M9", 30.0, 330.0], ["M9", 30.0, 380.0], ["M9", 30.0, 430.0], ["M9", 80.0, 30.0], ["M9", 80.0, 80.0], ["M9", 80.0, 130.0], ["M9", 80.0, 180.0], ["M9", 80.0, 230.0], ["M9", 80.0, 280.0], ["M9", 80.0, 330.0], ["M9", 80.0, 380.0], ["M9", 80.0, 430.0], ["M9", 130.0, 30.0], ["M9", 130.0, 80.0], ["M9", 130.0, 130.0], ["M9", 130.0, 180.0], ["M9", 130.0, 230.0], ["M9", 130.0, 280.0], ["M9", 130.0, 330.0], ["M9", 130.0, 380.0], ["M9", 130.0, 430.0], ["M9", 180.0, 30.0], ["M9", 180.0, 80.0], ["M9", 180.0, 130.0], ["M9", 180.0, 180.0], ["M9", 180.0, 230.0], ["M9", 180.0, 280.0], ["M9", 180.0, 330.0], ["M9", 180.0, 380.0], ["M9", 180.0, 430.0], ["M9", 230.0, 30.0], ["M9", 230.0, 80.0], ["M9", 230.0, 130.0], ["M9", 230.0, 180.0], ["M9", 230.0, 230.0], ["M9", 230.0, 280.0], ["M9", 230.0, 330.0], ["M9", 230.0, 380.0], ["M9", 230.0, 430.0], ["M9", 280.0, 30.0], ["M9", 280.0, 80.0], ["M9", 280.0, 130.0], ["M9", 280.0, 180.0], ["M9", 280.0, 230.0], ["M9", 280.0, 280.0], ["M9", 280.0, 330.0], ["M9", 280.0, 380.0], ["M9", 280.0, 430.0], ["M9", 330.0, 30.0], ["M9", 330.0, 80.0], ["M9", 330.0, 130.0], ["M9", 330.0, 180.0], ["M9", 330.0, 230.0], ["M9", 330.0, 280.0], ["M9", 330.0, 330.0], ["M9", 330.0, 380.0], ["M9", 330.0, 430.0]]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit register word, which the specification ignores"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "outside reset pins, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_apb_reset.stage2"]
reason = "each domain sees the other's synchronized reset through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb_bridge.acknowledge", "u_stripe_table.irq_level"]
reason = "toggle request and acknowledge of the register handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_apb.arg", "u_apb.g_matrix[*].row", "u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "request payload and pclk registers held stable while a request is open, and the response held until the next request"
