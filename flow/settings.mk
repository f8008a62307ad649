# kit, where the machine installs it unless the environment says otherwise
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE = asap7sc7p5t

# every stage and the sign-off command, at the count that the release layout is built with
THREADS = 8

# threshold flavours, the first for flops and clock buffers
VT_FLAVOURS = L R
VT_NAME_L = LVT
VT_NAME_R = RVT
CELL_GROUPS = SEQ INVBUF SIMPLE AO OA
lib_files = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(VT_NAME_$(vt))_$(1)_nldm_2*.lib*)))
SLOW_LIB_FILES = $(call lib_files,SS)
FAST_LIB_FILES = $(call lib_files,FF)
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# macros
MACROS = fakeregfile_64x64 fakeram_256x64
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# synthesis
# Flops without a scan twin are barred so that every register maps to DFFHQN and can later become SDFH.
# The asynchronous DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_R

# Registers with an enable get local clock gates, so that they take no clock edge while they hold. A gate
# takes a set of 8 to 32 bits that share an enable, which keeps its leaf net to one or two buffers; the
# 16-entry trace delay buffers, queue entries, record tables, skid entries and histogram bins all form
# such sets. Smaller sets keep their hold multiplexers.
LOCAL_GATE_CELL = ICGx5_ASAP7_75t_L
LOCAL_GATE_MIN_BITS = 8
LOCAL_GATE_MAX_BITS = 16
LOCAL_GATE_EXCEPT = u_regs.*
HIST_BINS ?=
SYNTH_EFFORT = high

# floorplan
# Core and clock pin were fixed at the release 3.0 freeze, so that a later synthesis moves no pin. The core
# is 201.96 x 134.73 um, 54.0% starting utilization of the 3.0 netlist at 1.5:1, with its height on the row
# grid rather than the macro pitch; the clock pin stands 2 um east of the FIFO column's band.
CORE_SIZE = 201.96 134.73
CORE_MARGIN = 2.16
CLOCK_PIN_X = 34.8
MACRO_BAND = 5
PINLESS_GAP = 14
TRACE_CHANNEL = 20
FIFO_COLUMN_WIDTH = 9
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5
REGION_FILL = 0.55
# The counters' wide multiplexers and their select trees overflowed the global route at this fill in the
# release 2.0 layout, so their region is drawn for a lower one.
COUNTERS_FILL = 0.45
# The output register strip is drawn for the counters' fill, because at the common fill it was 4.6 um wide and
# the gcell column west of it overflowed.
PORTS_FILL = 0.45
# The up stream's pins lie beside the counters region. With that region reaching the strip, the stream's logic
# was placed north of it, among the down outputs, and its nets into the strip overflowed the global route west
# of the strip (51 tracks at x 196 to 198 um, y 67 to 90 um). The counters region stops this far short of the
# strip, so that the up stream sits beside its pins.
STREAM_CHANNEL = 10

# power grid
RAIL_LAYERS = M1 M2
MACRO_STRAP_LAYERS = M5 M6
MESH_LAYERS = M8 M9
MESH_FEED_LAYER = M7
SUPPLY_PIN_LAYER = M9
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# scan
SCAN_CHAINS = 56
# synchronizer first stages and the whole clock divider stay off the chains, because a shifted stop bit would halt clk_ctl
# under its own chain; the reset synchronizers have no scan twin
SCAN_EXCLUDE = *.stage1* u_clk_div.*
SCAN_MAX_LENGTH = 400
SCAN_CHAIN_PLAN = constraints/scan_chains.tcl
SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3

# placement
PLACE_DENSITY = 0.62

# the scan enable and core reset trees, one buffer for each region's loads
REGION_TREE_CELL = BUFx4_ASAP7_75t_R
REGION_TREE_MIN_LOADS = 16
CORE_RESET_SYNC = u_core_reset.rst*
PLACE_SEED = 1

# spare cells for metal-only ECOs, in clusters of the cells below
# AO22 stands in for a multiplexer, with a spare inverter on its select, because the kit has none. The
# flops are the scan twin in the flop flavour, so that a register added by an ECO can join a chain later.
SPARE_PERCENT = 1
SPARE_CELLS = INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 \
  OAI21x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:2 SDFHx1_ASAP7_75t_L:2
SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
