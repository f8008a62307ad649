include = "signoff/falsterbo_lea.limits.toml"
name = "falsterbo_lea-eco"
design = "build/$source/design.json"

# the patched copy of the sources; eco_tests holds the release 1.0 RTL with only the test patch
[vars]
source = "eco"

# release 1.1, an ECO on the routed release 1.0 layout
[files]
synth = "build/eco/synth/falsterbo_lea.v"
def = "build/eco/final/falsterbo_lea.def"
gds = "build/eco/final/falsterbo_lea.gds"

[frozen]
start = "build/final/falsterbo_lea.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that fed only the old inputs of the changed registers are removed, as the ECO stage's change
# report lists them. New cells (named eco11 by the patch) need no entry, since placement counts only
# start cells that moved or were removed.
except = [
  "_084954_", "_084955_", "_084957_", "_084958_", "_084959_", "_084960_", "_084962_", "_084963_",
  "_085036_", "_085037_", "_085038_", "_085040_", "_085041_", "_085042_", "_085043_", "_085044_",
  "_085117_", "_085118_", "_085119_", "_085120_", "_085121_", "_085122_", "_085123_", "_085124_",
  "_085125_", "_085126_", "_085568_", "_085569_", "_085570_", "_085571_", "_085572_", "_085589_",
  "_085590_", "_085591_", "_085592_", "_085593_", "_085609_", "_085610_", "_085611_", "_085612_",
  "_085613_", "_087785_", "_087797_", "_087811_", "_088056_", "_088089_", "_088090_", "_088122_",
  "_088123_", "_091880_", "_091881_", "_091882_", "_091883_", "_091884_", "_091885_", "_091886_",
  "_091887_", "_091888_", "_091889_", "_091890_", "_091891_", "_091892_", "_091893_", "_093714_",
  "_105545_", "_105546_", "_105573_", "_105633_", "_105634_", "_105635_", "_105636_", "_105637_",
  "_105638_", "_105639_", "_105640_", "_105687_", "_105688_", "_105689_", "_105690_", "_105691_",
  "_107018_", "_107019_", "_107020_", "_107070_", "_107071_", "_107072_", "_107073_", "_107131_",
  "_107132_", "_107339_", "_107340_", "_107341_", "_107342_", "_107343_", "_107344_", "_107345_",
  "_107638_", "_107639_", "_107640_", "_107641_", "_108127_", "_108128_", "_108236_", "_110641_",
  "_110642_", "_110684_", "_110685_", "_110686_", "_110687_", "_114011_", "_114012_", "_114021_",
  "_114022_", "_114077_", "_114078_", "_114622_", "_114623_", "_114624_", "_114625_", "_114626_",
  "_114627_", "_114703_", "_114704_", "_114719_", "_114720_", "_114721_", "_114722_", "_114723_",
  "_114724_", "_114751_", "_114752_", "_114875_", "_114876_", "_114877_", "_114891_", "_114892_",
  "_114893_", "_114894_", "_114895_", "_114896_", "_114897_", "_115038_", "_115042_", "_115184_",
  "_115185_", "_115186_", "_115205_", "_115206_", "_115263_", "_115264_", "_115265_", "_115266_",
  "_115729_", "_115730_", "_115731_", "_115732_", "_115733_", "_115734_", "_115735_", "_115736_",
  "_115737_", "_115738_", "_115739_", "_115740_", "_115912_", "_115913_", "_116011_", "_116012_",
  "_116013_", "_116014_", "_116015_", "_116016_", "_116017_", "_116018_", "_116019_", "_116020_",
  "_116021_", "_116022_", "_116023_", "_116024_", "_116359_", "_116360_", "_116361_", "_116362_",
  "_116412_", "_116413_", "_116414_", "_116415_", "_117081_", "_117082_", "_117083_", "_117084_",
  "_117085_", "_117086_", "_118698_", "_118699_", "_118720_", "_118721_", "_118722_", "_118723_",
  "_118745_", "_118766_", "_118767_", "_118768_", "_118785_", "_118786_", "_118787_", "_118788_",
  "_118789_", "_118799_", "_119136_", "_119137_", "_119138_", "_119139_", "_119140_", "_119141_",
  "_119142_", "_119705_", "_119727_", "_119760_", "_119761_", "_119762_", "_119763_", "_119783_",
  "_119784_", "_119785_", "_119786_", "_120762_", "_120763_", "_120781_", "_120782_", "_121570_",
  "_121571_", "_121572_", "_121593_", "_121594_", "_121595_", "_121596_", "_121597_", "_121598_",
  "_121638_", "_121640_", "_121641_", "_121642_", "_121653_", "_121654_", "_121655_", "_122674_",
  "_122676_", "_122679_", "_122728_", "_122729_", "_122730_", "_122753_", "_122754_", "_122755_",
  "_122776_", "_122777_", "_122778_", "_122860_", "_122861_", "_122862_", "_122863_", "_122864_",
  "_122865_", "_122866_", "_122922_", "_122923_", "_122924_", "_122925_", "_122926_", "_122927_",
  "_122928_", "_122984_", "_122985_", "_122986_", "_122987_", "_122988_", "_122989_", "_122990_",
  "_123068_", "_123069_", "_123177_", "_123178_", "_123179_", "_123194_", "_123195_", "_123196_",
  "_123209_", "_123210_", "_123211_", "rebuffer1419", "rebuffer1420", "rebuffer1421", "rebuffer2770", "rebuffer4567",
  "rebuffer6109",
]
reason = "the cones of the changed stream registers replace the gates that fed only their old inputs"

# the ECO's own bounds on what it changes
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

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
