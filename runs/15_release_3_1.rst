Release 3.1: lane lock, marker release and control reset mends
=============================================================

Release 3.1 is release 3.0 with five faults of its RTL mended, in a new layout of the same outline, pins and
pin order. Four of the faults lost or falsified decoded data on legal input, and the fifth let a control reset
alone land part of a register command in running core registers. This record covers the runs that showed
each fault, the layouts that led to the release and the sign-off runs ``release-11`` and ``release-12``. The commit messages of
e2220f4, 05a5ee2, ccd0084 and b39f39b give the cause and the mend of each fault.

Runs that show the faults
-------------------------

Each fault has a run of the port testbench, an extra bench of the sign-off configuration, that fails on the
release 3.0 RTL (7ab3ae5) and passes on the mended RTL. The reference model needed no change: it already judges
each aligned word once with the lane's state at that word, restarts a three-marker candidate at any good
marker, and only counts the markers of the lanes that a frame's set holds.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run (slots)
     - On 7ab3ae5
     - On the mended RTL
   * - A leaving lane's last marker slot waits alone and times its old or new direction out
     - ``leave_slot`` (18,999), six 1+3 to 2+2 turns, three slot contents
     - BENCH FAIL, 18 errors: up codewords #100 to #127 missing after a closing beat of #99; down loses 7
       after a slot naming down; ``DOWN_CODEWORDS`` 562 of 576
     - BENCH PASS
   * - A lane at bit offset 0 relocks on its own stale transition marker after a gap
     - ``stale_relock`` (6,698)
     - BENCH FAIL, 10 errors: 9 up codewords lost, down silent for frames 2 to 7, ``LANE_STATUS`` 0x000f0000
     - BENCH PASS
   * - A good marker off a held candidate's slot is ignored, so a lane locks a frame late
     - ``late_lock`` (5,792)
     - BENCH FAIL, 4 errors: lane 1 unlocked 100 slots after M4, down frame 5 missing
     - BENCH PASS
   * - A set of repeats alone releases a direction that gained a lane, which decodes codewords never sent
     - ``damaged_transition`` (6,706), both arrival orders and a two-lane direction with both markers damaged
     - BENCH FAIL, 46 errors: 18 down and 4 up packets that the link never sent, 145 decoded results for 128
     - BENCH PASS
   * - A control reset alone cuts a command inside the core cycle that executes it
     - ``ctl_reset_sweep`` (32,021; 206 points), ``rst_ctl_n`` swept over the executing cycle in 20 ps steps
     - zero delay: BENCH FAIL, 24 errors (drop counters cleared two cycles before the decode counters);
       release 3.0's layout (run ``premend``, the same database as ``release-9``): FAIL at SS (803 errors,
       timing checks at ``u_counters.histogram``, ``u_lane_map.dir_open``, ``g_dir[0].u_stream.dropped_beats``
       after ``rst_ctl_n``) and at FF (438 errors)
     - BENCH PASS at zero delay; the timing simulations of ``release-11`` below

The timing simulations forgave every timing check within one ``clk_ctl`` period of any reset assertion, which
hid the fifth fault. After ``rst_ctl_n`` they now forgive only registers whose clock, traced in the hand-off
netlist, is ``clk_ctl``; ``make timing-sim-bad`` shows a counters register's check after the control reset
failing, where the old rule passed it.

The mend of the lock rule moved the lock of the port run ``marker_pair`` from frame 7 to frame 5, and the lane 2
candidate mutant then passed it. Frame 3's alignment marker is now damaged on every lane, so the run again
locks at frame 7 and the mutant locks lane 2 at frame 6 (``LANE_STATUS`` 0x00040000, 1 error). The locked
testbench passes all its runs on the mended RTL (``signoff --only lock,design,bench``: 19 of 19, at e2220f4
and again with the one-cycle counters clear of 05a5ee2), and so do the four unit benches.

A first sweep of the control reset showed that the mend planned first, the request masks retimed to
``clk_core``, left the clear of the counters in two parts: the stream units' drop counters took the command
as a level from the register block two cycles before the counters unit cleared the decode counters. The
counters unit now drives the drop counters' clear in its executing cycle (05a5ee2), and the sweep judges the
six counters as one command.

Layouts on the way
------------------

All built at 8 threads from an empty build folder or from the stage that changed, on a machine that takes about
15 minutes from synthesis to the hand-off views.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Change
     - Overflow
     - Late local gates moved, ECO hold buffers
     - Setup, hold at the final stage (ps)
   * - premend
     - 7ab3ae5
     - release 3.0 again, for the timing simulations before the mend
     - 8
     - 2, 298
     - +67.0, +8.9 (as ``route-19``)
   * - route-20
     - e2220f4
     - the mended RTL
     - 1
     - 226, 1,554
     - \-63.8, +5.8
   * - route-21
     - e2220f4, root anchor of ccd0084
     - ``u_ctl_reset_core`` at the clock root
     - 7
     - 313, 7,011
     - \-161.0, \-7.7
   * - route-21a
     - as route-21, ECO stage only
     - probe: no gate moved (``CLOCK_GATE_LATEST`` set to 400 on the command line)
     - 7
     - 0, 333
     - +43.7, +1.4
   * - route-22
     - e2220f4, ccd0084's flow
     - only outlying late gates move
     - 7
     - 1, \-
     - +44.0, +1.2
   * - route-23
     - 8acb49b
     - one-cycle counters clear
     - 23 (limit 9)
     - \-
     - stopped at global route
   * - route-24
     - b39f39b
     - output register strip at 45% fill
     - 8
     - 5, \-
     - +44.7, +7.7

Route-20 put the new synchronizer of the control reset beside the register block in the south, and the
ungated tree that reached it grew from 34 um of wire and 31.5 ps to 243 um and 104 ps. With it anchored at the
clock root (route-21) that tree took 35 ps again, but every regional branch was still reached about 12 ps
later than in release 3.0 before the pads (``u_gate_cnt`` 339.1 ps against 325.8), because the tree builder
made the cnt tree slower (191 to 209 ps against 180 to 198, 16,967 um of wire against 15,930) and lane 0's tree
of 792 sinks took 66 buffers where its 777 took 22. With 342 local gates past the 302 ps mark the ECO stage
moved 313 of them up their tree, a level ahead of the registers beside them, and hold repair then took 7,011
buffers and setup ended at -161 ps.

Route-21a showed what the tree gives with no gate moved: clk_core insertion 337.8 ps (limit 350), skew
28.0 ps, and the local gates' clock pins up to 297.8 ps, over the specification's planning budget of 290 ps,
as in release 2.0. A late gate now moves only if it is also more than 15 ps above the mean of its clock's
local gates, which is what the move evens out. Route-22 moved one.

The sign-off timing of route-22 (``signoff run --only slack,clocks,electrical``) failed hold at FF by 1.8 ps on
one path, from ``scan_in[51]`` to the scan input of ``u_counters.window_corrected[17]``, in both modes, with the
flow at +1.2 ps on the same path; electrical passed. Route-23 then overflowed the global route by 23 tracks,
6 of 21 edges in the gcell column just west of the output register strip and the rest at the counters' east
end. That column held 1 of 7 edges in route-19 and 3 of 7 in route-22, so the strip, 4.6 um wide at the
common fill, is drawn at the counters' 45% (5.6 um). Route-24 overflowed by 8 tracks, again in the column
west of the strip, which stays the layout's hot spot.

Sign-off, release-11
--------------------

``make -j2 signoff`` in a clean clone at b39f39b with the lock beside it, an empty build folder and HOME and 8
threads started at 23:59 and ended at 02:30 with exit 2. The final DEF is byte-equal to route-24's, and the
hashes of the signed files were equal before the command and after the own checks.

::

    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 12 (all): rtl/lane_map.sv:156: bit 3 of a constant inverted in
            'wait_cycles[dir] == 7'(REPEAT_HOLD - 1)', in the logic of u_lane_map.hold_done

.. list-table::
   :header-rows: 1

   * - Figure
     - release-9 (3.0)
     - release-11 (3.1)
   * - Setup, func SS / TT / FF (ps)
     - +64.1 / +182.3 / +236.9
     - +42.4 / +169.4 / +226.4
   * - Hold, SS / TT / FF (ps)
     - +16.5 / +16.6 / +4.6
     - +21.8 / +16.7 / +5.7
   * - Power on the workload (mW)
     - 72.87
     - 73.27 (goal 74.7)
   * - Static IR drop
     - 1.50%
     - 1.50%
   * - Placed cells
     - 64,440
     - 64,705
   * - Hold buffers (tree, global route, ECO)
     - 1,573
     - 1,430 (1,058, 13, 359)
   * - Global route overflow
     - 8
     - 8
   * - clk_core insertion max / mean, skew (ps)
     - 328.9 / 310.3, 29.1
     - 342.9 / 319.5, 43.3
   * - Port to the local gates' clock pins (ps, budget 290)
     - 281.7
     - 306.9
   * - Coverage, lines and branches
     - 98.7%, 96.4%
     - 99.0%, 96.9%
   * - Mutants, all and control (extra bench included; locked bench alone)
     - 90% (27 of 30), 100%
     - 86.7% (26 of 30), 100% (20 of 20); 86.7%, 95%

Own checks that passed: four-state (1,558 sampled cycles), scan shift (56 chains, 17,982 registers, longest
341), clock reports at SS, TT and FF, gated share 98.2%, gate enables (at most 3 levels), Vt mix (0% SLVT),
views, the unit benches, the gate-enable bench, the drop trigger run and its mutant, the eight port runs on
the RTL with their mutants, the reset fall (0 of 12 over; ``down_tvalid`` 0.293 ns against 0.444 ns), and the
timing simulations at FF: the eight main runs and the eight port runs, ``ctl_reset_sweep`` among them with no
timing check outside the synchronizers and reset windows after its 208 control resets.

Two own checks failed:

- ``timing-sim-SS``: the locked testbench's run ``reset_min`` failed with one error, ``down: no codeword
  closed and reported abandoned within 300 cycles after lane 2 was reset``. It passes on the RTL, in the
  zero-delay netlist simulation of the sign-off command, at FF, and at SS on release 3.0's layout with the
  same rule of the timing simulations (run premend). The cause is under After release-11. Because the main
  runs failed first, the recipe did not start the port runs at SS.
- ``hold-buffers``: ``the log of 5_1_global_route gives 11 hold buffers, its database adds 13``. The count
  of the databases is 1,430 (worst hold 7.65 ps at FF in the flow); the cause is under After release-11.
- The run therefore ended with exit 2. The proof against release 2.1 is no longer part of it.

The port testbench of b39f39b still predicted ``drop_cycle`` from one calibration frame, and
``ctl_reset_sweep`` had 41 frames. With the bench of dcce096 and fe33aa3, the port runs were simulated again
on route-24's netlist, which is release-11's by the DEF: at SS and FF every port run passed (``drop_cycle``
352 s, ``leave_slot`` 543 s, 0 timing check violations outside the synchronizers and reset windows), except
``ctl_reset_sweep`` at SS, which ran out of case at slot 30,506 of 32,021 before its map sweep; with the 60
frames of fe33aa3 it passed at SS (map sweep done at cycle 40,469) and at FF. Those runs were made outside
``make signoff``.

After release-11
----------------

**reset_min at SS.** The run was simulated again on release-11's netlist and SDF (SS, the command line of
``make timing-sim-SS``) and on the RTL, each with a probe module added as a second top that prints the lock
state of every front end, the lane map's ``in_map`` and ``dir_lanes``, and around lane 2's reset down's
reassembly (``in_codeword``, ``chunk_index``), the down stream ports and the testbench's counts of truncated
packets and abandoned results (run probe-11). The lane map moves exactly as on the RTL: lane 1 relocks at
6,239 ns after its reset, down is loaded again at 6,262 ns, and lane 2's reset removes down at 6,665 ns in
both. Down's codeword in progress started in the same cycle in both, but when down stopped it had taken two
chunks on the RTL and one at SS. On the RTL it was closed by a closing beat (``D_tuser`` = 2'b10) and its
result came with ``abandoned`` set; at SS it had sent no beat, so, as the interface states for a direction
that stops after a codeword's first chunk but before its first beat, it left only its result, abandoned and
truncated, which the testbench took as a result (its count of abandoned results rose at 6,671 ns, its count
of truncated packets did not). The run's check ``expect_abandon`` waits for both counts to rise, so it fails
although the design does what the interface states. The locked testbench is not changed, and the miss stays
listed in ``signoff/pending``. The run has no timing check violation outside the synchronizers and the reset
windows.

**Hold buffer reconciliation.** The global route stage was replayed on release-11's 4_3 database with the
stage script and a count of the instances named ``hold*`` after each repair (run replay-11): the design rule
repair added ``load_slew5311`` and ``load_slew5312``, which its log counts, and ``hold5313`` and ``hold5314``,
which it does not; the setup and hold repairs added 3 and 8, as logged. The repair stages now call
``repair_design_counted`` (b94a1a2), which prints the count of the new hold cells, and the message pattern of
the hold buffer report takes that line (ac85671).

**The survivor of REPEAT_HOLD.** ``damaged_transition`` gained a third turn (f78e7dc): in frames 10 and 11 lane 2
joins down 60 words behind lane 0, whose transition marker is damaged, so its good marker becomes a request 69
cycles after lane 0's repeat (printed by a probe of the lane map on the RTL). The design holds the set of
repeats for 74 cycles, sees the conflicting marker, times down out and loses frame 10 only; the mutant with a
66-cycle hold releases lane 0 alone and decodes two codewords that the link never sent (5 errors).
``make check-port-runs-mutants`` requires that failure.

**Timing simulation recipe.** The port runs now start even when a main run fails (0fb40f6).

**route-25.** The flow rebuilt at b94a1a2 in the working build folder from the stages that changed: the final
DEF is byte-equal to release-11's, the logs of 4_3, 5_1 and 5_3 give 0, 2 and 0 hold buffers for the design
rule repair, and ``make hold-buffers`` passed (1,058, 13 and 359 cells by stage, each equal to its log).

Sign-off, release-12
--------------------

``make -j2 signoff`` in a clean clone at a1ec2f0 with the lock beside it, an empty build folder and HOME and 8
threads started at 04:10 and ended at 06:39 with exit 2. The final DEF is byte-equal to release-11's, so every
figure of the layout is release-11's, and the signed files' hashes were equal before the command and after the
own checks. The command's report differs from release-11's in the mutants:

::

    SIGNOFF PASS falsterbo_lea: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/error_records.sv:40: u_trace.g_lane[0].u_lane.u_records.write_valid stuck at 1
            note: survivor 15 (all): rtl/stream_out.sv:139: g_dir[0].u_stream.discarding stuck at 1
            note: survivor 22 (all): rtl/deskew_fifo.sv:152: g_lane[3].u_fifo.flush_active stuck at 1
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

All mutants 90% (27 of 30, mutant 12, the 66-cycle hold, caught by ``damaged_transition``), control 100% (20 of
20); coverage 99.0% of lines and 96.9% of branches (98.4% and 96.1% by the locked bench alone).

Own checks that passed: four-state (1,558 sampled cycles), scan shift (56 chains), clock reports at SS, TT and
FF, gated share 98.2%, gate enables, Vt mix (0% SLVT), views, the unit benches, the gate-enable bench, the
drop trigger run and its mutant, the eight port runs on the RTL and their mutants (the 66-cycle hold among them,
5 errors), the bounded drop runs and their mutants, the reset fall (0 over), the hold buffer count and its
reconciliation (1,430: 1,058, 13 and 359), the signed-file hashes, and the timing simulations at FF (eight main
and eight port runs) and the eight port runs at SS (``damaged_transition`` 240 s, ``ctl_reset_sweep`` 699 s
with 208 control resets; no timing check outside the synchronizers and reset windows in any run).

One own check failed: ``timing-sim-SS``, by the locked testbench's run ``reset_min`` alone, with the same error as
in release-11 (above). Hence exit 2.

What is open
------------

- ``reset_min`` at SS in the timing simulations: the design leaves only a result for a codeword stopped before
  its first beat, as the interface states, and the locked testbench's abandon check also waits for a closing
  beat (above).
- The three survivors of release 3.0's mutant draw remain (records' ``write_valid``, the stream's
  ``discarding``, lane 3's ``flush_active``).
- The local gates' clock pins reach 306.9 ps against the specification's planning budget of 290 ps (release
  2.0: 306.8); the insertion delay, 342.9 ps, is within 350.
- The bounded checks of the drop runs pass a freeze request one cycle late from a beat drop; the exact checks
  on the RTL catch it.
- The output register strip's west edge stays the global route's hot spot (8 of 9 tracks).
- placed_cells stays pending (64,705 against about 50,000).
