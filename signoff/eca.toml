include = ["signoff/eca.limits.toml", "signoff/eca_common.toml"]
design = "design.json"

[files]
synth = "build/eca/synth.v"
def = "build/eca/final.def"
gds = "build/eca/final.gds"
