Hold buffers, rebuffer cells and global route overflow in the release 2.0 layout
================================================================================

The release 2.0 layout carries 5,493 hold buffers (cells named ``hold*``) and 3,113 rebuffer cells, and its
global route overflow limit was raised from 9 to 15 tracks. This record takes them apart as the starting
point for the hold and congestion work of the next full-layer job. Nothing in the design or its database
was changed.

Every figure below is from run ``release-6``, a ``make signoff`` of 28e7db9 in a clean clone, which builds
the same function as release 2.0's run ``release-5``. Its final DEF (sha256 ``be9f8305...``) is the one that
the run's sign-off command read, as its list of signed hashes shows, and it is byte for byte the DEF of the
run's ECO stage. It was not compared with the final DEF of ``release-5``. Its placed cells (68,746) and its
power split are those of the release 2.0 record of ``release-5``. The layout stages' logs, reports and databases
of ``release-6`` were copied out of its build folder and read there.

Hold buffers by stage
---------------------

The stage databases tell the stages apart. The database after the tree repair (``4_3_repair``) and the one
after global route (``5_1_global_route``) were read by the layout tool that wrote them, since openroad can't
read its databases, and their instance names were compared with the final DEF. No hold buffer was removed
by a later stage. In the final DEF they are 4,228 ``BUFx2_ASAP7_75t_R`` and 1,265 ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold repair at the start (FF)
     - Hold buffers
     - Of them on scan input paths
     - Power (mW)
   * - Repair after the tree (``4_3_repair``)
     - \-54.0 ps at ``g_lane[3].u_fifo.overflow_count[0]/SI``, 1,485 endpoints to repair
     - 3,415
     - 2,109
     - 0.411
   * - Global route (``5_1_global_route``)
     - +1.0 ps, one endpoint under the margin
     - 1,149
     - 679
     - 0.125
   * - ECO (``5_3_eco``)
     - \-4.2 ps at ``g_dir[1].u_stream.skid[285]/SI``, 17 endpoints to repair
     - 929
     - 686
     - 0.092
   * - Total
     - \-
     - 5,493
     - 3,474
     - 0.628

The release 2.0 record gives 3,550 and 1,691 for the trial layout ``route-8``. In ``release-6`` the split is
3,415 after the tree and 2,078 at global route and in the ECO stage. At global route only one endpoint was
under the margin, and 1,148 of that stage's 1,149 buffers pad 1,405 endpoints whose hold the repair judged
too narrow for coupling and variation. In the ECO stage 17 endpoints failed on the extracted parasitics,
and 929 buffers took every endpoint to the 5 ps margin.

Hold buffers by path and mode
-----------------------------

Each hold buffer was followed forward through combinational cells to the register, macro and port pins
that it feeds. The 5,493 buffers feed 4,237 endpoints: 2,951 scan inputs (``SI`` of the scan flops), 802
data inputs (``D``), 481 SRAM macro input pins and 3 clock gate enables. A buffer whose endpoints are all
scan inputs is needed only for scan shift, because a scan input carries no function. The others serve the
functional mode.

.. list-table::
   :header-rows: 1

   * - Path
     - Hold buffers
     - Power (mW)
     - uW a buffer
   * - Scan inputs only (scan shift)
     - 3,474
     - 0.161
     - 0.05
   * - Functional pins only: data inputs 845, SRAM inputs 1,097
     - 1,942
     - 0.462
     - 0.24
   * - Both
     - 77
     - 0.004
     - 0.05

Timing does not split them further. The ASAP7 scan flops carry a hold check on ``SI`` and on ``D`` that
has no condition on ``SE``, so both pins are checked in both modes, and the clock network is the same. Timed
with the fast libraries alone on the final extraction, every one of the 4,237 endpoints had a hold path in
each mode, and the shift mode's slack differed from the functional one by -0.3 to +2.5 ps (mean 0.04 ps at
scan inputs, 0.00 ps at data inputs). The worst hold slack was +7.60 ps in each mode, and +9.95 ps among the
endpoints behind hold buffers.

Scan input paths are short: a chain link runs a median 1.5 um from the launching flop to the next one (90%
within 7.5 um). 455 of the 2,951 scan inputs take their link from a register of another unit, and 51 come
from a ``scan_in`` port.

The delay that the buffers add was also taken off each endpoint's worst path at FF, which estimates the
slack without them. A hold buffer averages 15.9 ps on these paths. The estimate ignores the change of load
and wire that removing a buffer brings, and it was made at FF only.

.. list-table::
   :header-rows: 1

   * - Hold buffers whose endpoint would be
     - Functional
     - Scan inputs only
     - Both
     - Repair after the tree
     - Global route
     - ECO
   * - below zero
     - 1,192
     - 829
     - 67
     - 1,594
     - 258
     - 236
   * - 0 to 5 ps, under the repair margin
     - 256
     - 653
     - 10
     - 824
     - 28
     - 67
   * - 5 ps or more
     - 494
     - 1,992
     - 0
     - 997
     - 863
     - 626

On the final extraction, 2,486 buffers (0.146 mW) guard endpoints that would keep 5 ps or more without them,
1,489 of them from the global route and ECO stages. The estimate puts 2,088 buffers on paths
that would fail without them.

Per unit, with the buffer counted in the unit that owns it in the unit map of ``release-6``:

======================================  ==========  ===========  ====  =====  ==========
Unit                                    Functional  Scan inputs  Both  Total  Power (mW)
======================================  ==========  ===========  ====  =====  ==========
lane 0 front end and FIFO write side    154         11           0     165    0.054
lane 1 front end and FIFO write side    152         20           0     172    0.058
lane 2 front end and FIFO write side    144         16           0     160    0.056
lane 3 front end and FIFO write side    152         19           0     171    0.057
FIFO read side 0                        0           182          0     182    0.007
FIFO read side 1                        3           150          0     153    0.004
FIFO read side 2                        0           185          0     185    0.005
FIFO read side 3                        1           150          0     151    0.004
lane map, divider and gates             0           17           0     17     0.001
reassembly and locator, down            76          222          1     299    0.033
reassembly and locator, up              226         354          0     580    0.079
stream output, down                     0           131          0     131    0.002
stream output, up                       2           192          0     194    0.001
error counters                          21          179          0     200    0.002
trace and trigger                       765         1,644        20    2,429  0.217
AXI registers                           83          2            0     85     0.000
logic read by several units             163         0            56    219    0.049
total                                   1,942       3,474        77    5,493  0.628
======================================  ==========  ===========  ====  =====  ==========

By capture clock, 4,773 buffers are on clk_core paths, 85 on clk_ctl and 635 on the four lane clocks (141 to
145 functional on each, the FIFO write pins of its SRAM). The trace unit holds 44% of all hold buffers, 430
of them on the trace SRAMs' input pins and 1,644 on its chains.

Power
-----

The power is that of the sign-off command's power run of ``release-6`` (its per-instance table, at the
typical corner on the sign-off workload). The split by ``scripts/power_split.py`` on that table and the unit
map gives the same table as release 2.0: 63.26 mW, or 73.26 mW with the specification's macro power, and
31.23 mW of standard cells and clock tree. The hold buffers draw 0.628 mW of it, 2.0% of the standard
cells and clock tree and 0.9% of the whole, with 0.443 mW internal, 0.184 mW switching and under 0.001 mW
leakage. They are part of the 8.53 mW of combinational cells. The scan input buffers toggle in the
functional mode too, since each one follows the output of the flop before it, and draw 0.161 mW.

Rebuffer cells
--------------

All 3,113 rebuffer cells are in the final DEF as they were after the tree repair. The timing-driven global
placement (``3_3_global_place``) placed 3,011, of which 52 were removed by the repair after the tree, and
that repair added 154. They buffer 1,430 nets, 935 of them with one cell. They draw 0.909 mW.

.. list-table::
   :header-rows: 1

   * - Net
     - Rebuffer cells
     - Pins driven
   * - ``scan_en`` tree behind ``scan_en_buffer``
     - 812
     - 18,845
   * - core reset from ``u_core_reset``
     - 89
     - 943
   * - 1,428 functional nets
     - 2,212
     - \-

The largest functional trees are the gearbox counts of the two reassembly units (8 to 14 cells, 250 to 360
pins) and the counters' select nets. By unit: 763 in logic read by several units (the scan enable tree), 618
in trace and trigger, 505 in the error counters (112 of them from the repair after the tree), 320 in the
four lane front ends, 195 in the four FIFO read sides, 323 in the two locators and the rest in the other
units.

Global route overflow
---------------------

The overflow that the flow judges is that of the first global route of the ``5_1_global_route`` stage.
That stage writes its congestion report again after its own repair, so the report in the build folder holds
the later route. The first route was repeated on a copy of ``4_3_repair.odb`` with 4 threads, and its
report has the sha256 that the stage's log gives for the judged one (``ab3d8fc1...``), so the two are the
same. Guides written by that repeat give each edge's routes by layer.

The router finds 15 gcell edges one track over the adjusted capacity, 11 on M4 and 4 on M6, all horizontal
and all with free tracks. The flow's figure compares the sum over the horizontal layers and counts 7 edges
and 7 tracks, which is the figure of ``release-6`` against the limit of 15. Two entries of the report::

    violation type: Horizontal congestion
        comment: capacity:15 usage:16 congestion:1
        bbox = (184.6800, 52.4400) - (185.2500, 53.0100) on Layer -
    violation type: Horizontal congestion
        comment: capacity:9 usage:10 congestion:1
        bbox = (152.1900, 55.2900) - (152.7600, 55.8600) on Layer -

.. list-table::
   :header-rows: 1

   * - Gcell (um)
     - Capacity, use
     - Routes on M2, M4, M6
     - Nets from rebuffer cells
     - Nets on a hold buffer
   * - 184.11, 50.16
     - 24, 20
     - 6, 7, 7
     - 11
     - 0
   * - 184.68, 50.16
     - 22, 22
     - 8, 7, 7
     - 13
     - 0
   * - 184.68, 52.44
     - 15, 16
     - 3, 7, 6
     - 7
     - 1
   * - 130.53, 53.01
     - 15, 16
     - 3, 7, 6
     - 1
     - 1
   * - 132.81, 53.58
     - 21, 19
     - 6, 7, 6
     - 7
     - 0
   * - 134.52, 53.58
     - 19, 20
     - 6, 8, 6
     - 6
     - 0
   * - 159.03, 54.15
     - 22, 21
     - 7, 8, 6
     - 18
     - 0
   * - 163.02, 54.15
     - 18, 19
     - 6, 7, 6
     - 16
     - 0
   * - 184.68, 54.72
     - 17, 18
     - 5, 7, 6
     - 9
     - 1
   * - 152.19, 55.29
     - 9, 10
     - 3, 7, 0
     - 8
     - 0
   * - 152.19, 55.86
     - 18, 19
     - 9, 7, 3
     - 16
     - 0
   * - 163.02, 55.86
     - 17, 17
     - 8, 6, 3
     - 15
     - 0
   * - 184.68, 55.86
     - 18, 18
     - 8, 7, 3
     - 8
     - 1
   * - 169.29, 57.00
     - 19, 19
     - 5, 7, 7
     - 15
     - 0
   * - 169.86, 57.00
     - 19, 19
     - 5, 7, 7
     - 17
     - 0

The gcells are 0.57 um square, and each edge is the one to the gcell east of the one given. The edges lie
between x = 130.5 and 185.8 um and y = 50.2 and 57.6 um, inside the counters region (105.6 to 208.3 um by
49.2 to 63.1 um) in its southern half, above the trace SRAMs. The 2,064 cells placed between x = 130 and
186 um and y = 50 and 58 um are 2,025 cells of the error counters, 36 spare cells and 3 others: 1,458
combinational cells, 329 registers, 250 rebuffer cells and 27 hold buffers.

189 nets cross the 15 edges. None is a clock net. 140 are functional only, 44 are register outputs that feed
logic and the next scan input (``u_counters.histogram``, ``update_value`` and ``access_mask`` bits), 4 are
branches of the scan enable tree and one is a chain link alone. 182 of them connect only cells of the error
counters, 4 reach the up stream output as well, and the 3 scan enable branches reach trace and trigger. 104
are driven by rebuffer cells, and they come from 84 select nets of the counters' wide multiplexers
(``OA332`` and ``OA222`` trees, 24 to 37 pins each) and the scan enable tree. 4 nets have a hold buffer on
them.

After the repair of the global route stage, its second report holds 6 edges at the same places (x = 130.5
to 185.8 um, y = 52.4 to 57.0 um) and 74 nets, all but 5 in the counters alone, 2 of them clock nets and 2
with a hold buffer.

The overflow is therefore the counters' own select and read wiring, mostly on M4, and not the hold repair.
The route settings explain the raised limit by the hold buffers of the 2.0 layouts, which ``release-6`` does
not bear out: the overflowed edges carry 4 nets on hold buffers among 189, and the band has 27 of the 5,493
hold buffers.

For the next layer job
----------------------

- Two thirds of the hold buffers (3,474, 0.161 mW) sit on scan links with a median length of 1.5 um. They
  serve the shift mode, whose hold check is as real as the functional one. The chain order and the skew
  between the clock leaves that a link joins decide them, and neither was analysed here.
- 1,097 functional buffers feed SRAM input pins, where the macros' checks carry the 10% derate of their
  typical-only view.
- The global route and ECO stages add 2,078 buffers, of which about 1,500 guard endpoints that keep 5 ps or
  more on the final extraction.
- The congestion is in the counters region, on the counters' multiplexer selects. Spreading those cells or
  a lower placement density in that region addresses it. The hold repair does not.

What was run and what was not
-----------------------------

Run, on copies outside the build folder of ``release-6``, with 4 threads: a listing of the instances and
nets of ``4_3_repair.odb`` and ``5_1_global_route.odb`` in the layout tool; the repeat of the first global
route on ``4_3_repair.odb``; openroad on the final DEF and its extraction with the fast libraries alone, once
with ``constraints/func.sdc`` and once with ``constraints/scan_shift.sdc`` (hold buffers, their endpoints,
the worst hold path of each endpoint); ``scripts/power_split.py`` on the sign-off power table. The analysis
scripts are not in the repository.

In the first shift-mode session, with the fast libraries read in the flow's order, the timer dropped the
``CLK`` to ``GCLK`` arc of every clock gate while ``scan_en`` was held at 1, so only 261 of the 4,237
endpoints had a hold path. Read in the sign-off command's order, the arcs stay, and the sign-off command's
shift-mode hold report of ``release-6`` lists gated registers. The shift-mode figures above are therefore
from a session that holds ``SE`` at 1 on the 17,961 scan flops only. The cause of the difference was not
looked into further.

Not run: any change to the layout, such as taking hold buffers out, so the slack without them is an estimate
at FF only; hold at SS and TT on these endpoints; power in the shift mode, which the sign-off workload does
not exercise; a comparison of the final DEF with that of ``release-5``. The sign-off command of
``release-6`` had passed its slack and power checks, and its verdict was not yet written, when this record
was made.
