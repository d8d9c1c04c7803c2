include = "signoff/b2c_slice.limits.toml"
design = "designs/b2c_slice.json"

[files]
synth = "build/b2c_slice/synth.v"
def = "build/b2c_slice/final.def"
gds = "build/b2c_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/b2c_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b2c_slice.shift.sdc"]

# SRAMs
# The top's symbol buffers are listed too, because the bench runs the slice
# inside the whole top.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[power]
macro_mw.fakeram_256x64 = 2.0

# Port budgets
# Lane data are timed against the lane clock at the pin, as at the top.
[[timing.port]]
name = ["lane_data*", "lane_ctrl*"]
modes = ["func"]
input_ns = [0.15, 1.0]
against = "pin"

# Core ports are registered on both sides and leave about 620 ps inside.
[[timing.port]]
name = ["core_rst_n", "bcast_*", "sbuf_rd_data*", "slot_start"]
modes = ["func"]
input_ns = [0.03, 0.30]

[[timing.port]]
name = ["beam_*", "sbuf_rd_en", "sbuf_rd_addr*", "sbuf_wr_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["cpri_rst_n", "cpri_start"]
modes = ["func"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = ["cpri_iq*", "cpri_valid"]
modes = ["func"]
output_ns = [-0.2, 2.5]

[[timing.port]]
name = ["ring_rst_n", "ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# In the shift mode every data port runs on scan_clk.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the asynchronous lane reset, released by the lane reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_gray*", "u_ingress_fifo.rd_gray*", "u_egress_fifo.wr_gray*", "u_egress_fifo.rd_gray*"]
reason = "Gray pointers of the two FIFOs, each bit from its launch register straight into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_q*", "u_egress_fifo.cpri_rst_q*", "u_lane_reset.stage2*"]
reason = "a reset of either side reaches the other end of each FIFO through a two-stage synchronizer as that end's flush request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.flush_pending*", "u_ingress_fifo.read_hold*", "u_egress_fifo.flush_pending*", "u_egress_fifo.read_hold*"]
reason = "flush handshake levels of the two FIFOs, each from its launch register straight into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*handshake.req_level*", "u_ring_node.*handshake.ack_level*"]
reason = "request and acknowledge levels of the ring handshakes into the core, CPRI and lane domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_delay_line.discard*"]
reason = "the delay line's discard level, from its register straight into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry*", "u_egress_fifo.entries*"]
reason = "FIFO entries, read only once the write pointer that covers them has crossed, and changed only while uncovered or while the reader holds off a flush"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet*", "u_ring_node.*handshake.rdata_hold*", "u_ring_node.*handshake.status_hold*"]
reason = "the address, data and answer of a ring access stay held while the handshake levels cross"

# Coverage
[[coverage.exclude]]
module = "b2c_twiddle_rom"
text = ["10'd71: begin", "10'd73: begin", "10'd179: begin", "10'd211: begin", "10'd213: begin",
        "10'd227: begin", "10'd239: begin", "10'd269: begin", "10'd277: begin", "10'd303: begin",
        "10'd307: begin", "10'd313: begin", "10'd355: begin", "10'd381: begin", "10'd389: begin",
        "10'd421: begin", "10'd445: begin", "10'd447: begin", "10'd479: begin", "10'd503: begin"]
reason = "every table index is n1 k1 mod 4096 with n1 and k1 below 64, or 64 q m with q and m below 8, and none of these folds into the first octant at these 20 odd angles"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain; each is open while its launching clock is low, so a shifted bit is held for half a scan period across the skew between the domains' trees"

# Second bench: the fixed-latency checks bound into the top's symbol ports and
# broadcast, which the sign-off bench may not reach, and the bank swap run,
# which does not fit the bench's time budget. It counts for coverage and
# mutants only, so no gate-level run and no release sees it.
[[extra_bench]]
top = "b2c_tb"
files = ["rtl/top/b2c_broadcast.v", "rtl/top/b2c_core_regs.v", "rtl/top/b2c_cpri_timing.v", "rtl/top/b2c_deskew.v",
         "rtl/top/b2c_release.v", "rtl/top/b2c_reset_stages.v", "rtl/top/b2c_slot_timing.v",
         "rtl/top/b2c_symbol_port.v", "rtl/top/b2c_weight_bank.v", "rtl/top/b2c_top.v",
         "rtl/top/b2c_broadcast_checks.sv", "rtl/top/b2c_symbol_port_checks.sv", "tb/b2c_tb_pkg.sv", "tb/b2c_tb.sv"]
plusargs = ["+test=workload", "+test=bank_swap"]

# Hand-off views
# The small text views are committed under views/ (make commit-views copies
# them from the routed build); each must equal the one just built.
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice.lef"
built = "build/b2c_slice/views/b2c_slice.lef"
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice_ss.lib"
built = "build/b2c_slice/views/b2c_slice_ss.lib"
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice_tt.lib"
built = "build/b2c_slice/views/b2c_slice_tt.lib"
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice_ff.lib"
built = "build/b2c_slice/views/b2c_slice_ff.lib"
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice.func.sdc"
built = "build/b2c_slice/views/b2c_slice.func.sdc"
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice.shift.sdc"
built = "build/b2c_slice/views/b2c_slice.shift.sdc"
[[rebuilt]]
committed = "views/b2c_slice/b2c_slice.pins"
built = "build/b2c_slice/views/b2c_slice.pins"
