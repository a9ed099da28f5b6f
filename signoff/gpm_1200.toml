# 1.2 GHz speed grade: release 1.2's design, built in its own folder with its own constraints
include = ["signoff/gpm_1200.limits.toml", "signoff/gpm_common.toml", "signoff/gpm_reset.toml"]
design = "$copy/design.json"

# Folder of the patched copy of the RTL and testbench, with core_clk at 833 ps
[vars]
copy = "build/gpm_1200/src"

[files]
synth = "build/gpm_1200/synth/gpm.v"
def = "build/gpm_1200/final/gpm.def"
gds = "build/gpm_1200/final/gpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gpm_1200/func/gpm.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan/gpm.sdc"]
