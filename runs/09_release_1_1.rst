Release 1.1
===========

Release 1.1 is an ECO on the routed release 1.0 database. It closes R3-12 of the design review: the closing
beat of a cut or abandoned packet now carries the sequence number of its codeword in ``D_tdata[15:0]``, so a
receiver matches every closed packet to its result. The review of the change (rows R4-1 to R4-4) added a
second fix in the same registers: the number of the last whole codeword is forgotten once its result has
passed, so that a wrapped sequence number cannot clear ``truncated`` for a codeword dropped whole. The RTL
and scripts of release 1.0 are unchanged, and ``make`` still builds its database. The RTL and test changes
are ``eco/rtl.patch`` and ``eco/test.patch``, which ``make`` applies to a copy in ``build/eco/src``.

Two runs from fresh clones, each with the lock folder beside the clone, an empty build folder and HOME, at
the pinned 8 threads, make the release:

- ``release-3`` is ``make signoff`` at commit f40fb16. Its release 1.0 half rebuilt release 1.0 to GDS, gave
  SIGNOFF PASS (28 checks, the lock among them) with every own check, the reset fall report and the timing
  simulations passing, and a final DEF byte for byte that of ``release-2``, with every figure of
  ``runs/signoff.csv`` unchanged. Its release 1.1 half was stopped after the ECO's layout: the ECO's
  configuration still listed an extra bench that reads the gate enables inside the design, which the
  sign-off command's mutant runs cannot build (found in run ``eco-3``).
- ``release-4`` is ``make signoff-eco`` at commit 23de6d1, after that bench became an own check. It rebuilt
  release 1.0 (the same DEF again), built the ECO on it, gave SIGNOFF PASS for release 1.1 (29 checks, the
  lock and the frozen table among them), passed every own check, the reset fall report and the timing
  simulations at SS and FF, and saw the release 1.1 tests fail on the release 1.0 RTL. It took 72 minutes 55 seconds of wall time and make returned 0.

Sign-off command
----------------

::

   release-3  SIGNOFF PASS falsterbo_lea: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release-4  PASS  lock         1 of 1 items passed, 0 s
   release-4  PASS  frozen       7 of 7 items passed, 237 s
   release-4  PASS  equiv        6 of 6 items passed, 612 s
   release-4  PASS  slack        42 of 42 items passed, 1271 s
   release-4  PASS  mutants      2 of 2 items passed, 2487 s
   release-4  PASS  goals        7 of 7 items passed, 0 s
   release-4  N/A   record       15 figures were written to runs/signoff.csv, not compared
   release-4  SIGNOFF PASS falsterbo_lea-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs compared the lock: the ``lock`` check passed in each, where runs ``release-1`` and ``release-2``
had no lock folder beside their clone and gave N/A.

Test first
----------

The release 1.1 tests fail on the release 1.0 RTL (``make eco-tests-on-release``, the last step of run
``release-4``). The testbench with ``eco/test.patch`` checks bits 15:0 and 127:16 of every closing beat in
every run, and its ``drop_order`` run builds both orders of R3-12 on each direction and matches every closed
packet to its result by the new field. ``drop_order`` takes the place of ``backpressure`` among the twelve runs
that the sign-off command allows, and runs the back-pressure stalls and all their checks first.

::

   PASS  design       14 of 14 items passed, 23 s
   FAIL  bench        15 of 19 items passed, 342 s
     fail run/test=drop_order: BENCH FAIL 80 errors, after: ERROR down: closing beat names seq 0, but it closes seq 28
     fail run/test=reset_lane: BENCH FAIL 1 errors, after: ERROR down: closing beat names seq 0, but it closes seq 72
     fail run/test=reset_min: BENCH FAIL 4 errors, after: ERROR up: closing beat names seq 0, but it closes seq 37
     fail run/test=markers: BENCH FAIL 18 errors, after: ERROR up: closing beat names seq 0, but it closes seq 53
   RESULT scenario=directed seed=1 failures=16 closes=16 results=65 ...
   RESULT scenario=stale seed=1 failures=2 closes=1 results=65575 ...

On the patched RTL every run passes, and ``drop_order`` prints the count of each order:

::

   down: 40 closed packets, 40 named their seq, 34 met their result by it, 6 results lost
   down: closed then dropped whole 6 times, dropped whole then closed 1 times, first result lost
   up: 36 closed packets, 36 named their seq, 28 met their result by it, 8 results lost
   up: closed then dropped whole 8 times, dropped whole then closed 1 times, first result lost

The stream unit bench (``tests/unit/stream``, ``make eco-unit-stream``) runs the reassembly, locator and
stream out of one direction. Its ``stale`` scenario, one whole codeword and then 65,536 codewords dropped
whole at one beat in 16 cycles, fails on the release 1.0 RTL (R4-1) and passes on release 1.1, as do the
``directed``, ``wrap`` and ``random`` scenarios.

The ECO
-------

``flow/eco.mk`` synthesizes the patched copy like a reference run of the release synthesis (the reference
must give the release netlist byte for byte), takes the fan-in cones of the 130 changed registers from that
netlist (``flow/eco_cones.py``: bits 15:0 of ``out_entry`` and of the three ``skid`` entries, and
``complete_valid``, in each direction), and rebuilds them in the release 1.0 database
(``flow/eco_patch.tcl``). A cone ends at registers, macros and the buffered input ports, which are found in
the database by name. The gates that fed only the old register inputs are swept. The new cells start at the
mean of the cells they connect to and are legalized with every start cell locked. They are repaired for
timing with every start cell held, at a 40 ps setup margin, because the cones come from synthesis without
placement. Only the nets whose pins changed lose their wires and are routed again, with every start cell
locked, since the repair had shifted one start cell by a site in an earlier run. Fill, the final database,
the GDS and the views follow as in release 1.0.

.. list-table:: The ECO in run ``release-4``
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Changed registers, cells in their cones
     - 130, 597 (``build/eco/cones.rpt``)
   * - Cells added, removed, resized, moved (frozen check)
     - 597, 297, 0, 0
   * - Nets rerouted (frozen check)
     - 1,477
   * - Placed cells, synthesized cells of the patched RTL
     - 80,559, 71,132
   * - Frozen items kept
     - ports, pins, pin order, outline, placement (297 removals listed), clock tree
   * - Equivalence with the patched RTL's synthesis
     - 6 of 6 items, every register proved
   * - Detailed-route violations, antenna violations
     - 0, 0

.. image:: ../doc/images/eco_1_1.png
   :width: 900

The picture (``make eco-picture``) shows the 597 added cells in red and the 297 removed ones in blue on the
final layout. The new cells lie west of the stream outputs' fence along the east edge, and a few near the
locators, whose sequence and flag registers the cones read.

Slack of the changed paths
--------------------------

``make eco-slack`` times the paths into and out of the 130 changed registers on both layouts with the
flow's timer (extracted parasitics, setup at SS, hold at FF, both with OCV).

.. list-table:: Slack in ps (``make eco-slack``, run ``release-4``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - Into the changed registers
     - +53.3
     - +39.7
     - +25.6
     - +29.2
   * - From the changed registers
     - +78.4
     - +68.1
     - +11.6
     - +11.6
   * - Whole design, func
     - +49.4
     - +39.7
     - +8.3
     - +8.3

The worst setup path of release 1.1 ends at the changed registers, where release 1.0's ended at the skid
buffer's tuser bits. Sign-off gives +38.6 ps of setup at SS and +7.9 ps of hold at FF for release 1.1, against +46.3 ps and +7.9 ps for release 1.0; its figures are in ``runs/signoff.csv`` under ``falsterbo_lea-eco``.

Simulation in silicon order
---------------------------

The testbench ran on the hand-off netlist of each release with its layout's SDF (``make timing-sim`` in
``release-3``, ``make eco-timing-sim`` in ``release-4``). The simulator matched every cell and applied every
path delay and timing check; timing checks may fail only at synchronizer first stages and in the first
clk_ctl period after a reset assertion.

::

   release-3, 1.0, SS  trace reset_min reset_core histogram reset_lane reset_ctl             all PASS
   release-3, 1.0, FF  trace reset_min reset_core histogram reset_lane reset_ctl             all PASS
   release-4, 1.1, SS  trace reset_min reset_core histogram reset_lane reset_ctl drop_order  all PASS
   release-4, 1.1, FF  trace reset_min reset_core histogram reset_lane reset_ctl drop_order  all PASS
   release-3  latest fall 0.688 ns at SS, bound 0.800 ns
   release-4  latest fall 0.731 ns at SS, bound 0.800 ns

The first timing runs of release 1.0 (run ``tsim-1``) failed ``reset_min`` at SS and FF. The ``LANE_STATUS`` read presented in
the first cycle after the minimum resets of lanes 3 and 2 took its data at the very clk_core edge at which
the lane map dropped the lane. The silicon returned the status from before that edge (0x0137ca98 on lane 3),
the RTL the status after it (0x00374a98). A lane reset reaches the map through the lane clock and a
synchronizer, so in silicon its cycle varies with the phase of the lane clock anyway. The interface now
gives the bound (a read whose data are taken 2 lane clock cycles and 8 core cycles after the assertion
shows the reset), and the testbench accepts either status in the earlier read and checks a second read
after the bound. At SS ``reset_core`` and ``reset_min`` also failed because ``down_tvalid`` fell 676 ps after
``rst_core_n``, through the synchronizer's set pin, which sign-off does not time. The interface now gives
0.8 ns, ``make reset-fall`` holds the timer's figure to it, and the timing runs time every gated output
against it. No RTL change was needed for either, and each synthesis warning on the order of clk_core and
clk_ctl has its disposition in ``tools/synthesis_warnings.rst``.

Development runs
----------------

The first ECO builds (runs ``eco-1`` to ``eco-3``) showed these faults, each fixed before run ``release-4``.

- Equivalence. Built with its default settings, synthesis kept its effort-2 build for the patched RTL,
  against the effort-3 build of the release, and sign-off's equivalence left six locator registers
  undecided. Built like a reference run of the release (``synthesize -like``), one stayed undecided
  (``g_dir[0].u_locator.u_syndrome.sum_value[28]``), whose miter needs 184,410 conflicts against the 50,000
  that the check allows. Draws 1, 2 and 4 each proved in full against the same layout, and draw 1 is taken.
- Frozen placement. The repair of the new cells shifted ``g_dir[0].u_stream.queue[7]`` by one site
  (0.054 um). Every start cell is now locked through repair and routing, and the stage fails if a start cell
  has moved.
- The tready ports first fed the new cones directly, which the electrical check failed; the cones now take
  the ports' buffered nets.

Not checked
-----------

- The reset-gated outputs' fall is not timed by sign-off, and with the set arcs enabled it is over the 444 ps
  that the reset inputs' bound leaves after the 445 ps output delay. It is held to the interface's 0.8 ns
  by the project's own report and the timing runs only.
- The gate-enable check reads inside the design, so it runs as an own check (``make check-gate-bench``).
  It passed in every run of release 1.1 in run ``release-4``. On release 1.0 it passed in every run, and
  ``make check-gate-bench-bad`` saw it fail on lane 3's ``flush_active`` stuck at 1 from cycle 49, in a build
  of the working tree at 23de6d1 that is not a release run (``release-3`` predates the check). The sign-off command's mutant runs use the sign-off bench, so that mutant
  stays among their survivors.
- Two more mutants survive the release 1.1 draw with no catching test. ``discarding`` of the down stream
  stuck at 1: the flag is read only for a beat that is neither first nor inside a packet, which arrives only
  after a whole drop or a cut, while the flag is set, and the flag clears with that codeword's last beat or
  an abort, after which no beat of it comes, so no output changes. ``write_valid`` of lane 0's error records
  stuck at 1 in ``write_valid && !full``: as in release 1.0. Both rest on reasoning, not a proof.
- The remaining ambiguity of whole packets after dropped results rests on the review's receiver analysis,
  not on a project test.
- The timing runs start the registers without reset from one random draw; other draws were not run.
- ``make test`` (CI) runs the release 1.1 configuration's lock, design and bench checks, not its coverage or
  mutants, to stay near 20 minutes.
