include = ["signoff/moira_fde.limits.toml", "signoff/moira_fde_common.toml"]
design = "design.json"

# corner of the power figure, TT unless make power-corners sets it
[vars]
power_corner = "TT"

[files]
synth = "build/moira_fde/synth/moira_fde.v"
def = "build/moira_fde/final/moira_fde.def"
gds = "build/moira_fde/final/moira_fde.gds"

