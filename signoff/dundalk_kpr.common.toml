[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after placement"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1_q"]
modes = ["func"]
reason = "rst_n is asynchronous and enters a two-flop synchronizer on clk without a clear, so the internal core reset asserts and releases on clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer and the AHB side's view of it, so the tester drives the core reset and the resets of the crossing flops in hclk directly from rst_n, timed against clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.stage2_q"]
to = ["u_ahb.u_core_reset_sync.stage1_q", "u_ahb.u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the internal core reset clears the AHB side's reset synchronizer at once, and the release reaches the AHB side after two hclk edges"

# clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.tile_error_toggle_q"]
to = ["u_ahb.u_tile_error_sync.stage1_q"]
reason = "the tile error is a toggle that changes again only after hclk has taken the last change and its flag has returned to clk, so every change is one event, and hclk detects it after two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_loader.refine_q"]
to = ["u_ahb.u_refine_sync.stage1_q"]
reason = "the REFINE phase is a level that holds for many clk cycles and is read in STATUS after two hclk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_keypoint_counter.gray_q", "u_ahb.u_drop_counter.gray_q"]
to = ["u_ahb.u_keypoint_counter.u_gray_sync.stage1_q", "u_ahb.u_drop_counter.u_gray_sync.stage1_q"]
reason = "the keypoint and drop counts cross in Gray code, and each count steps by at most one in a clk cycle because surplus drops wait in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_push.acknowledge_q"]
to = ["u_ahb.u_push.u_acknowledge_sync.stage1_q"]
reason = "acknowledge of the four-phase threshold push, held until the request is seen low"

# hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.tile_error_seen_q"]
to = ["u_ahb.u_tile_error_ack_sync.stage1_q"]
reason = "return of the tile error toggle as hclk has taken it, a level that holds until the next toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_push.request_q"]
to = ["u_ahb.u_push.u_request_sync.stage1_q"]
reason = "request of the four-phase threshold push, held until the acknowledge is seen high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_push.hold_q"]
to = ["u_ahb.u_push.thr_contrast", "u_ahb.u_push.thr_edge"]
reason = "the hold register loads only when a push starts and stays unchanged until the acknowledge returns, and the core loads it in the first clk cycle of the synchronized request"

# test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tester controls, held at 0 in functional operation and at 1 in scan shift by case analysis in each mode"

# power and static drop
# The feed points sit where the chip's TopMetal2 rows cross the TopMetal1 straps, and are listed in the
# included feeds file. Feeding every strap along its whole length would hide the drop between the rows.
[power]
mode = "func"
workload = "test=workload"

# the kit's extra DRC rules take about half an hour on this die, and a release of a block this size leaves them out
# too; they pass on r31's GDS, where the density rules fail for want of fill (make drc-extra, runs/r31_extra_decks.rst)
[decks]
extra_rules = false

# ports that the function leaves unused
[[allow]]
what = "unread_input"
names = ["cand_data[20]", "cand_data[21]", "cand_data[22]", "cand_data[23]", "cand_data[24]", "cand_data[25]",
         "cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]"]
reason = "bits 31:20 of the candidate word are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every access is a 32-bit access to the word at haddr[11:2], and only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
         "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "no writable register field reaches above bit 15, and writes to the upper bits are ignored"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[26]",
         "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "only the ID register has upper bits, and these are 0 in its value 0x4B505231 and in every other register"
