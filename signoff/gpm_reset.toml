# Core reset and descriptor request of the levels with the core reset repair

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The core reset pin is asynchronous. Each of the two reset synchronizers, one on core_clk and one on hclk, clears two flops at once and passes the reset to its logic through two more flops of its own clock. The core's synchronizer also clears its release flag at once and sets it from its second flop, one edge before its logic leaves reset."

[[crossing]]
scheme = "reset"
from = ["u_host_reset_sync.clear_sync", "u_host_reset_sync.retime_second"]
to = ["u_desc_queue.u_req_sync.sync_meta"]
reason = "The hclk copy of the core reset holds the request at 0 from the pin's fall until its release. Its second clear flop covers the time up to its own release and its last flop the time from the 2nd hclk edge after the fall, so the gate has no gap, and neither changes while the request is 1 except at the fall, which can only lower it. Both meet the request only in the gate in front of the request's two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_host.request"]
to = ["u_desc_queue.u_req_sync.sync_meta"]
gated_by = ["u_host_reset_sync.clear_sync", "u_host_reset_sync.retime_second"]
reason = "The four-phase request is a level signal into a two-flop synchronizer on core_clk, gated by the hclk copy of the core reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.ready"]
to = ["u_host.u_ready_sync.sync_meta"]
reason = "The core's release flag is a level signal into a two-flop synchronizer on hclk, and STATUS.core_up waits for it."
