include = ["signoff/gpm.limits.toml", "signoff/gpm_common.toml"]
design = "design.json"

[files]
synth = "build/gpm/synth/gpm.v"
def = "build/gpm/final/gpm.def"
gds = "build/gpm/final/gpm.gds"
