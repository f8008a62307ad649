Closure from a clean checkout
=============================

Run ``release-1`` is one ``make signoff`` at commit 600aa3a, in a fresh clone with ``build/`` linked to an
empty folder and ``HOME`` set to an empty folder, at the pinned 8 threads (``THREADS`` = 8, sign-off
command ``-j 8``). It built every stage from synthesis to GDS, the views and the pictures, ran the
sign-off command with ``--record`` and then ``make checks``. It took 49 minutes 17 seconds of wall
time and at most 11.4 GB of memory, and make returned 0.

Before it, run ``route-4`` rebuilt the layout of ``route-3`` at 8 threads from the same flow scripts.
Its final DEF and the DEF of ``release-1`` are the same file byte for byte, and its figures equal
those of ``route-3`` (setup +49.4 ps, hold +8.3 ps, 80,259 cells, 9 tracks of overflow at global
route), so the layout that ``signoff-3`` passed is the one that ``make signoff`` builds.

Sign-off command
----------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  placement    4 of 4 items passed, 194 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  crossings    5 of 5 items passed, 353 s
    PASS  bench        19 of 19 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 554 s
    PASS  electrical   13 of 13 items passed, 1173 s
    PASS  parasitics   3 of 3 items passed, 1177 s
    PASS  corners      11 of 11 items passed, 1179 s
    PASS  slack        42 of 42 items passed, 1180 s
    PASS  power        7 of 7 items passed, 1248 s
    PASS  macros       11 of 11 items passed, 1398 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  routing      6 of 6 items passed, 1641 s
    PASS  gatesim      24 of 24 items passed, 1649 s
    PASS  rtl          7 of 7 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 1933 s
    PASS  exceptions   3 of 3 items passed, 2057 s
    PASS  clocks       40 of 40 items passed, 2058 s
    PASS  constrained  19 of 19 items passed, 2058 s
    PASS  sdc          26 of 26 items passed, 2059 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_link_gbps=159.96 bench_dropped_words=0 synth_cells=71359 die_area_um2=31072
      core_area_um2=29538 cell_area_um2=12996 wire_length_um=5.4959e+05 power_mw=89.832
      period_ns=0.88889 setup_slack_ns=0.046336 hold_slack_ns=0.00792 timed_endpoints=73454
      exceptions=8 excepted_endpoints=672 max_delays_ns=0.88889
    SIGNOFF PASS falsterbo_lea: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals check holds ``die_area_um2`` = 31,072 um2 to the locked 31,071 to 31,073 um2. The lock check,
left out above, was not applicable, because the clone had no lock folder beside it; the limits in
``signoff/`` are the locked ones, copied at commit 57a3144. The figures it recorded are those of ``signoff-3`` to the last digit,
so ``runs/signoff.csv`` did not change. The mutants check caught 27 of 30 and 19 of 20 and named four
survivors (``error_records.sv`` line 40, ``stream_out.sv`` line 137, ``deskew_fifo.sv`` line 149 and
``lane_front_end.sv`` line 195). The power and IR figures are estimates, because the SRAM macros have
typical views only and no layout.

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

The clock reports of the views at SS, TT and FF are ``release-1_clocks_SS.txt`` and the two beside it.
The unit testbenches were added to ``make checks`` after this run (commit 9232bb9) and ran by hand on
the same commit's RTL, each with its PASS line.

Worst paths
-----------

From the sign-off command's per-endpoint slack tables of the ``func`` mode
(``scripts/worst_paths.py`` on its ``timing`` folder). Each endpoint is counted once, under the group of
the startpoint of its worst path, so a group can be hidden where another group's path is worse at the
same endpoint. The ``scan_shift`` mode has the same hold figures, because hold does not depend on the
period, and every setup slack there is above 490 ps.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 18 9 33 40

   * - Group
     - Slack (ps)
     - Worst endpoint
     - What limits it
   * - ``down_tready`` input
     - +46.3
     - ``g_dir[0].u_stream.skid[129]``
     - 445 ps outside, eight logic levels and a fan-out of 130 skid enables, and a capture register on
       the ``down`` tree 50 ps earlier than the reference register of the port delay
   * - ``clk_core`` to ``clk_core``
     - +51.4
     - ``g_dir[0].u_locator.u_syndrome.sum_value[19]``
     - the syndrome sum over the lanes, Galois-field logic at full rate
   * - ``clk_ctl`` to ``clk_core``
     - +91.3
     - ``u_counters.histogram[1][2][22]``
     - the control reset into the histogram bins
   * - east outputs
     - +113.4
     - ``up_tvalid``
     - 445 ps outside, a register beside the east edge
   * - trace macro pins
     - +146.9
     - ``u_trace.g_lane[3]`` RAM ``addr_in[4]``
     - the freeze state into the ring address
   * - scan ports
     - +96.6 (out), +165.2 (in)
     - ``scan_out[42]``, a trace delay line flop
     - half a period outside
   * - ``rclkN`` to ``rclkN``
     - +199.6 (``rclk1``), +216.2, +230.8, +295.1
     - ``g_lane[1].u_fifo.u_write_side.overflow_count[12]``
     - the overflow count increment
   * - ``clk_core`` to ``clk_ctl``
     - +229.4
     - ``u_regs.s_axi_rdata[13]``
     - the read multiplexer from the lane-map register
   * - FIFO macro pins
     - +335.7
     - ``g_lane[1]`` RAM ``ren_in``
     - the read enable from the read pointer
   * - regional gate enables
     - +382.8
     - ``u_gate_cnt.u_icg/ENA``
     - decode of the lane-map register within the cycle
   * - lane inputs
     - +431.0
     - ``g_lane[3].u_front_end.in_valid``
     - 400 ps outside, one register at the pin
   * - AXI outputs, inputs
     - +456.2, +532.3
     - ``s_axi_wready``, ``u_regs.arready_q``
     - 980 ps outside on a 1,777.8 ps period
   * - resets to their synchronizers
     - +490.6 (recovery)
     - ``u_core_reset.meta``
     - the 888.9 ps bound, with the pin's buffer chain
   * - lane clock and ``clk_core``, both ways
     - +708.3 and more
     - ``g_lane[2].u_fifo.overflow_count[0]``
     - the 888.9 ps crossing bound

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 18 9 33 40

   * - Group
     - Slack (ps)
     - Worst endpoint
     - What limits it
   * - ``rclkN`` to ``rclkN``
     - +7.9 (``rclk1``, ``rclk3``), +8.5
     - ``g_lane[1].u_fifo.u_sync_read_gray.data_out[6]``, scan input
     - a scan link with no logic, 30 ps from clock to QN, a capture leaf 9 ps later and 10 ps of hold
       uncertainty
   * - ``clk_core`` to ``clk_core``
     - +8.4
     - ``g_dir[0].u_locator.res_value[5]``, scan input
     - the same kind of scan link
   * - ``clk_ctl`` to ``clk_ctl``
     - +10.2
     - ``u_regs.access_address[4]``, scan input
     - a scan link
   * - scan inputs
     - +11.9
     - ``g_lane[3].u_front_end.aligned_last[18]``
     - 0 ps outside
   * - FIFO and trace macro pins
     - +16.8, +17.3
     - ``g_lane[3]`` RAM ``raddr_in[3]``, ``u_trace.g_lane[0]`` RAM ``ce_in``
     - the macros' hold checks with their 10% derate
   * - AXI inputs, ``clk_ctl`` to ``clk_core``
     - +20.4, +20.9
     - ``u_regs.access_address[13]``, ``u_trace.access_lane[0]``
     - 0 ps outside against the ``clk_ctl`` tree
   * - east inputs
     - +21.9
     - ``g_dir[0].u_stream.out_valid``
     - 0 ps outside
   * - outputs, all edges
     - +42.6 and more
     - ``scan_out[9]``
     - 0 ps outside
   * - lane inputs
     - +49.3
     - ``g_lane[3].u_front_end.in_data[39]``
     - the 60 ps minimum outside
   * - regional gate enables
     - +163.7
     - ``u_gate_lane0.u_icg/ENA``
     - the lane-map register beside the gate

The lane clocks meet ``clk_core`` only through synchronizers, and their hold checks and those of the
resets are false paths with written reasons, so they have no hold row.

What would be tried next. For the worst setup path, the ``down_tready`` fan-out would be split so that
the skid enables of each half of the 130 bits are decoded from their own copy of the input, and the
``down`` leaf that clocks the skid registers would be delayed by about 20 ps with
``insert_buffer -load_pins`` before timing repair, which the specification's 80 ps skew limit allows.
For the worst hold path, the ECO's hold margin would be raised from 5 to 10 ps for scan inputs alone, so
that a delay cell goes into the few links whose capture leaf is later than their launch leaf.

Surviving mutants
-----------------

The four survivors were worked through against the RTL and the bench, with each mutation applied by
hand to a copy of its file (every instance, not only the drawn one) and the twelve runs repeated in
Verilator. All twelve still passed with each mutant in, and no test within the specification was
found that catches them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What it changes
   * - ``error_records.sv`` line 40, ``write_valid`` stuck at 1 in the entry write
     - Only the entry at ``record_count``, which no query reads until the count steps past it, and in
       that cycle both versions write the same value. No output changes.
   * - ``stream_out.sv`` line 137, ``discarding`` stuck at 1
     - ``discarding`` is read only for a valid beat that is neither a first beat nor inside a packet,
       and the gearbox never sends one while ``discarding`` is 0. No output changes.
   * - ``lane_front_end.sv`` line 195, ``candidate_count != 0`` stuck at 1 (reported in the logic of
       ``aligned_good``)
     - The reasoning first given here covered ``aligned_good`` alone and is wrong for the mutant as
       drawn: the condition selects the next state of nine registers. At count 0 the mutant keeps the
       old ``lock_offset`` where the design takes the lowest good offset, which differs when two good
       markers share one window after a dropped candidate. ``make prove-survivors`` finds the two
       different (``runs/11_release_2_0.rst``, Surviving mutant in the lane front end). No bench run
       sends such a window.
   * - ``deskew_fifo.sv`` line 149, lane 3's ``flush_active`` stuck at 1
     - Lane 3's read-side gate stays open, so the up stream's first packet after lane 3 locks leaves
       one core cycle earlier (9 of the 12 runs show it). The specification leaves that latency free,
       and a test pinned to it would test the gate's power saving rather than the function.

The first three rested on reasoning and the simulations, not on a proof, when this record was written:
small equivalence proofs of the single modules did not reach a result. Two were later proved equal and the
third found different by ``make prove-survivors``. All stay listed as survivors.

Views
-----

The views folder of ``release-1`` holds the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF and the
clock reports, but no SDC view: ``VIEW_MODES`` was set after the line of the ``views`` target that
reads it, so make saw no mode. The stand-alone SDC of each mode had been built by naming its file on
the command line in ``route-4``, which hid the fault. Commit cad1424 fixes it.

Continuous integration
----------------------

Run ``ci-2`` is ``.ci/run`` at c209bc5 in a fresh clone with an empty ``HOME``. It installed its system
packages, ran ``make test`` and passed in 10 minutes 56 seconds: the function checks (design, bench with
the twelve runs, coverage, mutants with 27 of 30 and 19 of 20), the flow through global placement,
equivalence of the placed netlist with the RTL (``equivalence: PASS``), the early sign-off on the placed
DEF and the floorplan and scan target check (53.79% at placement start).

Unchecked
---------

The SRAM views are typical only, so the power, IR and macro timing figures are estimates. The lock
check did not compare against the lock in this clone. Flat timing across a hierarchy does not apply to
a flat block.
