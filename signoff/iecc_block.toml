# modes, macros, ports, inserted scan, allowed structures and crossings of the block,
# shared by the release's configuration and its ECOs'

[[mode]]
name = "func"
sdc = ["flow/constraints/iecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/iecc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/iecc_capture.sdc"]

# run-time LEF copies with antenna gate area on every input pin (flow/platform.tcl)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/iecc/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/iecc/platform/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/iecc/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the macro's view limits these pins to 0.04 ns, which no cell meets at the slow corner; the SDC holds them to 1.0 ns"

# mclk and aclk run in shift, where they clock only the clock controllers' latches
[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

# in shift the tester drives and samples the functional pins on sclk
[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# outside shift the scan and trigger pins are bounded by set_max_delay and keep their drive
[[timing.port]]
name = "test_*"
modes = ["func", "capture"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clock and reset pins are driven like every other pin
[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# scan flops and their chains are added at placement; the clock gates' test enables join
# test_se at synthesis
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops replace the flip-flops at placement and the chains are stitched after it, with a lockup latch behind each clock controller's flops"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each clock controller's flops, clocked by sclk ahead of their domain's tree in shift, join the domain's chain"

[[allow]]
what = "latch"
names = ["u_mclk_occ.u_*", "u_aclk_occ.u_*"]
reason = "the clock controllers hold their select, gate enable, shift state and stretched clear in latches on the functional clock, because their flops carry scan data during a shift"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the slave ends each write burst by the beat count from AWLEN, so WLAST is not needed"

# crossings, drafted from the synthesized netlist's register names
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.wr_gray", "u_*_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each bit taken through a two-flop synchronizer in the other clock"

# The Gray pointer's top bit equals the binary count's top bit, so synthesis keeps one
# register for both, and it is synchronized with the other Gray bits.
[[crossing]]
scheme = "synchroniser"
from = ["u_ar_fifo.rd_binary[3]", "u_ar_fifo.wr_binary[3]", "u_aw_fifo.rd_binary[3]", "u_aw_fifo.wr_binary[3]", "u_b_fifo.rd_binary[3]", "u_b_fifo.wr_binary[3]", "u_r_fifo.rd_binary[4]", "u_r_fifo.wr_binary[4]", "u_w_fifo.rd_binary[4]", "u_w_fifo.wr_binary[4]"]
reason = "top bit of a Gray-coded FIFO pointer, merged with the binary count's, through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.a_cleared", "u_reset_control.a_closed", "u_reset_control.a_flush_pending", "u_reset_control.m_clear", "u_reset_control.m_close"]
reason = "levels of the FIFO-clear handshake between the aclk and mclk reset controls, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.entries"]
reason = "FIFO words are read only behind the synchronized write pointer, so a word is stable when its read enable follows"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xfer_req", "u_register_bank.xfer_ack"]
reason = "request and acknowledge of the ring's four-phase handshake with mclk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_config", "u_ring_node.xfer_command", "u_error_log.snap_*", "u_register_bank.status_init_done", "u_register_bank.status_clear_pending"]
reason = "the configuration vector, the command bits and the snapshot have no reset and are loaded only before the request or acknowledge rises, so they hold while it is high, through an rrst_n or mrst_n reset too"

[[crossing]]
scheme = "reset"
from = ["arst_n", "rrst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["mrst_n"]
modes = ["func"]
reason = "taken through a synchronizer so that the sequencer can drain before the mclk logic enters reset"

[[crossing]]
scheme = "synchroniser"
from = ["test_trigger"]
reason = "capture trigger, synchronized into each functional clock by its clock controller"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_se", "test_domain"]
reason = "held by the tester across each capture and while a domain shifts"

[[crossing]]
scheme = "other"
from = ["arst_n", "mrst_n", "rrst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the pins are held by the tester"

[[retimed]]
registers = ["u_decoder.u_berlekamp_massey.first[47]"]
reason = "the first iteration's lambda[0] is always 1, and synthesis replaces its flip-flop, which has no reset, with a constant"
