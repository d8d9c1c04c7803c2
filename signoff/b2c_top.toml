include = "signoff/b2c_top.limits.toml"
design = "designs/b2c_top.json"
# The constraint audit of the functional mode at SS ran out of its 60
# minutes in run S25, beside the converter's power sessions and a CI trial
patience = 6

[files]
synth = "build/b2c_top/synth.v"
def = "build/b2c_top/final.def"
gds = "build/b2c_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/b2c_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b2c_top.shift.sdc"]

# SRAMs and the hardened slice
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "b2c_slice"
lef = "build/b2c_slice/views/b2c_slice.lef"
gds = "build/b2c_slice/views/b2c_slice.gds"
lib = { slow = "build/b2c_slice/views/b2c_slice_ss.lib", typical = "build/b2c_slice/views/b2c_slice_tt.lib", fast = "build/b2c_slice/views/b2c_slice_ff.lib" }

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x64 = 2.0

# Port budgets of the shift mode, where every data port runs on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cpri_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous domain resets, each released by the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
modes = ["func"]
reason = "each lane reset goes unchanged to its slice, whose own run checks the lane reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slot_timing.strobe_level*", "u_ring_node.*handshake.req_level*", "u_ring_node.*handshake.ack_level*"]
reason = "the slot strobe level into cpri_clk, and the request and acknowledge levels of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet*", "u_ring_node.*handshake.rdata_hold*", "u_ring_node.*handshake.status_hold*"]
reason = "the address, data and answer of a ring access stay held while the handshake levels cross"

# Second bench: the bank swap run, which does not fit the bench's time budget,
# with the fixed-latency checks bound in, which the sign-off bench may not
# carry. It counts for coverage and mutants only. In the mutant runs the
# design is one flat module, so the bound checks find no instance there and
# only coverage runs them.
[[extra_bench]]
top = "b2c_tb"
files = ["rtl/top/b2c_broadcast_checks.sv", "rtl/top/b2c_symbol_port_checks.sv", "tb/b2c_tb_pkg.sv", "tb/b2c_tb.sv"]
plusargs = ["+test=bank_swap"]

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

# Hand-off views
# The small text views are committed under views/ (make commit-views copies
# them from the routed build); each must equal the one just built.
[[rebuilt]]
committed = "views/b2c_top/b2c_top.lef"
built = "build/b2c_top/views/b2c_top.lef"
[[rebuilt]]
committed = "views/b2c_top/b2c_top_ss.lib"
built = "build/b2c_top/views/b2c_top_ss.lib"
[[rebuilt]]
committed = "views/b2c_top/b2c_top_tt.lib"
built = "build/b2c_top/views/b2c_top_tt.lib"
[[rebuilt]]
committed = "views/b2c_top/b2c_top_ff.lib"
built = "build/b2c_top/views/b2c_top_ff.lib"
[[rebuilt]]
committed = "views/b2c_top/b2c_top.func.sdc"
built = "build/b2c_top/views/b2c_top.func.sdc"
[[rebuilt]]
committed = "views/b2c_top/b2c_top.shift.sdc"
built = "build/b2c_top/views/b2c_top.shift.sdc"
[[rebuilt]]
committed = "views/b2c_top/b2c_top.pins"
built = "build/b2c_top/views/b2c_top.pins"
