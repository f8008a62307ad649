include = "signoff/falsterbo_lea.limits.toml"
name = "falsterbo_lea-eco"
design = "build/$source/design.json"

# the patched copy of the sources; eco_tests holds the release 2.0 RTL with only the test patch
[vars]
source = "eco"

# release 2.1, a metal-only ECO on the routed release 2.0 layout, in its spare cells
[files]
synth = "build/eco/synth/falsterbo_lea.v"
def = "build/eco/final/falsterbo_lea.def"
gds = "build/eco/final/falsterbo_lea.gds"

# make builds the start, release 2.0's final DEF, from the main sources. Taken spares keep their names and
# places, so the change shows only in the wiring.
[frozen]
start = "build/final/falsterbo_lea.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 2.1 changes the metal layers of release 2.0 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch touches 41 nets: 16 new ones between the taken spares, 16 that gain a load and 9 tie nets that
# lose one (the ECO stage's touched-net list)
[[goal]]
figure = "nets_rerouted"
max = 41

# within 2% of release 2.0's 73.26 mW (run release-5), and below the 80.8 mW goal of release 2.0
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
reason = "each reset asserts asynchronously at its domain's two-flop reset synchronizer and releases through it"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access is answered OKAY, unmapped addresses and read-only registers included, as the interface document specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word aligned and at most 24 bits wide, so the byte offset and the top byte lane of a write are not used"

# The release's twelve runs stay as they are, and the bench allows no more, so the change's own run is an
# extra bench of the same top on the patched copy.
[[extra_bench]]
top = "falsterbo_lea_tb"
files = ["build/$source/src/tb/falsterbo_lea_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drop_trigger +cases=build/$source/src/tests/cases"]
