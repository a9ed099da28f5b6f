# Release 1.2's design at 1.0 GHz: release 1.1's RTL with the sticky error flag and the core reset
# repair, laid out in its own folder with release 1.1's constraints and settings
include = ["signoff/gpm.limits.toml", "signoff/gpm_common.toml", "signoff/gpm_reset.toml"]
name = "gpm_eco1"
design = "$copy/design.json"

# Folder of the patched copy of the RTL and testbench
[vars]
copy = "build/gpm_eco1/src"

[files]
synth = "build/gpm_eco1/synth/gpm.v"
def = "build/gpm_eco1/final/gpm.def"
gds = "build/gpm_eco1/final/gpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func/gpm.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan/gpm.sdc"]
