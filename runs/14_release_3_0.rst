Release 3.0: area recovery in an outline at 54%
===============================================

Release 3.0 is a new layout of the release 2.1 function in the outline that 54% starting utilization
gives for its netlist: a 201.96 x 134.73 um core in a die of 28,683.2 um2, 7.7% less than the 31,072 um2 of
releases 1.0 to 2.1. This record covers the layouts that led to it, the sign-off runs ``release-8`` and
``release-9``, the attempts at the stream valid fall between them, and the rebuild of release 2.1 at its own
commit, ``rebuild-3``.

Before the layout, release 2.1 was taken into the main sources (the patches of ``eco/`` applied, so that
the testbench and the cases equal the locked ones), and ``make prove-release-2.1`` proved the synthesized
netlist equal to the synthesis of release 2.1's patched RTL, made at 6f8557f in a checkout of its own:
18,963 registers paired and 40,175 compare points equal. A copy of the netlist with the data pin of
``CONTROL[3]``'s register tied low is found different.

Layouts on the way
------------------

Five layouts of the release 3.0 netlist were built in the working build folder at 8 threads before the
sign-off run. Each was judged at global route first, and each put the fixes that its figures called for
into the next.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Hold buffers (tree, global route, ECO)
     - Setup, hold in the flow (ps)
     - Latest local gate (ps)
   * - route-12
     - outline, counters at 45%, hold padded only below the margin
     - 5
     - 2,582, 55, \-
     - +41.4, +5.0 at global route
     - \-
   * - route-13
     - scan enable and core reset trees by region
     - 9
     - 2,605, 69, 80 (2,754)
     - +65.7, +5.1
     - 303.5
   * - route-14
     - core reset planned at the first level only, pad trim, shift-mode library copies
     - 8
     - 2,602, 71, 91 (2,764)
     - +64.5, +5.1
     - 302.3
   * - route-15
     - second scan stitch after the tree, late local gates moved up in the ECO
     - 7
     - 1,194, 39, 31 (1,264)
     - +30.1, +3.7
     - 290.6
   * - route-16
     - ECO stage again on route-15: gates judged after the pads, hold margin 10 ps
     - 7
     - 1,194, 39, 320 (1,553)
     - +29.9, +4.9
     - 287.6

route-12 stopped at global route by design, with the overflow limit raised for the trial. The overflow of
5 tracks on the counters' edges, against 7 in release 2.0 in a 9% larger core, showed that the 45% fill of
their region is enough, and the limit went back to 9.

route-13 planned the core reset tree through every inverter level that synthesis had put behind the
synchronizer. The region buffers then stood in series across the die, and placement ended at -449 ps on a
path from ``u_core_reset.rst`` through ten of them. With the first level alone, the same placement ended at
-26 ps, as expected before the tree. The repair after the tree closed both. Sign-off's ``slack`` on
route-13 (``signoff run --only slack,clocks,electrical``) passed with hold at +0.9 ps at FF, on a scan link
where the flow read +5.1 ps. Its clock report had five local gates of the ungated branch at up to
303.5 ps, 13.5 ps over the 290 ps budget, because whole pads of 28 ps left that branch 12.8 ps late.

route-14 trimmed the last pad of such a branch to the size that brings it nearest its target. The ungated
branch then ended within 2.6 ps, and the latest local gates were two of ``u_gate_cnt`` with a quick level,
at 302.3 and 299.6 ps, which the tree builder reaches late to meet the other registers.

route-15 added the second stitch after the tree. The repair after the tree then took 1,194 hold buffers
instead of 2,602, and the stitch itself reported 1,466 links between leaves instead of 5,917. The ECO moved
39 late local gates ahead of their leaf buffer, judged before two pads went in, which left one gate at
290.6 ps. route-16 ran the ECO stage again with the gates judged after the pads (2 moved) and the hold
margin of the ECO at 10 ps, which padded 320 more ends.

Sign-off run release-8
----------------------

``make -j2 signoff`` in a clean clone at 43af169, with the lock beside it, an empty build folder and HOME and
8 threads, started at 00:02. The second job let make build the start of the frozen check, release 2.1's
final DEF at 6f8557f in a worktree of its own, beside the 3.0 layout. The final DEF of ``release-8`` is byte
for byte that of route-16 (sha256 ``1d6628fe...``), so the layout repeats at the pinned thread count. The
sign-off command's verdict::

    PASS  lock         3 of 3 items passed
    PASS  frozen       2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       40 of 40 items passed
    PASS  goals        7 of 7 items passed
    figures: bench_link_gbps=159.96 bench_dropped_words=0 synth_cells=57641 die_area_um2=28683 core_area_um2=27210
      cell_area_um2=11679 power_mw=72.987 period_ns=0.88889 setup_slack_ns=0.029478 hold_slack_ns=0.002302
    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals: die area 28,683.2 um2 within 28,682.7 to 28,683.7 and within the locked 27,800 to 29,450; power
72.99 mW against at most 74.7 mW; ports and pin order with 0 changes against release 2.1's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``release-5``, ``release-7``)
     - Release 3.0 (``release-8``)
   * - Die, core (um)
     - 214.704 x 144.72, 210.384 x 140.4
     - 206.28 x 139.05, 201.96 x 134.73
   * - Start of placement
     - 49.64%
     - 54.00%
   * - Placed cells
     - 68,746
     - 64,459
   * - Hold buffers
     - 5,493
     - 1,553
   * - Overflow at global route (limit)
     - 7 (15)
     - 7 (9)
   * - Setup, func SS (ps)
     - +60.9
     - +29.5
   * - Hold, worst of SS, TT, FF (ps)
     - +7.2
     - +2.3
   * - clk_core insertion, skew (SS, ps)
     - 333.9, 37.9
     - 329.5, 26.7
   * - Port to the local gates (SS, ps)
     - 306.8
     - 287.6
   * - Power (mW)
     - 73.26
     - 72.99
   * - IR drop
     - 1.54%
     - 1.50%

The worst setup path is in the lane map, ``u_lane_map.request_valid[0]`` to ``u_lane_map.lane_pos[3]`` at
+29.5 ps (func, SS), the pressure point that the requirements name. The worst hold end is the link from
``scan_in[16]`` to ``u_trace.g_lane[2].u_lane.delay_entry[13][9]/SI``, +2.3 ps at SS and +2.9 ps at FF,
the same in both modes. The flow's setup slack went from +64.5 ps in route-14 to +30.1 ps in route-15,
which added the second stitch and moved 39 local gates up their tree; which of the two took it was not
analysed.

The own checks after the command: the scan shift simulation passed on all 56 chains (17,886 registers,
``CONTROL[3]`` on chain 8 of ``clk_ctl``); the clock reports at SS, TT and FF passed (insertion at most 94%,
69% and 55% of the limits, skew at most 27, 18 and 19 ps); the four-state reset simulation, the gated share
(98.2% of 15,973), the gate enables (at most 2 levels), the Vt mix (0% SLVT of 64,459 cells), the view check,
the stream unit benches, the gate-enable bench with its bad input, the drop trigger run with its mutant and the
port testbench runs with their five mutants passed, and so did the timing simulations on the hand-off netlist
at SS and FF: eight runs of the main bench, ``drop_trigger`` among them, and the three port runs. Two own
checks failed. The counters unit bench timed out (``check-units``): since 442d5de it left the drop trigger
ports of the register block and the trigger open, so the trigger's freeze request was unknown. This record
first gave the unit benches as passed, which the run's log does not bear out; the bench is mended in 82311fa
(see run ``release-10``). The stream valid fall failed::

    port         output            fall_ns   bound_ns
    rst_core_n   down_tvalid         0.447      0.444
    rst_core_n   up_tvalid           0.423      0.444
    at SS, 1 falls over their bound

Both paths take 311.9 ps from the port to the stream reset synchronizer at the east edge (y = 61 um), over
the port's buffer and the five planned buffers. The down mask gate, a ``NOR2x2``, then drives 7.2 fF of wire
to its output buffer in 47.9 ps, where the up one drives 1.0 fF in 29.2 ps. The miss is listed in
``signoff/pending``; two later attempts are below.

The proof against the synthesis of release 2.1 passed, and its bad copy was found different. ``make
hold-buffers`` counted 1,553 hold buffers (1,194, 39 and 320 by stage), 285 of them on scan inputs alone
against 3,474 in release 2.0, and 1,268 on functional paths, 821 of those on SRAM inputs alone. The hashes of
the signed files were equal before the command and after the own checks. ``make signoff`` ended at 02:47,
after 165 minutes, with exit 2, on the stream valid fall and the counters unit bench.

Attempts at the stream valid fall
---------------------------------

Three layouts after ``release-8`` changed the planned stream reset path in the working tree. The first two
were not committed; the third is dc4c9a6:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the planned path
     - Result
   * - route-17
     - a planned buffer of the path's size at the ``rst_core_n`` port, in place of the repair's ``BUFx4f``
     - final; ``down_tvalid`` falls at 445.5 ps (``up_tvalid`` 416 ps): 303.8 ps to the synchronizer, 8 ps
       better, but the down mask gate took 52.3 ps on 8.2 fF; setup +57.1 ps and hold +8.2 ps in the flow,
       1,568 hold buffers
   * - route-18
     - as route-17, and the two mask gates placed beside their port buffers
     - stopped at global route with an overflow of 10 tracks, over the limit of 9
   * - route-19
     - three ``BUFx16f`` legs of up to 90 um from a buffer at the port, the last driving the synchronizer's
       pins itself, in place of six ``BUFx12`` legs of up to 60 um and a buffer beside the synchronizer
     - final; ``down_tvalid`` falls at 351.1 ps (``up_tvalid`` 321 ps): 133.0 ps to the synchronizer's set
       pin; overflow 8; setup +67.0 ps and hold +8.9 ps in the flow; 1,573 hold buffers

Route-17's report showed where the time went: each ``BUFx12`` leg of 43 um cost 33 to 38 ps, almost all of
it the cell's own delay at 5 to 9 fF, and 4 ps or less of wire. With the platform's M4 figures (20 ohm and
0.19 fF per um), a ``BUFx16f`` whose delay rises about 0.31 ps per fF from 25 ps, and the wire's distributed
delay, the 258 um from the port to the synchronizer cost least in two or three legs (some 125 ps), and three
keep the edges faster. Route-19 reached the set pin at 133.0 ps, 170.8 ps earlier than route-17; the mask
gates are unchanged (the down one 50.4 ps on 8.5 fF). The mask gates were not moved, since route-18 did that
and overflowed.

The overflow of the 3.0 layouts ranged from 5 to 10 tracks with changes far from the counters, so the limit
of 9, which ``release-8`` meets with 7 and route-19 with 8, has little margin.

Sign-off run release-9
----------------------

``make -j2 signoff`` in a clean clone at dc4c9a6 (the stream reset path of route-19), with the lock beside
it, an empty build folder and HOME and 8 threads, started at 05:06 and ended at 07:42 with exit 2. The final
DEF is byte for byte route-19's. The sign-off command::

    figures: bench_link_gbps=159.96 bench_dropped_words=0 synth_cells=57641 die_area_um2=28683 core_area_um2=27210
      cell_area_um2=11671 wire_length_um=5.0354e+05 power_mw=72.869 period_ns=0.88889 setup_slack_ns=0.064053
      hold_slack_ns=0.004647 timed_endpoints=75426 exceptions=8 excepted_endpoints=684 max_delays_ns=0.88889
    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (``release-8``)
     - Release 3.0 (``release-9``)
   * - Placed cells
     - 64,459
     - 64,440
   * - Hold buffers (tree, global route, ECO)
     - 1,553 (1,194, 39, 320)
     - 1,573 (1,250, 25, 298)
   * - Overflow at global route (limit)
     - 7 (9)
     - 8 (9)
   * - Setup, func SS (ps)
     - +29.5
     - +64.1
   * - Hold, worst of SS, TT, FF (ps)
     - +2.3
     - +4.6 (FF; +16.5 SS, +16.6 TT)
   * - clk_core insertion, skew (SS, ps)
     - 329.5, 26.7
     - 328.9, 29.1
   * - Port to the local gates (SS, ps)
     - 287.6
     - 281.7
   * - Stream valid fall, down and up (SS, ps)
     - 447.2, 422.7
     - 351.1, 321
   * - Power (mW)
     - 72.99
     - 72.87
   * - IR drop
     - 1.50%
     - 1.50%

The worst setup path runs from ``u_trace.g_lane[3].u_lane.base_serial[0]`` to
``u_trace.g_lane[3].u_lane.record_accept`` (+64.1 ps, func, SS). The worst hold end is
``u_trace.g_lane[1].u_lane.in_base[1]`` from ``g_lane[1].u_fifo.u_read_side.serial_base[1]``, +4.6 ps at FF
in both modes. The layout differs from release-8's from the trunk stage on, since the planned buffers change
the netlist that the tree and the repairs start from; why the setup slack came back to about that of route-14
was not analysed.

Own checks that passed: the stream valid fall (0 of 12 falls over their bound), the scan shift simulation (56
chains, 17,886 registers), the clock reports at SS, TT and FF (insertion at most 94%, 69% and 55% of the
limits, skew at most 29, 21 and 22 ps), the four-state reset simulation, the gated share (98.2% of 15,973), the
gate enables (at most 2 levels), the Vt mix (0% SLVT of 64,440 cells), the view check, the stream unit
benches, the gate-enable bench with its bad input, the drop trigger run with its mutant, the port runs on the
RTL with their five mutants, the eight runs of the main bench in the timing simulations at SS and FF, the
proof against release 2.1 and its bad copy, and ``make hold-buffers`` (1,573, 251 of them on scan inputs
alone). The hashes of the signed files were equal before the command and after the own checks.

Three own checks failed:

- ``check-units``: the counters unit bench timed out, as in ``release-8``, for the cause given there; it is
  mended in 82311fa, whose only change from dc4c9a6 is the bench. ``make check-units`` at 82311fa in
  release-9's clone and build folder passed all four unit benches (counters, locator, lane, steering).
- ``timing-sim-SS`` and ``timing-sim-FF``: the port run ``drop_cycle`` failed in the timing simulations of the
  hand-off netlist, with 1 error at SS and 2 at FF, while ``drop_cycle_turned`` and ``marker_pair`` passed,
  and all three pass on the RTL::

    SS drop_cycle: FAIL ... 1692 timing check violations (98 at the start or after 2 reset assertions, 0 elsewhere)
      [12706000] ERROR up: error event of codeword #248 in cycle 13600, the calibrated schedule gives 13601
    FF drop_cycle: FAIL ... 1314 timing check violations (110 at the start or after 2 reset assertions, 0 elsewhere)
      [8092000] ERROR up: error event of codeword #156 in cycle 8627, the calibrated schedule gives 8626
      [8144000] ERROR episode 3: up cut beat of codeword #157, 128 cycles ahead of the down window: first drop
        with CONTROL[3] set: cut beat of codeword #157 in cycle 8624, planned for cycle 8628

The port bench predicts each codeword's arrival from one calibration frame moved by whole frames, which
holds to the cycle when the clocks repeat every frame, as the frame-locked cases make them. Read from the
timing check report of the SS run: the 1,583 violations after its first 100 ns all lie on the first stages
of the FIFO pointer and status synchronizers (885 write pointer, 477 read pointer, 221 status), on all four
lanes and in every microsecond of the run, short by 1 to 17 ps in the stretch read. Which gray-code bit changes at a write differs from frame to frame, and each bit has
its own wire delay, so a pointer change that lands in a sampling window is taken in one cycle in one frame
and in the next in another: the schedule shifts by a cycle where the bench expects none. The RTL has no
such delays, and release-8's delays put no pointer change in a window. Two probes on release-9's SS netlist and SDF, with
uncommitted copies, bear on it. A rerun with ``+lane_latency_ns`` 50 ps larger moved only the bench's own lane
stimulus, not the clocks at the netlist's ports, and gave the same error and the same timing check report to
the picosecond. A copy of the bench with each lane clock's phase 50 ps later failed with 3 errors instead of
1, each an ``up`` error event one cycle before the calibrated schedule, on codewords #95, #223 and #255 in
place of #248: which codewords slip moves with the phase of the lane clocks against ``clk_core``. Neither
probe shows which synchronizer bit decides a slip. The runs stay in the timing simulations as a listed miss
(``signoff/pending``), and release 3.0 is not signed off by ``make signoff``.

Sign-off run release-10
-----------------------

``make -j2 signoff`` in a clean clone at 82311fa (release-9's commit with the mended counters bench), with the
lock beside it, an empty build folder and HOME and 8 threads, started at 07:29 and ended at 10:09 with exit 2.
Its final DEF is byte for byte release-9's, and the sign-off command gave the same figures and verdict::

    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, the counters unit bench among them, except the port run ``drop_cycle`` in the timing
simulations, with the same errors as in release-9 (1 at SS, 2 at FF). The hashes of the signed files were
equal before the command and after the own checks, and its ``--record`` wrote the same ``runs/signoff.csv``.

Release 2.1 at its commit, rebuild-3
------------------------------------

``make signoff-release-2.1`` in a clean clone at 9bbaa7e, with an empty build folder and HOME and 8 threads,
ran ``make signoff`` of 6f8557f in a worktree of its own, with nothing beside it, so its lock checks had
nothing to compare. The release 2.0 and 2.1 final DEFs are byte for byte those of ``release-7``
(``be9f8305...`` and ``b3041858...``), and so is the release 2.1 final DEF that ``release-8`` built as the
start of its frozen check::

    SIGNOFF PASS falsterbo_lea: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS falsterbo_lea-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its own checks on release 2.0 and on release 2.1 passed (scan shift, clock reports, four-state, gated share,
gate enables, Vt mix, views, unit benches, gate-enable bench, timing simulations at SS and FF, reset fall, and
for 2.1 the patched bench on the 2.0 RTL), the hashes of the signed files of both were equal before the
command and after the own checks, and the run ended with exit 0 after 323 minutes on a machine shared with
the layouts and sign-off of release 3.0.

SPEF and GDS of one final DEF
-----------------------------

Runs ``release-6`` and ``release-7`` built the same release 2.0 final DEF (``be9f8305...``), while their SPEF
and GDS hashes differ. The SPEF files differ in their ``*DATE`` line alone, and the GDS files in the
modification and access dates of the library and of each of their 194 structures (the ``BGNLIB`` and
``BGNSTR`` records). With those fields blanked, the two SPEF files hash equal, and so do the two GDS files.
The sign-off command extracts its own parasitics and reads the GDS, so neither date reaches a check.

CI, ci-9
--------

``.ci/run`` in a clean clone at e21808b with an empty HOME passed in 54 minutes on a machine that ran two
sign-off runs beside it: lock, design, bench, coverage (98.7% of lines, 96.4% of branches) and mutants
(27 of 30, control 20 of 20; the draw's ``candidate_count != 0`` in lane 2's front end caught by
``marker_pair``), the flow through global placement (53.98% at the start), equivalence with the RTL, the
early sign-off, the floorplan check, and the drop trigger and port runs with their mutants.

What was not run
----------------

The flow's timing with the library copies was compared with sign-off on the release 2.0 database only. The
hold buffer estimates of the specification rest on the release 2.0 database and were not remade for 3.0
beyond the count itself. The stream reset path was not changed, and no layout after route-16 was built.
The comparison of power with release 2.1 was made with ``scripts/power_split.py`` on the sign-off power tables
and unit maps of ``release-8`` and ``rebuild-3``, as ``make power-split`` runs it, but by hand, since the two
runs were in different clones:

=====================  ===============  ===============  ==============
Class                  release 3.0, mW  release 2.1, mW  Difference, mW
=====================  ===============  ===============  ==============
Clock tree cells       6.919            7.041            -0.122
Registers              14.120           14.092           +0.029
Clock gates            1.568            1.567            +0.001
Combinational cells    8.344            8.527            -0.183
Macros                 42.035           42.039           -0.004
total                  72.987           73.267           -0.280
=====================  ===============  ===============  ==============

By unit, the largest changes are the down stream output (+0.116 mW, 14.6%), the clock tree buffers
(-0.121 mW) and the up reassembly and locator (-0.089 mW).
