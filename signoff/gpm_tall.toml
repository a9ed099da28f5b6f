# Portrait derivative of the low-power revision, the revision's RTL on its own outline at 1.0 GHz
include = ["signoff/gpm_tall.limits.toml", "signoff/gpm_common.toml", "signoff/gpm_reset.toml"]
design = "$copy/design.json"

# Folder of the revision's patched copy of the RTL and testbench
[vars]
copy = "build/gpm_lp/src"

[files]
synth = "build/gpm_tall/synth/gpm.v"
def = "build/gpm_tall/final/gpm.def"
gds = "build/gpm_tall/final/gpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func/gpm.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan/gpm.sdc"]
