Release 3.3: candidates across a gap at offset 0 and sets of repeats while a turned lane is mapped
==================================================================================================

Release 3.3 is release 3.2 with two faults of the lane front end and the lane map mended, in a new layout of
the same outline, pins and pin order. Each fault lost or falsified decoded data on legal input. This record
covers the runs that show each fault, the layout and the sign-off run ``release-14``. The commit messages of
98cb6cc and 5a0f059 give the cause and the mend of each fault.

Runs that show the faults
-------------------------

Each fault has a run of the port testbench, an extra bench of the sign-off configuration, checked codeword by
codeword against the reference model. Each fails on the release 3.2 RTL (6bd2c55) and passes on the mended RTL,
both on the zero-delay simulator, with the same testbench and cases. The reference model follows the two
changed rules (98cb6cc); with it the cases of the locked testbench and the twelve earlier port runs regenerate
byte for byte.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run (slots)
     - On 6bd2c55
     - On the mended RTL
   * - A lane at bit offset 0 that pauses after a candidate's marker locks one or two frames late
     - ``offset0_pause`` (15,021): 2+2, down lane 2 at offset 0 reset for 2 or 3 rclk2 cycles about 580 words
       before its next marker, three times; a three-cycle valid-low pause follows the first marker after the
       reset, then the second, then the third
     - BENCH FAIL, 7 errors: ``LANE_STATUS`` 0x020bd0c0 (lane 2 unlocked, down inactive) in frames 4 and 9,
       down frame 4 and frames 9 to 10 (96 codewords) missing. The third part, whose third marker takes no lock in either design,
       passes.
     - BENCH PASS
   * - A set of repeats alone is released while a turned lane is still mapped to the direction that it left
     - ``turn_repeats`` (8,670): 2+2 to 3+1 twice; lane 1 turns from up to down with lane 3's up transition
       marker and both down transition markers of lanes 2 and 0 damaged; it retrains for 95 ns and comes 60
       words behind them, then, after a turn back, for 104 ns and 2 words behind them
     - BENCH FAIL, 22 errors in both turns: down data packets that match no codeword that the link sent and
       their decoded results, ``DOWN_CODEWORDS`` 361 and ``DOWN_UNCORRECTABLE`` 4 where the model gives 352 and 0
     - BENCH PASS

In the first turn of ``turn_repeats`` the down repeats became waiting requests 114.5 ns after lane 1 went
invalid, as in the fault's report. A lane map that takes every lane's present lock in place of its lock since
its mapping, the mend suggested as an example with the fault, fails the second turn (11 errors): lane 1 locks
on its good marker while up still maps it. A front end that takes a single-marker lock at offset 0 of the
first window after a gap fails ``stale_window`` (10 errors), and one that takes a third marker's lock there
fails ``offset0_pause`` (385 errors). ``make check-port-runs-mutants`` requires the three failures, besides the
earlier ones. The model's unit tests gain a candidate across a pause at offset 0 (fails on the old model) and
the refused third marker (passes on both, since the old model never counted that marker).

The reliance of the new lane map rule was measured in ``turn_repeats`` on the RTL, with a probe module beside
the testbench (not committed): the unlock of lane 1 reached the lane map 11.34 and 11.57 ns after its
``lane1_valid`` fell, and the down markers of lanes 2 and 0 became waiting requests 11.31 ns after the input
word that completes them was presented.

Found by reasoning and not covered by a run: a mapped lane whose lock falls for another reason, a short
valid-low pause for example, also holds back sets of repeats alone until its next release into the map, so a
round whose markers are all damaged then costs its direction that frame (the specification states it).

Layout
------

The mended RTL was laid out once, by the flow of release 3.2 with its scripts and settings unchanged, inside
the sign-off run below. Synthesis gave 57,854 cells, 1,670 fewer than for release 3.2; where the difference
comes from was not analysed. The global route left 4 tracks of overflow (limit 9) at +36.2 ps of setup and
+5.0 ps of hold; the flow's final report gave +36.6 ps and +8.6 ps, no DRC violation and 64,644 placed cells.

Sign-off, release-14
--------------------

``make -j2 signoff`` in a clean clone at 5a0f059 with the lock beside it, an empty build folder and HOME and 8
threads started at 21:36 and ended at 23:15 with exit 0.

::

    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed
    PASS  goals        7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/error_records.sv:40: u_trace.g_lane[0].u_lane.u_records.write_valid stuck at 1
            note: survivor 14 (all): rtl/stream_out.sv:139: g_dir[0].u_stream.discarding stuck at 1
            note: survivor 22 (all): rtl/deskew_fifo.sv:152: g_lane[3].u_fifo.flush_active stuck at 1
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    hold/func/FF  0.004413 ns (at least 0), g_lane[1].u_fifo.u_read_side.serial_base_next[11]$_SDFFE_PP0P_/QN
                  to g_dir[0].u_reassembly.word_serial[23]$_DFFE_PP_/D
    setup/func/SS 0.035366 ns (at least 0), up_tready to g_dir[1].u_stream.skid_count[1]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - release-13 (3.2)
     - release-14 (3.3)
   * - Setup, func SS / TT / FF (ps)
     - +53.3 / +173.9 / +228.8
     - +35.4 / +155.4 / +217.4
   * - Setup, scan_shift SS (ps)
     - +444.3
     - +383.8
   * - Hold, SS / TT / FF (ps)
     - +11.1 / +9.6 / +5.7
     - +17.8 / +15.5 / +4.4
   * - Power on the workload (mW)
     - 73.37
     - 73.52 (goal 74.7)
   * - Static IR drop
     - 1.53%
     - 1.51%
   * - Synthesized and placed cells
     - 59,524, 66,199 (722 spare)
     - 57,854, 64,644 (648 spare)
   * - Hold buffers (tree, global route, ECO)
     - 1,473 (1,134, 42, 297)
     - 1,501 (1,128, 20, 353)
   * - Global route overflow
     - 0
     - 4
   * - clk_core insertion max / mean, skew (ps)
     - 336.6 / 316.7, 35.7
     - 331.7 / 314.7, 39.5
   * - Port to the local gates' clock pins (ps, budget 290)
     - 302.2
     - 300.3
   * - Stream valid fall after ``rst_core_n``, down / up (ps, bound 443.9)
     - 284 / 307
     - 305 / 324
   * - Coverage, lines and branches
     - 99.0%, 96.9%
     - 99.0%, 97.0%
   * - Mutants, all and control (extra bench included; locked bench alone)
     - 90% (27 of 30), 100%; 90%, 95%
     - 90% (27 of 30), 100%; 90%, 95%

Own checks, all passed: four-state (1,558 sampled cycles), scan shift (56 chains, 17,986 registers, longest
341), clock reports at SS, TT and FF, gated share 98.2% of 16,055, gate enables (at most 3 levels), Vt mix
(0% SLVT), views, the unit benches, the gate-enable bench, the drop trigger run and its mutant, the fourteen
port runs on the RTL and their mutants (among them the three new ones above), the bounded drop runs and their
mutants, the reset fall (0 over), the hold buffer count and its reconciliation with the logs, the signed-file
hashes, and the timing simulations at SS and FF: the eight main runs and the fourteen port runs
(``offset0_pause`` 222 s, ``turn_repeats`` 147 s at SS), with no timing check violation outside the
synchronizers and the reset windows in any run.

::

    SS offset0_pause: PASS in 222 s, annotated 64186 cells, 1098405 paths, 212785 wires, 781845 checks, 1242 timing check violations (79 at the start or after 9 reset assertions, 0 elsewhere)
    SS turn_repeats: PASS in 147 s, annotated 64186 cells, 1098405 paths, 212785 wires, 781845 checks, 1591 timing check violations (75 at the start or after 6 reset assertions, 0 elsewhere)
    FF offset0_pause: PASS in 234 s, annotated 64186 cells, 1105697 paths, 212785 wires, 781845 checks, 1584 timing check violations (209 at the start or after 9 reset assertions, 0 elsewhere)
    FF turn_repeats: PASS in 142 s, annotated 64186 cells, 1105697 paths, 212785 wires, 781845 checks, 493 timing check violations (209 at the start or after 6 reset assertions, 0 elsewhere)
    timing sim SS: PASS
    timing sim FF: PASS

``make floorplan-check``, which ``make signoff`` does not run, was run on the build folder of release-14 after
the run: 54.14% at the start of placement (target 54 +/- 1), PASS. The spare flop table of the specification
(Spare cells) was regenerated from this run's SS clock report: 36 clusters, 648 cells.

The locked testbench, the unit benches and the port runs also passed on the mended RTL before the layout
(``signoff --only lock,design,bench`` on the RTL of 98cb6cc, with the twelve earlier port runs: 3 passed).

CI, ci-12
---------

``.ci/run`` in a clean clone at 5a0f059 with an empty HOME installed what it uses and passed ``make test`` in
32 minutes (23:16 to 23:48): the function checks of the sign-off command (design, bench, coverage, mutants;
the lock not applicable without the lock beside the clone), the flow through placement with its checks,
equivalence, the early sign-off, the floorplan check (54.14%), and the drop trigger and port runs with their
mutants, the three new ones among them, and the bounded drop runs.

What is open
------------

- The three survivors of release 3.0's mutant draw remain (records' ``write_valid``, the stream's
  ``discarding``, lane 3's ``flush_active``).
- The local gates' clock pins reach 300.3 ps against the specification's planning budget of 290 ps; the
  insertion delay, 331.7 ps, is within 350.
- The bounded checks of the drop runs pass a freeze request one cycle late from a beat drop; the exact checks
  on the RTL catch it.
- placed_cells stays pending (64,644 against about 50,000).
- The weakness found by reasoning, under Runs that show the faults.
