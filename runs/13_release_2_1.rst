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
