include = "signoff/raritan_dmr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# budgets for ports outside the modes that the specification budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [2.0, 28.0]

[[timing.port]]
name = "grant_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.macro_pin]]
name = ["u_ring.u_bank*.u_sram/addr0*", "u_ring.u_bank*.u_sram/addr1*", "u_ring.u_bank*.u_sram/wmask0*"]
reason = "the macro's typical Liberty limits these pins to 0.04 ns, where its timing tables end, and no kit cell meets that at the slow corner; addr0 and addr1 are repaired against the SDC's 0.75 ns like any other pin, with no buffer placed beside them, and route-17 measures at most 0.815 ns at ss_100C_1v60, 0.495 ns at tt_025C_1v80 and 0.335 ns at ff_n40C_1v95 (make sram-pin-slew), so the SRAM address setup and hold figures are read beyond the tables; wmask0 is tied high, at most 0.002 ns"

[[allow]]
what = "unread_input"
names = [
  "grant_data[4]", "grant_data[5]", "grant_data[6]", "grant_data[14]",
  "grant_data[15]", "grant_data[23]", "grant_data[24]", "grant_data[25]",
  "grant_data[26]", "grant_data[27]", "grant_data[28]", "grant_data[29]",
  "grant_data[30]", "grant_data[31]", "grant_data[46]", "grant_data[47]",
  "grant_data[52]", "grant_data[53]", "grant_data[54]", "grant_data[55]",
  "grant_data[56]", "grant_data[57]", "grant_data[58]", "grant_data[59]",
  "grant_data[60]", "grant_data[61]", "grant_data[62]", "grant_data[63]"
]
reason = "reserved bits of the grant word (6:4, 15:14, 31:23, 47:46 and 63:52), marked reserved and ignored in the Grants section of the Interface document"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are replaced by scan flops after floorplan and the twelve chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.wr_ptr_gray*", "u_lane_fifo*.rd_ptr_gray*"]
reason = "Gray-coded write and read pointers of the four elastic buffers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.lane_locked*"]
reason = "lane lock level, read as a level in the core and the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.lane_full_toggle*", "u_regs.xfer_req_toggle*", "u_status.request_toggle*", "u_status.answer_toggle*"]
reason = "toggles of the dropped-word events and of the table and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo*.g_pair*.g_entry*.entry*"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_profile*.entry*", "u_regs.g_pilot*.entry*", "u_regs.g_exclude*.entry*", "u_regs.xfer_spacing*"]
reason = "staged tables, held by the register port from its request toggle until the core's answer"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_*"]
reason = "counter and flag snapshot, held by the core from its request toggle until the register port's answer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive every register directly"
