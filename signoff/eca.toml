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
lib = { slow = "build/eca_bank/views/eca_bank_SS.lib", fast = "build/eca_bank/views/eca_bank_FF.lib" }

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
from = ["u_apb.request", "u_apb_bridge.acknowledge", "u_irq_sync.async_in"]
reason = "toggle request and acknowledge of the register handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_apb.arg", "u_apb.matrix", "u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "request payload and pclk registers held stable while a request is open, and the response held until the next request"
