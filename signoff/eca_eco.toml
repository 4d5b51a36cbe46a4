include = ["signoff/eca.limits.toml", "signoff/eca_common.toml"]
name = "eca_eco"
design = "eco/eca_eco.json"

# the patched top; equivalence takes the new RTL synthesised (make eco-synth)
[files]
synth = "build/eco/full/synth.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

# a metal-only change on release 1.1 (make eco-final): the spares are rewired and the touched
# nets routed again on M1 to M4 and the vias V1 to V3; every layer above stays as the base has it
[frozen]
start = "build/eco/base/build/eca/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes M1 to M4 and V1 to V3 alone: a write to a read-only register completes with an error"
