include = ["signoff/moira_fde.limits.toml", "signoff/moira_fde_common.toml"]
design = "design.json"

# corner of the power figure, TT unless make power-corners sets it
[vars]
power_corner = "TT"

[files]
synth = "build/moira_fde/synth/moira_fde.v"
def = "build/moira_fde/final/moira_fde.def"
gds = "build/moira_fde/final/moira_fde.gds"

# what this release keeps of release 1.0, whose final DEF make release-1.0
# builds from its release commit
# Placement, netlist and clock tree are not kept: this release is synthesized,
# placed and clocked again from the RTL, with a clock gate on each macro port,
# the port gates on their own tree nodes and spare cells in every region.
[frozen]
start = "build/releases/1.0/build/moira_fde/final/moira_fde.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 is a respin from the RTL on release 1.0's outline, pins and pin order, so that the LEF abstract that chip integration holds stays valid."

# func power at TT: the specification's estimate of 125.4 mW with port clock
# gates (register files, power of the port clock gates) plus 3%, which also
# keeps it under release 1.1's 158.4 mW
[[goal]]
figure = "power_mw"
max = 129.2
