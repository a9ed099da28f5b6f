include = ["signoff/gpm.limits.toml", "signoff/gpm_common.toml"]
design = "design.json"

[files]
synth = "build/gpm/synth/gpm.v"
def = "build/gpm/final/gpm.def"
gds = "build/gpm/final/gpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func/gpm.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan/gpm.sdc"]
