# Project entries of gpm, shared by every level's configuration

# Scan ports in func mode, constrained like the source stream, although
# case analysis on scan_en leaves them no path to or from a register
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz, every port but the clocks against core_clk
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched by placement after the first global placement and stitched again along the clock tree in the clock stage. In the RTL scan_in is unread and scan_out is tied low."

# Resets in scan mode (each level names the core reset's crossing in func mode)
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan"]
reason = "In scan mode test_mode bypasses both reset synchronizers, and the pin is timed against core_clk like any other input."

# Descriptor handshake (each level names the request's crossing)
[[crossing]]
scheme = "qualified"
from = ["u_host.held_descriptor"]
reason = "The descriptor is held stable while the request is high, and the queue captures it only on the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_queue.desc_ack", "core_busy"]
reason = "The acknowledge and the core status are level signals into a two-flop synchronizer on hclk."

# Unread AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "The slave has no burst, protection or locked-transfer behaviour, so these AHB-Lite inputs are accepted and ignored."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave answers IDLE and BUSY alike with a zero-wait OKAY."

[[allow]]
what = "unread_input"
names = [
    "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]",
    "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
    "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
    "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
    "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "The widest writable field is CU_SIZE [3:0], so write data above bit 3 is ignored."

# Coverage
[[coverage.exclude]]
module = "gpm_result_queue"
text = ["end else if (push && tail_valid) begin"]
reason = "A push while the tail is full needs a third CU, but the pair stage starts a CU only while fewer than two are reserved between their first read and their result leaving the queue, so a parked tail result and a push never meet."
