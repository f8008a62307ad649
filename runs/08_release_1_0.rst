Release 1.0
===========

Release 1.0 is commit 71bcc79. Run ``release-2`` is its ``make signoff`` in a fresh
clone with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder, at the pinned 8
threads (sign-off command ``-j 8``). It built every stage to GDS, every view, the pictures, the unit
table and the timing model comparison, ran the sign-off command with ``--record`` and then
``make checks``. It took 54 minutes 47 seconds of wall time and at most 11.7 GB of memory, gave
SIGNOFF PASS, every own check passed, and make returned 0.

Its final DEF is the DEF of ``release-1`` byte for byte, and so are its pictures, its unit table and its
clock reports. The sign-off figures equal those of ``release-1`` to the last digit, so
``runs/signoff.csv``, which the run rewrote, did not change. The records of this run were added in the
commits after 71bcc79, which change only ``runs/``, the README and the run names in the integration
notes.

Sign-off command
----------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    4 of 4 items passed, 225 s
    PASS  crossings    5 of 5 items passed, 329 s
    PASS  lvs          7 of 7 items passed, 389 s
    PASS  grid         7 of 7 items passed, 413 s
    PASS  equiv        6 of 6 items passed, 670 s
    PASS  coverage     3 of 3 items passed, 822 s
    PASS  macros       11 of 11 items passed, 1002 s
    PASS  electrical   13 of 13 items passed, 1237 s
    PASS  parasitics   3 of 3 items passed, 1241 s
    PASS  corners      11 of 11 items passed, 1243 s
    PASS  slack        42 of 42 items passed, 1244 s
    PASS  bench        19 of 19 items passed, 1259 s
    PASS  rtl          7 of 7 items passed, 1309 s
    PASS  power        7 of 7 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  gatesim      24 of 24 items passed, 1650 s
    PASS  routing      6 of 6 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1937 s
    PASS  exceptions   3 of 3 items passed, 2256 s
    PASS  clocks       40 of 40 items passed, 2256 s
    PASS  constrained  19 of 19 items passed, 2257 s
    PASS  sdc          26 of 26 items passed, 2257 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_link_gbps=159.96 bench_dropped_words=0 synth_cells=71359 die_area_um2=31072 core_area_um2=29538 cell_area_um2=12996 wire_length_um=5.4959e+05 power_mw=89.832 period_ns=0.88889 setup_slack_ns=0.046336 hold_slack_ns=0.00792 timed_endpoints=73454 exceptions=8 excepted_endpoints=672 max_delays_ns=0.88889
    SIGNOFF PASS falsterbo_lea: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check's line is left out above: it was not applicable, because the clone had no lock folder
beside it, and the limits in ``signoff/`` are the locked ones (copied at 57a3144).

Own checks
----------

::

    xprop: PASS no control output unknown in 1558 sampled cycles
    scan shift: PASS 56 of 56 chains shift their pattern, 0 links differ from the list (17869 registers, the longest chain 339)
    clock report: PASS insertion delay at most 84% of its limit, skew at most 18 ps
    gated share: PASS 98.3% of 15955 clk_core flops behind the regional gates (at least 85%)
    gate enables: PASS 7 gates, at most 3 levels from u_lane_map registers (at most 3), 0 faults
    vt mix: PASS SLVT 0.0% of 80259 standard cells (at most 35%)
    check views: PASS
    PASS tb_counters
    error_locator_tb: PASS
    PASS                  (lane_tb)
    PASS                  (steering_tb)

Views
-----

``make views`` put these files into ``build/views``, and ``make checks`` held the LEF, GDS and SDC
views to the outline goal, the pin sides, the supply layer, empty SRAM cells and stand-alone
constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``falsterbo_lea.gds``
     - routed layout, SRAM cells empty
   * - ``falsterbo_lea.lef``
     - abstract, 214.704 x 144.72 um, supply pins on M9
   * - ``falsterbo_lea_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, each written in a session of its own
   * - ``falsterbo_lea.v``
     - final netlist with the scan chains
   * - ``falsterbo_lea_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics (one extraction, ASAP7 has one set of rules)
   * - ``falsterbo_lea_func.sdc``, ``falsterbo_lea_scan_shift.sdc``
     - stand-alone constraints of each mode, with no ``source`` line and no call of the sign-off
       installation's port-delay procedure
   * - ``falsterbo_lea_clocks_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - clock report of each corner, committed as ``release-2_clocks_SS.txt`` and the two beside it
   * - ``model_compare_SS.txt``, ``model_compare_FF.txt``
     - the timing model against flat timing, below

Timing model against flat timing
--------------------------------

``make model-compare`` reads each arc of the SS and FF models at the smallest transitions and first
load index, and times the same layout flat with its SPEF, the model's constraints and the port at zero
delay from its clock port. Setup and hold are compared with the derated flat timing, and clock to output
with the flat timing without derates at no outside load, because that is how the models hold them. The
worse of rise and fall is given.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 16 16 16

   * - Port
     - Arc
     - Corner
     - Model (ps)
     - Flat (ps)
     - Difference (ps)
   * - ``lane0_data[0]``
     - setup against ``rclk0``
     - SS
     - -29.25
     - -29.25
     - 0.00
   * - ``lane0_data[0]``
     - hold against ``rclk0``
     - SS
     - 74.81
     - 74.81
     - 0.00
   * - ``down_tvalid``
     - clock to output, max from ``clk_core``
     - SS
     - 502.84
     - 502.04
     - +0.80
   * - ``down_tvalid``
     - clock to output, min from ``clk_core``
     - SS
     - 424.55
     - 424.55
     - 0.00
   * - ``down_tdata[0]``
     - clock to output, max from ``clk_core``
     - SS
     - 427.41
     - 426.65
     - +0.76
   * - ``down_tdata[0]``
     - clock to output, min from ``clk_core``
     - SS
     - 398.41
     - 398.49
     - -0.08
   * - ``s_axi_awvalid``
     - setup against ``clk_core``
     - SS
     - 82.28
     - 82.28
     - 0.00
   * - ``s_axi_awvalid``
     - hold against ``clk_core``
     - SS
     - 202.92
     - 202.92
     - 0.00
   * - ``s_axi_wdata[0]``
     - setup against ``clk_core``
     - SS
     - -115.78
     - -115.78
     - 0.00
   * - ``s_axi_wdata[0]``
     - hold against ``clk_core``
     - SS
     - 201.61
     - 201.61
     - 0.00
   * - ``s_axi_rvalid``
     - clock to output, max from ``clk_core``
     - SS
     - 527.43
     - 526.55
     - +0.88
   * - ``s_axi_rvalid``
     - clock to output, min from ``clk_core``
     - SS
     - 410.02
     - 410.02
     - 0.00
   * - ``lane0_data[0]``
     - setup against ``rclk0``
     - FF
     - -20.09
     - -20.09
     - 0.00
   * - ``lane0_data[0]``
     - hold against ``rclk0``
     - FF
     - 47.32
     - 47.32
     - 0.00
   * - ``down_tvalid``
     - clock to output, max from ``clk_core``
     - FF
     - 274.75
     - 274.42
     - +0.33
   * - ``down_tvalid``
     - clock to output, min from ``clk_core``
     - FF
     - 240.75
     - 240.75
     - 0.00
   * - ``down_tdata[0]``
     - clock to output, max from ``clk_core``
     - FF
     - 239.04
     - 238.62
     - +0.42
   * - ``down_tdata[0]``
     - clock to output, min from ``clk_core``
     - FF
     - 228.50
     - 228.50
     - 0.00
   * - ``s_axi_awvalid``
     - setup against ``clk_core``
     - FF
     - 17.05
     - 17.00
     - +0.05
   * - ``s_axi_awvalid``
     - hold against ``clk_core``
     - FF
     - 124.04
     - 124.04
     - 0.00
   * - ``s_axi_wdata[0]``
     - setup against ``clk_core``
     - FF
     - -76.92
     - -76.92
     - 0.00
   * - ``s_axi_wdata[0]``
     - hold against ``clk_core``
     - FF
     - 123.93
     - 123.93
     - 0.00
   * - ``s_axi_rvalid``
     - clock to output, max from ``clk_core``
     - FF
     - 282.35
     - 281.96
     - +0.39
   * - ``s_axi_rvalid``
     - clock to output, min from ``clk_core``
     - FF
     - 223.41
     - 223.41
     - 0.00

Every difference is under 1 ps. With the block's 5% derates left on the flat clock-to-output figures,
the model reads 23 to 29 ps low at SS on the maximum and 17 to 19 ps high on the minimum: its
clock-to-output arcs carry no derate, so the chip's timer must apply its own (see the integration
notes, section Timing model). The clock uncertainties are not in the model.

Continuous integration
----------------------

Run ``ci-3`` is ``.ci/run`` at fbc9a23, the commit that adds this record, in a fresh clone with an
empty ``HOME``. ``make test`` passed in 11 minutes 13 seconds: the function checks (27 of 30 and 19 of
20 mutants caught), the flow through global placement, ``equivalence: PASS``, the early sign-off and
``check_floorplan: PASS``.
