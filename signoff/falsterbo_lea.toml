include = "signoff/falsterbo_lea.limits.toml"
design = "design.json"

[files]
synth = "build/synth/falsterbo_lea.v"
def = "build/final/falsterbo_lea.def"
gds = "build/final/falsterbo_lea.gds"

# Release 3.0 is a new layout of the release 2.1 function in a smaller outline, with the same pins on the
# same edges in the same order. make builds the start, release 2.1's final DEF, from its commit.
[frozen]
start = "build/releases/2.1/build/eco/final/falsterbo_lea.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 recovers area in a new outline and keeps the ports and their order on each edge of release 2.1"

# the outline of the specification: a 201.96 x 134.73 um core with a 2.16 um margin, 54.0% at the start
[[goal]]
figure = "die_area_um2"
min = 28682.7
max = 28683.7

# power on the workload at most 2% above release 2.1's 73.27 mW (run release-7)
[[goal]]
figure = "power_mw"
max = 74.7

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.overflow_ack", "g_lane[*].u_fifo.u_read_flush.ack", "g_lane[*].u_fifo.u_read_flush.flag", "g_lane[*].u_fifo.u_read_flush.request", "g_lane[*].u_fifo.u_read_side.read_gray", "g_lane[*].u_fifo.u_write_flush.ack", "g_lane[*].u_fifo.u_write_flush.flag", "g_lane[*].u_fifo.u_write_flush.request", "g_lane[*].u_fifo.u_write_side.locked_held", "g_lane[*].u_fifo.u_write_side.overflow_request", "g_lane[*].u_fifo.u_write_side.write_gray"]
reason = "Gray FIFO pointers, flush handshakes, the held lock and the overflow request and acknowledge cross between a lane clock and clk_core through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.u_write_side.overflow_held"]
to = ["g_lane[*].u_fifo.overflow_count"]
reason = "the overflow count is held on the lane clock and taken on clk_core only after its request has come through a synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n", "rst_lane*_n"]
reason = "each reset asserts asynchronously at the set pins of its domain's two-flop reset synchronizer and releases through it at that domain's clock edge; in the assertion the synchronizer outputs reach only synchronously reset registers, which sample them at that domain's edges, the AXI ready and valid outputs, which drop with the control reset at once and leave the block, and the two-flop synchronizer that retimes the control reset to clk_core for the masks of the requests to the core logic"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access is answered OKAY, unmapped addresses and read-only registers included, as the interface document specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word aligned and at most 24 bits wide, so the byte offset and the top byte lane of a write are not used"

# the run of the stream drop trigger, beyond the bench's twelve; the command runs it for coverage and mutants
[[extra_bench]]
top = "falsterbo_lea_tb"
files = ["tb/falsterbo_lea_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drop_trigger"]

# the port testbench, whose runs place single stream drops to the cycle against the trace windows, send two
# markers in one window after a dropped candidate on every lane, and check lane turns, lane resets, gaps, pauses
# and damaged markers codeword by codeword against the reference model
[[extra_bench]]
top = "falsterbo_lea_port_tb"
files = ["tb/falsterbo_lea_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drop_cycle", "+test=drop_cycle_turned", "+test=marker_pair", "+test=leave_slot", "+test=stale_relock", "+test=late_lock", "+test=damaged_transition", "+test=leave_lock", "+test=stale_window", "+test=damaged_gain", "+test=damaged_round", "+test=offset0_pause", "+test=turn_repeats", "+test=ctl_reset_sweep"]
