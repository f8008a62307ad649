Release 2.1: trigger on stream drops, in the spare cells of release 2.0
=======================================================================

Release 2.1 adds ``CONTROL[3]``, trigger on stream drops, to release 2.0 as a metal-only ECO. Every base
layer of release 2.0 stays: no cell is added, removed, moved or resized, and the fill and the clock tree are
those of release 2.0. The RTL and test changes are patches in ``eco/`` that make applies to a copy of the
sources, and the change in the layout is ``eco/metal_patch.tcl``, connections of 16 spare cells to nets of
the release 2.0 netlist.

Release 2.0 built once by make signoff
--------------------------------------

In run ``release-5`` the own checks after the sign-off command ran the scan stitch again and every layout
stage after it. The scan stitch's stamp holds the regional gate setting, which ``flow/route_settings.mk``
set, and that file was included after the stage's stamp rule had been expanded: the top make wrote the
stamp with the setting empty, while a sub-make, which took the setting from its environment, found it
changed. The Makefile now includes the route settings ahead of every stage, and layout and routed stages
depend on their stamps alone, with the extraction of a routed DEF stamped by content, so a date never
starts a stage. ``make signoff`` hashes the final ODB, DEF, SPEF and GDS before the command and after the
own checks, and fails if they differ; ``make signoff-eco`` does the same for the 2.1 layout.

Run ``release-6``, ``make signoff`` at 28e7db9 in a clean clone with the lock beside it, an empty build
folder and HOME and 8 threads, took 6,840 s and exited 0: SIGNOFF PASS with 29 checks passed, every own
check and both timing simulations passing, and the reset fall of the stream valid outputs unchanged. No
layout stage ran after the command. The hashes before the command and after the own checks were equal::

    4cc869a60d21e7f43017b50044e6b379255fb29111eef6990be69bc0960d8318  build/final/falsterbo_lea.odb
    be9f830561f4bc0eeb6c81a30e80d94d3a794e605b26a33f588b899676a1b429  build/final/falsterbo_lea.def
    d55d6817363b64f46249b4e31dbc1bdace866afe7cc2fd056c8e93cff03b0427  build/final/falsterbo_lea.spef
    181b8535f9967402336889086228c9865ae0cb0ea8f06638489c2583f8024072  build/final/falsterbo_lea.gds

After the run, its build was given the stage rules of 93c2a57 and 66a3512 as a trial (its checkout was
restored afterwards): the first ``make final`` extracted the routed DEF once to create the new stamp and ran
the stages after it, and a second ``make final`` with every flow script, constraint and check script touched
ran no stage. Before those rules, sources newer than the build started the scan stitch and every stage
after it in a copy of the same build.

The patch in spare cells
------------------------

The 1.1 way of copying the changed registers' resynthesized cones could not be used: the cone of
``s_axi_rdata[3]`` selects among some 21 inputs. The patch was derived on the release 2.0 final netlist
(written from the database of run ``release-6``) with a small truth-table tool that evaluates a net's cone
back to registers from the Liberty functions and compares it with an expression over the RTL's registers:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Function
     - Nets of release 2.0 and spares
   * - ``CONTROL[3]`` next state
     - Spare flop ``spare_36_sdfhx1_1`` on ``clknet_leaf_4__018514_``, the leaf of ``CONTROL[2:0]``;
       ``NOR2(rst_ctl, AO22(enable, !wdata[3], !enable, QN))`` on the enable ``_050095_`` of bits 0 to 2
   * - Read data bit 3
     - ``AOI21(CONTROL[3], is_control, !_034289_)`` into input E of the AND5 ``_072755_``, which gives the
       inverse of the local read data bit 3 and is 1 at the ``CONTROL`` address (checked over the 17 other
       inputs of its cone)
   * - Drop events
     - Down beats: ``NAND2`` of the rebuffered inverses of the two beat-drop terms; up beats: ``_023533_``;
       results: ``NOR2`` of ``res_valid`` and ``queue_count`` outputs, and ``_022392_`` (the up queue
       not at 2)
   * - Trigger
     - ``OAI21``, two ``NAND2`` and ``AO22(!core_rst, trigger, _050247_, _050247_)`` into the D pin of
       ``u_trace.freeze_request``, whose old next state ``_050247_`` already holds the core reset
   * - Repeaters
     - Two ``BUFx2`` half way on the down stream's events to the trigger, about 140 um
   * - Taken out of function
     - None. ``_050247_`` and ``_034289_`` keep their drivers and feed the new gates.

Each new net was compared with the patched RTL's expression by truth table over its registers before the RTL
patch was fixed. The patch needs INVx2 2, BUFx2 2, NAND2 3, NOR2 3, AO22 3, AOI21 1, OAI21 1 and one SDFHx1,
taken from 9 of the 38 clusters (the list in the specification, Spare cells).

Layout trials
-------------

The ECO stage (``flow/eco_metal.tcl``) takes for each gate the free spare of its kind nearest to the cells on
its nets, rewires the two release pins, and removes the wiring of every touched net. A second session
(``flow/eco_route_held.tcl``) reads that DEF, turns every other net into special wiring with its own shapes,
and routes the touched nets alone; ``flow/eco_splice.py`` puts their wiring into the patched DEF. The final
database, DRC and antenna checks are the release's ``flow/final.tcl``. Three layouts were built in run
``eco-1`` (a working clone with the release 2.0 layout of ``release-6``):

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Trial
     - Change
     - Setup WNS (ps)
     - Result
   * - 1
     - 14 spares, each the nearest to its nets
     - +40.2
     - Slew 407 ps at ``spare_14_oai21x1_1/A1`` and 328 ps at ``spare_00_nand2x1_1/A`` against 320: the down
       stream's events crossed some 140 um from single x1 gates
   * - 2
     - A ``BUFx2`` half way on each of the two long nets
     - \-39.6
     - The two gates that join ``CONTROL[3]`` to the drops were drawn to the control bit in the south-west,
       and the drops ran there and back
   * - 3
     - ``CONTROL[3]`` left out of the placement of spares (it changes only by a register write)
     - +62.8
     - Hold +7.6 ps, no slew, capacitance or fanout miss, 0 DRC and antenna violations; the slack of the
       release layout is unchanged

The slack through each taken spare on trial 3 (``make eco-slack``, SS setup, FF hold in both modes)::

    spare                  role                 setup SS    hold FF shift hold
    spare_36_sdfhx1_1      control_3               492.3       40.4       40.4
    spare_13_ao22x1_2      freeze_next              68.7       45.7       45.7
    spare_35_ao22x1_1      result_drop              68.7      155.9      155.9
    spare_32_nand2x1_1     down_beat_drop          107.0      175.6      175.6
    spare_22_bufx2_2       down_beat_repeater      107.0      175.6      175.6
    whole design (after the change)                 62.8        7.6        7.6

The worst path through the spares, from the up stream's result queue to the freeze request, keeps 68.7 ps;
the design's worst path is still one of release 2.0.

Sign-off of the working clone, run ``eco-1``
--------------------------------------------

``make signoff-eco`` in the working clone at the sources of 0e4afa0 (no lock folder beside it, so the lock
was not compared) with the layout of trial 3 gave SIGNOFF FAIL with 27 checks passed and one failed: ``goals``, ``nets_rerouted: 41
(at most 38)``. The goal had been written before the two repeaters were added; it is 41 now, the count of
the ECO stage's touched-net list (16 new nets, 16 that gain a load, 9 tie nets). The same finding came from
the review of the change (R6-2). Among the passed checks: ``frozen`` 6 of 6 (ports, pins, pin order,
outline, base layers, clock tree; cells added, removed, moved and resized 0), ``equiv`` 6 of 6 against the
patched RTL's synthesis (3,754 s), ``rtl``, ``gatesim`` 24 of 24, ``bench`` 19 of 19, ``slack`` 42 of 42
(setup +60.9 ps, hold +7.2 ps, as release 2.0), ``power`` 73.27 mW against 73.26 mW, coverage 98.4% of
lines and 96.0% of branches, and mutants 90% and 95% with the four survivors of release 2.0. The new run
is an extra bench of the configuration, because the bench allows twelve runs; the command runs it in its
coverage and mutant checks only, so the own ECO checks run it with the simulator.

The own checks that followed stopped in that clone with the sign-off command's make. They were run again
there with ``make eco-checks`` at 4b3062e: scan shift on the 2.1 netlist (56 chains, longest 339, the taken flop off
the chains with ``SI`` and ``SE`` tied low, which the floorplan check also passed), the clock report with
the taken flop held to the ``clk_ctl`` limits (107 registers, 312.4 to 313.5 ps), the unit sizes with the
16 taken spares in a row of their own, the four-state simulation, the Vt mix (0% SLVT), the views, the
gated share (98.2%), the gate enables, the gate-enable bench on the twelve runs, the four unit benches and
the stream unit bench passed, and the new run passed on the patched RTL in the simulator with the gate
enable checks. The mutant that ignores the up stream's drops failed the new run with 5 errors, as it must;
the first try of that target failed before simulating, because patch would not write through the linked
build folder.

Sign-off run ``release-7``
--------------------------

``make signoff`` in a clean clone with the lock folder beside it, an empty build folder and HOME, 8 threads,
started at 55eccff. While its release 2.0 sign-off command ran, the clone's checkout was moved to
4b3062e (d550ffc, 2a1d916 and 4b3062e change only the ECO make rules for the new run and its mutant, the
ECO picture's legend and documents), so the release 2.1 steps ran with the rules of 4b3062e. It built
release 2.0 (its final DEF byte for byte that of ``release-6``), signed it off, built release 2.1 on it
and signed that off::

    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS falsterbo_lea-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.1 verdict lines (times from the start of the command, which shared the machine with other runs)::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 403 s
    PASS  equiv        6 of 6 items passed, 7118 s
    PASS  rtl          7 of 7 items passed, 7920 s
    PASS  slack        42 of 42 items passed, 3982 s
    PASS  gatesim      24 of 24 items passed, 7548 s
    PASS  power        7 of 7 items passed, 6864 s
    PASS  mutants      2 of 2 items passed, 7866 s
    PASS  goals        10 of 10 items passed, 0 s

Frozen figures: cells added 0, removed 0, moved 0, resized 0, nets rerouted 41 (goal 41), with ports, pins,
pin order, outline, base layers and clock tree kept from the release 2.0 final DEF. ``power_mw`` 73.27
against 73.26 for release 2.0 and the goal of 74.7; setup +60.9 ps and hold +7.2 ps, as release 2.0.
Coverage 98.4% of lines and 96.0% of branches, mutants 90% and 95% with the four survivors of release 2.0.
Worst paths of the 2.1 sign-off (``scripts/worst_paths.py``)::

    clk_core to clk_core                    60.9  setup     g_dir[0].u_locator.u_solver.determinant[3] -> .inverse_of_first[7]/D
    inputs: east ports and ctl_phase        71.4  setup     down_tready -> g_dir[0].u_stream.skid_count[1]/D
    clk_ctl to clk_core                    112.2  setup     u_ctl_reset.rst/QN -> u_counters.update_value[54]/D

Hashes written before each sign-off command and after the own checks after it, equal in both::

    4cc869a60d21e7f43017b50044e6b379255fb29111eef6990be69bc0960d8318  build/final/falsterbo_lea.odb
    be9f830561f4bc0eeb6c81a30e80d94d3a794e605b26a33f588b899676a1b429  build/final/falsterbo_lea.def
    06e9d59020ba735f44936a9e83101b90c24d76aff7ec390fc21ae10496c5d09f  build/final/falsterbo_lea.spef
    bb38d1174afb32a92dc0eeb37fb8bc2dfb88ebd1049e639c4f8cd9c73ba7d48d  build/final/falsterbo_lea.gds
    261357094ac4ccc6f08a5fed685f4f047875ccaa7b32021e91b429127aea27fe  build/eco/final/falsterbo_lea.odb
    b3041858d068b9efdd208f73007fbbdd97ff45be31bd114277815441967bac89  build/eco/final/falsterbo_lea.def
    68161d29ea5f3d1cc26164587a1cd03ca4ed6f45ec583815b484997761ad7504  build/eco/final/falsterbo_lea.spef
    56dba86b1f9e9a0373bfa4b7000e2debbfe3cf4af6d61f563f10b0c1849e4fda  build/eco/final/falsterbo_lea.gds

The release 2.0 pair was compared by the run and found equal. The 2.1 DEF is byte for byte that of
``eco-1``. The spares taken are those of ``eco-1`` (list in the specification, Spare cells).

The own checks on the 2.1 layout in ``release-7`` passed: scan shift (56 chains, longest 339), the clock
report with the taken flop, the taken flop's scan pins tied low, Vt mix, views, four-state simulation,
the gate-enable bench on the twelve runs, gated share 98.2%, gate enables, the stream unit bench, the new
run on the patched RTL, the mutant of the new logic failing the new run with 5 errors, the reset fall (0
falls over their bound at SS) and the timing simulation at SS with the new run among the runs
(``drop_trigger`` PASS in 508 s), the timing simulation at FF, and ``make eco-tests-on-base`` (the twelve
locked runs of the patched bench pass on the 2.0 RTL, and the new run fails there with 46 errors, 2 at the
read-back and 7 at the freeze checks). The 2.1 hashes were equal before the command and after the own
checks, and ``make signoff`` exited 0 after 311 min on a machine shared with other runs.
``runs/signoff.csv`` holds the figures that the run's ``--record`` wrote for both configurations.
