# Release 1.2: release 1.1's routed database with the sticky error flag of STATUS,
# wired on spare cells by a change of metal only
include = ["signoff/gpm.limits.toml", "signoff/gpm_common.toml"]
name = "gpm_eco1"
design = "$copy/design.json"

# Folder of the patched copy of the RTL and testbench
[vars]
copy = "build/eco1"

[files]
synth = "$copy/synth/gpm.v"
def = "build/gpm/eco1/gpm.def"
gds = "build/gpm/eco1/gpm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func/gpm.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan/gpm.sdc"]

# Release 1.1's final database is the start: the change may add wires and vias on the signal
# layers only, and no cell may be added, removed, moved or resized, fill and taps included
[frozen]
start = "build/gpm/final/gpm.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "Release 1.2 is a metal-only change of release 1.1. Signal routing stops at M7, so V7, M8, V8 and M9 carry only the power grid, which must stay as released."

# Targets of the change: cells as released, and exactly the nets that the edit plan touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 22
max = 22
