Release 3.2: lane lock and marker release mends
===============================================

Release 3.2 is release 3.1 with four faults of the lane front end and the lane map mended, in a new layout of
the same outline, pins and pin order, and with the locked testbench whose abandon check takes a result-only
abandon. Each fault lost or falsified decoded data on legal input. This record covers the runs that show each
fault, the layouts that led to the release and the sign-off run ``release-13``. The commit messages of 97f141a,
de61939 and 1d9412d give the cause and the mend of each fault and of the floorplan change.

Runs that show the faults
-------------------------

Each fault has a run of the port testbench, an extra bench of the sign-off configuration, checked codeword by
codeword against the reference model. Each fails on the release 3.1 RTL (755eaae) and passes on the mended RTL,
both on the zero-delay simulator. The reference model follows the two changed rules (97f141a): its front end
refuses a marker at offset 0 that an invalid slot follows, and its lane map takes the rounds of both directions
in time order, so that a set of repeats alone is complete only while every lane is mapped. With it the cases of
the locked testbench and the eight earlier port runs regenerate byte for byte.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run (slots)
     - On 755eaae
     - On the mended RTL
   * - A retraining lane that locks on its own last marker slot writes it without the leaving flag, and the
       slot times its direction out
     - ``leave_lock`` (7,460): 2+2 to 3+1 with lane 0 reset for 3 rclk0 cycles a round before it leaves up
       (single-marker lock), then a reset in down before a last slot that is the third marker of a candidate
     - BENCH FAIL, 11 errors: up codeword #66 abandoned and #67 to #79 missing in frame 2; down #308 abandoned
       and #309 to #335 missing in frame 7. Each part fails with the flag left out of its own lock branch alone.
     - BENCH PASS
   * - A retraining lane at bit offset 0 relocks on its own stale transition marker after a lane reset
     - ``stale_window`` (4,391): 2+2 to 3+1, lane 2 at offset 0 reset for one rclk2 cycle a round before it
       leaves up
     - BENCH FAIL, 10 errors: up #72 abandoned, ``LANE_STATUS`` 0x000f0000 (every lane locked, no map), down
       frames 2 to 4 never left
     - BENCH PASS
   * - Damaged transition markers on every lane of a gaining direction release it with its old lanes
     - ``damaged_gain`` (8,232): 3+1 to 2+2 with both up transition markers damaged, then 1+3 to 2+2 with both
       down transition markers damaged
     - BENCH FAIL, 68 errors: up and down packets that match no codeword that the link sent, 224 down results
       where the model allows 208
     - BENCH PASS
   * - A round of damaged alignment markers in a skewed direction overflows the early lane during the hold
     - ``damaged_round`` (5,963): 2+2 with lane 2 46 words behind lane 1 and both up alignment markers of a
       round damaged, then 3+1 with all three down markers of a round damaged; ``LANE_DROPPED`` must read 0
     - BENCH FAIL, 159 errors: up codeword #35 out of step from beat 5 on (the fourth codeword of the frame),
       ``LANE_DROPPED`` 47, 47, 115 and 117
     - BENCH PASS

Runs 1 and 2 fail with the old front end alone and pass with the old lane map alone; runs 3 and 4 do the
opposite. The mutant of the 74-cycle hold no longer applies. A lane map that releases a set of repeats alone
while a lane is out of the map fails ``damaged_transition`` (19 errors) and ``damaged_gain`` (68), and
``make check-port-runs-mutants`` requires both failures. The locked testbench, the unit benches and the twelve
port runs pass on the mended RTL (``signoff --only lock,design,bench``: 3 passed).

Found by reasoning and not covered by a run: the release of a set of repeats alone relies on a turned lane
being out of the map before the gaining direction's round, which holds while retraining lasts longer than the
84 cycles in which the direction that it left releases or times out; and a round whose markers are all damaged
now costs its direction that frame whenever a lane is out of the map, for example while a reset lane retrains.

Layouts on the way
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Change
     - Overflow
     - Setup, hold (ps)
   * - route-26
     - 97f141a
     - the mended RTL, 8 threads
     - 51 (limit 9), stopped at global route
     - +44.3, +5.4 at global route
   * - ports-40
     - 97f141a, 4 threads
     - output strip at 40% fill (6.4 um)
     - 18
     - +25.1 at global route
   * - ports-35
     - 97f141a, 4 threads
     - output strip at 35% fill (7.3 um)
     - 22
     - +27.7 at global route
   * - route-27 (channel-10)
     - 97f141a and 1d9412d's floorplan, 8 threads from the tree
     - counters region 10 um short of the strip
     - 0
     - +57.4, +7.6 in the final report; no DRC
   * - channel-20
     - as channel-10, 4 threads
     - counters region 20 um short of the strip
     - 1
     - +38.9 at global route

Route-26 overflowed by 51 tracks on 48 edges, all horizontal, in the gcell columns at x 196 to 198 um and y 67
to 90 um. The nets there were the up direction's: beats from its gearbox and the skid and output logic of its
stream. The up stream's pins lie on the east edge beside the counters region (y 49 to 69 um), which reached the
strip, so the stream was placed north of it among the down outputs (137 of its registers in each of the two
bins at x 186 to 195 um, y 70 to 90 um, in a count of the placed cells by 9 x 10 um bins) and its nets fanned
down into the strip at the corner. A wider strip only moved the hot spot into the strip. With the counters region 10 um short
of the strip the channel holds the up stream beside its pins and the global route has no overflow.

Sign-off, release-13
--------------------

``make -j2 signoff`` in a clean clone at 1d9412d with the lock beside it, an empty build folder and HOME and 8
threads started at 15:47 and ended at 17:33 with exit 0. The final DEF is byte-equal to route-27's, and the
hashes of the signed files were equal before the command and after the own checks.

::

    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/error_records.sv:40: u_trace.g_lane[0].u_lane.u_records.write_valid stuck at 1
            note: survivor 14 (all): rtl/stream_out.sv:139: g_dir[0].u_stream.discarding stuck at 1
            note: survivor 22 (all): rtl/deskew_fifo.sv:152: g_lane[3].u_fifo.flush_active stuck at 1
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - release-12 (3.1)
     - release-13 (3.2)
   * - Setup, func SS / TT / FF (ps)
     - +42.4 / +169.4 / +226.4
     - +53.3 / +173.9 / +228.8
   * - Setup, scan_shift SS (ps)
     - +503.1
     - +444.3
   * - Hold, SS / TT / FF (ps)
     - +21.8 / +16.7 / +5.7
     - +11.1 / +9.6 / +5.7
   * - Power on the workload (mW)
     - 73.27
     - 73.37 (goal 74.7)
   * - Static IR drop
     - 1.50%
     - 1.53%
   * - Synthesized and placed cells
     - 57,917, 64,705
     - 59,524, 66,199 (722 spare)
   * - Hold buffers (tree, global route, ECO)
     - 1,430 (1,058, 13, 359)
     - 1,473 (1,134, 42, 297)
   * - Global route overflow
     - 8
     - 0
   * - clk_core insertion max / mean, skew (ps)
     - 342.9 / 319.5, 43.3
     - 336.6 / 316.7, 35.7
   * - Port to the local gates' clock pins (ps, budget 290)
     - 306.9
     - 302.2
   * - Stream valid fall after ``rst_core_n``, down / up (ps, bound 443.9)
     - 293 / 297
     - 284 / 307
   * - Coverage, lines and branches
     - 99.0%, 96.9%
     - 99.0%, 96.9%
   * - Mutants, all and control (extra bench included; locked bench alone)
     - 90% (27 of 30), 100%; 86.7%, 95%
     - 90% (27 of 30), 100%; 90%, 95%

Own checks, all passed: four-state (1,558 sampled cycles), scan shift (56 chains, 17,982 registers, longest
341), clock reports at SS, TT and FF, gated share 98.2% of 16,051, gate enables (at most 3 levels), Vt mix
(0% SLVT), views, the unit benches, the gate-enable bench, the drop trigger run and its mutant, the twelve port
runs on the RTL and their mutants (the lane map mutant fails ``damaged_transition`` with 19 errors and
``damaged_gain`` with 68), the bounded drop runs and their mutants, the reset fall (0 over), the hold buffer
count and its reconciliation with the logs, the signed-file hashes, and the timing simulations at SS and FF:
the eight main runs (``reset_min`` 181 s at SS) and the twelve port runs (``leave_lock`` 146 s,
``stale_window`` 87 s, ``damaged_gain`` 129 s, ``damaged_round`` 112 s at SS), with no timing check violation
outside the synchronizers and the reset windows in any run.

::

    SS reset_min: PASS in 181 s, annotated 65739 cells, 1164473 paths, 216455 wires, 781845 checks, 1911 timing check violations (175 at the start or after 12 reset assertions, 0 elsewhere)
    SS leave_lock: PASS in 146 s, annotated 65739 cells, 1164473 paths, 216455 wires, 781845 checks, 969 timing check violations (221 at the start or after 8 reset assertions, 0 elsewhere)
    timing sim SS: PASS
    timing sim FF: PASS

``make floorplan-check``, which ``make signoff`` does not run, was run on the build folder of release-13 after
the run: 54.44% at the start of placement (target 54 +/- 1), PASS.

The synthesized netlist has 1,607 cells more than release 3.1's for a change of a few gates in each front end
and fewer in the lane map; the unit size table (``make unit-sizes``) gives each front end 2,611 to 2,643 cells.
Where the rest came from was not analysed.

CI, ci-11
---------

``.ci/run`` in a clean clone at 2dd4cea with an empty HOME installed what it uses and passed ``make test`` in
34 minutes (18:05 to 18:39): the function checks of the sign-off command (design, bench, coverage, mutants;
the lock not applicable without the lock beside the clone), the flow through placement with its checks,
equivalence, the early sign-off, the floorplan check, and the drop trigger and port runs with their mutants
and the bounded drop runs.

What is open
------------

- The three survivors of release 3.0's mutant draw remain (records' ``write_valid``, the stream's
  ``discarding``, lane 3's ``flush_active``).
- The local gates' clock pins reach 302.2 ps against the specification's planning budget of 290 ps; the
  insertion delay, 336.6 ps, is within 350.
- The bounded checks of the drop runs pass a freeze request one cycle late from a beat drop; the exact checks
  on the RTL catch it.
- placed_cells stays pending (66,199 against about 50,000).
- The two weaknesses found by reasoning, under Runs that show the faults.
