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

# Core reset and descriptor request of release 1.1's RTL
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The core reset pin is asynchronous. Each of the two reset synchronizers, one on core_clk and one on hclk, clears two flops at once and passes the reset to its logic through two more flops of its own clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_host.request"]
to = ["u_desc_queue.u_req_sync.sync_meta"]
reason = "The four-phase request is a level signal into a two-flop synchronizer on core_clk."
