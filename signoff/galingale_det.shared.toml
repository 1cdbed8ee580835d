# Macros, scan and crossings of every build of Galingale-DET

# Own models: the kit's fakeram model ORs writes, and the other two ship none
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# Register write data: the register map uses bits [7:0], and the upper byte ignores writes
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "every register holds at most eight bits, so the upper byte of the write data is ignored"

# Crossings between reg_clk and clk
# Scan shift: test_mode takes each reset straight from its pin, past the synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers while the chains shift, and the resets are held inactive then"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.transfer_request"]
reason = "settings request from the register side, through the two-flop det_sync u_request_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "settings acknowledge from the core side, through the two-flop det_sync u_ack_sync into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.active"]
to = ["u_regs.settings"]
reason = "the register side holds the active settings while its request is high, and the core loads them on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1"]
modes = ["func"]
reason = "asynchronous core reset into the two-flop det_reset_sync u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage_1"]
modes = ["func"]
reason = "asynchronous register reset into the two-flop det_reset_sync u_reg_reset"
