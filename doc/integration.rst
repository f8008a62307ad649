===============================
Falsterbo-LEA Integration Notes
===============================

``falsterbo_lea`` is delivered as a hardened block for the analyzer ASIC. The
chip holds two instances, one for each probed port. Each instance takes the
four lanes of its port from the PHY deserializers on its west edge, sends its
decoded streams and error events from its east edge to the capture memory
controller, and is reached by the chip's AXI4-Lite interconnect at its south
edge. The ports and registers are given in Falsterbo-LEA Interface, and the
clocks, port budgets and floorplan in Falsterbo-LEA Specification.


Views
=====

The Makefile builds every view from a clean checkout. The README names the
targets and gives the state of each view.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Routed layout of the block. The two SRAM cells are left empty.
   * - LEF
     - Abstract with the outline, the pins on their edges, routing
       obstructions on M1 to M7 and the supply pins on M9
   * - Liberty
     - Timing view at each sign-off corner, with the port arcs referred to
       the clock ports
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - Constraints for the ``func`` and ``scan_shift`` modes

Figures that rest on the SRAM views are estimates, because those views are
typical only (see Macros).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - How to drive it
   * - ``clk_core``
     - 1.125 GHz from the chip PLL, into the north edge at the west corner.
       One PLL output can feed both instances.
   * - ``rclk0`` to ``rclk3``
     - Recovered clock of each lane from the PHY, together with that lane's
       data, in the PHY's lane order from north to south

``clk_ctl`` is divided from ``clk_core`` inside the block and has no pin.
The AXI master must follow it through ``ctl_phase`` as Falsterbo-LEA
Interface describes, or be driven by a chip clock that is equal to
``clk_ctl`` in phase at the block's pins.

The block's ``clk_core`` insertion delay is at most 350 ps, and the measured
figure is in the README. Port budgets count from the mean clock arrival at the
block's port registers, so the chip clock tree must balance the registers that
exchange data with the block (the capture memory controller and the AXI
interconnect) against that insertion delay.

In ``scan_shift`` mode every clock port, the recovered clocks included, must
be driven by the tester at 200 MHz. ``clk_ctl`` then runs at 100 MHz.


Resets
======

``rst_core_n``, ``rst_ctl_n`` and ``rst_lane0_n`` to ``rst_lane3_n`` are
active low and asynchronous at the pins. Each is released synchronously
inside the block. Any of them can be asserted alone and at any time, and no
order between them is needed. ``rst_core_n`` also resets the ``clk_ctl``
domain. A reset must stay asserted for at least one cycle of its own clock
with that clock running: 888.9 ps for ``rst_core_n``, 1,777.8 ps for
``rst_ctl_n`` and 1,000.3 ps for ``rst_laneN_n``. The synchronizer sets
asynchronously and holds the domain's synchronous reset for two clock edges
after the release, so a longer assertion is never needed (see the
specification, section Resets). At power-up all six resets should be asserted
together until every clock runs.

The AXI ready and valid outputs fall as soon as ``rst_ctl_n`` or
``rst_core_n`` is asserted, without waiting for a clock edge, and
``down_tvalid`` and ``up_tvalid`` fall in the same way with ``rst_core_n``.
The interconnect and the capture memory controller must accept a transfer
that a reset ends in mid-handshake.


Port timing
===========

The block is closed with the port delays of Falsterbo-LEA Specification,
section Port budgets. Each delay counts from the mean clock arrival at the
block's port registers. The chip must meet them from its side, driving every
input with a cell no weaker than ``BUFx4_ASAP7_75t_R`` and loading every
output with no more than 5 fF. The east outputs have a large output delay
because the capture memory controller is across the die, so the block's
stream registers sit against its east edge.

The lane inputs are asynchronous to ``clk_core``. Every crossing inside the
block passes a synchronizer, and the chip needs no constraint between the
recovered clocks and ``clk_core``.


Power
=====

The supply pins are the VDD and VSS straps of the block's M9 mesh. The chip
grid must connect to every one of them.

Static IR drop within the block is at most 3% of the supply on each rail,
measured from its M9 pins. The drops of the chip grid and the block add, so
the chip budget must set aside 3% per rail for the block and hold the drop of
its own grid at the block's M9 pins to the chip total less that share. The
block's power figure for the chip grid is given in the README. It includes
1.0 mW for each FIFO macro and 1.5 mW for each trace macro, and the
standard-cell power from the testbench workload run.


Two instances
=============

The two instances share nothing but the ``clk_core`` source and the scan
controller. Each has its own recovered clocks, resets, streams and AXI slave.
Each slave decodes a 64 KB window (16-bit byte address), which the chip
interconnect places at its own base address. Both instances return the same
``ID``, so software tells them apart by base address. Each instance is placed
with its west edge facing the PHY of its port.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - 1 in shift. Also holds the regional clock gates open.
   * - ``scan_in``
     - 56
     - Chain inputs
   * - ``scan_out``
     - 56
     - Chain outputs

Chains are formed per clock domain, with at most 400 registers in a chain.
Chains 0 to 7 belong to the recovered clocks (two each, ``rclk0`` first),
chain 8 to ``clk_ctl`` and chains 9 to 55 to ``clk_core``.
The scan flops have only a QN output, so each chain inverts at every stage
and the pattern generator must allow for it. The flow writes the list of
chains with their clock, length and order. The reset synchronizers, the first
stages of the clock-domain synchronizers and the divider register are not on
a chain. The scan ports are timed with half of their chain's clock period
outside the block.


Macros
======

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Power for IR (mW each)
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 1.0
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 1.5

Both macros have typical views only. Their instances carry a 10% derate in
timing, and every timing, power and IR figure that rests on them is an
estimate. Neither has a GDS. The block's GDS leaves the two cells empty, and
DRC and LVS treat them as black boxes. The chip's GDS merge and checks must
treat them the same way.


Status
======

For what is signed off, what is still open and the measured figures, see the
README.
