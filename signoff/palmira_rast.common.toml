# The top's settings that both speed grades share. Each grade's file gives
# its limits, design, files, modes and tile.
# The flat top holds about 190,000 cells with its tiles.
patience = 3

# PORT BUDGETS
# The chains carry nothing in func, and their ports keep the shift budget's
# share of the period (12 of 40 ns) on their own clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
# The model flags a write and another access of one word at one edge,
# which the macro does not resolve.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement; each top chain reaches its tile chain through the top flops stitched ahead of it"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so each reset follows its port while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable*"]
reason = "CTRL.ENABLE is a level into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.table_request*", "u_bridge.table_ack*"]
reason = "four-phase request and acknowledge of a table access"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.compute_ready*"]
reason = "READY is a level into apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_request*", "u_bridge.status_ack*"]
reason = "four-phase handshake of the status snapshot, repeated continuously"

[[crossing]]
scheme = "qualified"
from = ["u_regs.table_command_*"]
reason = "the table command is held from before the request rises until the acknowledge is seen, and is captured two stages after the request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.table_response*"]
reason = "the table result is held while the acknowledge is high, and is read two stages after it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.status_active*", "u_bridge.status_record_count*", "u_bridge.status_stripe_count*", "u_bridge.status_unknown_count*", "u_bridge.status_malformed_count*", "u_bridge.status_bmp_stalls*"]
reason = "the snapshot words are held while their acknowledge is high, and are copied two stages after it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "registers are word aligned, so the byte offset is not decoded, and no register or table entry has a writable bit above bit 7"

# POWER
[power]
workload = "test=workload"
