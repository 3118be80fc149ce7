# The revision's own file gives its design, files and, for the ECO, the frozen start and targets
include = ["signoff/asd_top.limits.toml", "signoff/asd_top-$variant.toml"]
name = "asd_top-$variant"
patience = 4

[vars]
variant = "base"
# power and IR drop at the specification's corner; -D power_corner=typ_1p20V_25C records the typical one
power_corner = "slow_1p08V_125C"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# AHB-Lite slave: BUSY is answered like IDLE and SEQ like NONSEQ
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a slave needs only HTRANS[1]; HTRANS[0] tells BUSY from IDLE and SEQ from NONSEQ, which this slave answers alike"

# clk and hclk are asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ahb_ready", "u_cdc.core_ready", "u_cdc.read_gray", "u_cdc.rsp_toggle", "u_cdc.write_gray"]
reason = "ready flags of the reset crossing, Gray pointers of the command FIFO and the read-return toggle, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.g_entry[*].stored"]
to = ["u_cdc.cmd_addr", "u_cdc.cmd_wdata", "u_cdc.cmd_write"]
reason = "FIFO words written on hclk, read on clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.read_data"]
to = ["u_ahb.hrdata"]
reason = "read data held on clk, taken on hclk only after the synchronized read-return toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync; a third stage without reset asserts the core's own reset at the next clk edge"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage1", "u_ahb_reset.stage2", "u_link_reset.stage1", "u_link_reset.stage2"]
modes = ["func"]
reason = "AHB reset pin, released through reset_sync on hclk for the AHB side and on clk for the crossing's command FIFO"
