include = ["signoff/pornic_rtr.limits.toml", "signoff/pornic_rtr.common.toml"]
design = "designs/pornic_rtr.json"

[files]
synth = "build/pornic_rtr/synth/pornic_rtr.v"
def = "build/pornic_rtr/final/pornic_rtr.def"
gds = "build/pornic_rtr/final/pornic_rtr.gds"
