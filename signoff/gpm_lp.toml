# Low-power revision: release 1.2's design with each SRAM clocked only when it is accessed,
# built in its own folder at 1.0 GHz
include = ["signoff/gpm_lp.limits.toml", "signoff/gpm_common.toml", "signoff/gpm_reset.toml"]
design = "$copy/design.json"

# Folder of the patched copy of the RTL and testbench
[vars]
copy = "build/gpm_lp/src"

[files]
synth = "build/gpm_lp/synth/gpm.v"
def = "build/gpm_lp/final/gpm.def"
gds = "build/gpm_lp/final/gpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func/gpm.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan/gpm.sdc"]
