include = "signoff/eca_bank.limits.toml"
design = "designs/eca_bank.json"

[files]
synth = "build/eca_bank/synth/eca_bank.v"
def = "build/eca_bank/final.def"
gds = "build/eca_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eca_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_bank.sdc"]

# port budgets of the partition: the shares of constraints/bank_budgets.tcl (make bank-budgets)
[[timing.port]]
name = "*"
input_pct = [5, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_valid"
input_pct = [5, 68]

[[timing.port]]
name = "in_kind*"
input_pct = [5, 70]

[[timing.port]]
name = "in_drain*"
input_pct = [5, 65]

[[timing.port]]
name = "in_stripe*"
input_pct = [5, 75]

[[timing.port]]
name = "in_word*"
input_pct = [5, 80]

[[timing.port]]
name = "in_data*"
input_pct = [5, 84]

[[timing.port]]
name = "in_coef*"
input_pct = [5, 80]

[[timing.port]]
name = "in_hold"
output_pct = [0, 75]

[[timing.port]]
name = "in_wait_full"
output_pct = [0, 75]

[[timing.port]]
name = "out_valid"
output_pct = [0, 70]

[[timing.port]]
name = "out_data*"
output_pct = [0, 70]

[[timing.port]]
name = "out_row*"
output_pct = [0, 70]

[[timing.port]]
name = "out_word_last"
output_pct = [0, 70]

[[timing.port]]
name = "out_written*"
output_pct = [0, 72]

[[timing.port]]
name = "out_done*"
output_pct = [0, 72]

[[timing.port]]
name = "out_ready"
input_pct = [5, 55]

[[timing.port]]
name = "rst_n"
input_pct = [5, 60]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [5, 62]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 55]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [5, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the bench stands in the top level, whose coefficient rams need their model here
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# the top's bench, with the rest of the top's RTL, drives all four bank copies through the crossbar
[[extra_bench]]
top = "eca_tb"
files = ["rtl/lib/eca_coef_ram.sv", "rtl/lib/eca_sync.sv", "rtl/lib/eca_reset_sync.sv", "rtl/top/eca_ingress.sv", "rtl/top/eca_crossbar.sv", "rtl/top/eca_stripe_table.sv", "rtl/top/eca_egress.sv", "rtl/top/eca_apb.sv", "rtl/top/eca_apb_bridge.sv", "rtl/top/eca.sv", "model/eca_ref_pkg.sv", "tb/eca_tb.sv"]
plusargs = ["+test=workload", "+test=latency", "+test=hazards", "+test=coef", "+test=correct", "+test=correct_traffic", "+test=abort", "+test=excess", "+test=refuse", "+test=drain_apb", "+test=reset_core", "+test=reset_apb"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
