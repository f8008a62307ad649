# the second mode's constraints, timed beside the first
SHIFT_SDC_FILE = constraints/scan_shift.sdc

# clock structure
CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_L
CLOCK_ROOT_DEPTH = 3
CLOCK_TRUNK_CELL = BUFx12_ASAP7_75t_L
CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
# the regional gates by instance name; the other clock gates are local ones from synthesis
CLOCK_REGIONAL_GATES = u_gate_*
CLOCK_TRUNK_GATES = u_gate_down.u_icg u_gate_up.u_icg u_gate_cnt.u_icg
CLOCK_TRUNK_STEP = 150
CLOCK_TRUNK_NDR_LAYERS = M5:M7
CLOCK_TRUNK_LAYERS = M6-M7

# planned path from the core reset port to the stream valid masks' own reset synchronizer
STREAM_RESET_PORT = rst_core_n
STREAM_RESET_SYNC = u_stream_reset.*
# The legs are as long as the step or shorter. A leg of length L at 0.19 fF and 20 ohm per um on M4 adds
# about 0.31 ps/fF x 0.19 L to the BUFx16f's 25 ps, and 0.0015 L^2 + 0.03 L ps of wire: over the 258 um to
# the east edge, three legs of 86 um come to some 125 ps, two of 129 um to as much with slower edges, where
# six BUFx12 legs of 43 um took 223 ps, 33 ps each at 5 to 9 fF (route-17).
STREAM_RESET_CELL = BUFx16f_ASAP7_75t_L
STREAM_RESET_STEP = 90
STREAM_RESET_SIZES = INV*:4 NOR2*:2 NAND2*:2 AND2*:4 OR2*:4

# Tree estimates take M5, on which most of the tree is routed, rather than the platform's mean clock wire.
CLOCK_WIRE_LAYER = M5

# clock trees below the gates and on the other clocks
CLOCK_TREE_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# A local gate drives up to this many registers itself, as many as synthesis puts behind one, within a
# half perimeter of this many um, the gate included. Sets of 16 spread over 40 um and more got clock pins
# over 60 ps of slew at TT (route-8), and one whose gate stood apart from its registers 63.3 ps (route-10).
CLOCK_LOCAL_DIRECT = 32
CLOCK_LOCAL_SPAN = 25
# slew aim at the slow corner, in ps, which keeps the clock pins under 60 ps at the typical one
CLOCK_MAX_SLEW = 60
CLOCK_PAD_CELL = BUFx4_ASAP7_75t_L
CLOCK_PAD_DELAY = 28

# A branch left more than the tolerance from the target by whole pads takes one of these sizes for its
# last pad. With whole pads alone, the ungated branch ended 12.8 ps late, and its local gates' clock pins
# 13.5 ps over their budget (route-13).
CLOCK_PAD_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R

# branch means kept within this many ps of the latest unpadded branch
CLOCK_PAD_TOLERANCE = 8

# The latest arrival at a local gate's clock pin, in ps, under the constraints' 5% late derate: the
# specification's 290 ps to the local gates less 2 ps. Two gates of u_gate_cnt with a quick level were
# reached at 302.3 and 299.6 ps (route-14), and the ECO moves such a gate up its tree, after the pads.
CLOCK_GATE_LATEST = 302
# A late gate moves only if it is this many ps above the mean of its clock's local gates, half the delay
# of a tree level. When the whole tree came some 12 ps later, moving the 313 gates past 302 ps took
# 7,011 hold buffers and left setup at -161 ps (route-21).
CLOCK_GATE_SPREAD = 15

# repair after the tree, in ps
SETUP_MARGIN = 10
HOLD_MARGIN = 5

# scan chains stitched again after the tree
# A scan link covers a capturing clock up to this many ps later than the launching one at FF, counted below
# the pin where their clock paths part, before the hold repair pads it: the scan flop's clock-to-output
# delay less the hold uncertainty and the repair margin.
SCAN_LINK_SKEW = 10

# routing
# The global route leaves a few tracks over the capacity adjusted by 25%, one on each of a few gcell edges,
# and the router reports free tracks on every such edge. The release 2.0 layouts reached 7 to 14 on the
# counters' multiplexer selects (runs route-8 to route-10, release-6); with the counters' region drawn at a
# lower fill, the first release 3.0 layout reached 5 (route-12).
ROUTE_LAYER_ADJUSTMENT = 0.25
ROUTE_OVERFLOW_LIMIT = 9
FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ROUTE_SEED = 1

# ECO on the routed database, in ps
# With hold padded only below the margin, sign-off read the worst hold end of route-13 at +0.9 ps where
# the flow read +5.1, and on the release 2.0 layout its own extraction put single ends up to 9.7 ps below
# the flow's. The ECO therefore pads to 10 ps on its extraction.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 10

# hand-off views
VIEW_CORNERS = SS TT FF
