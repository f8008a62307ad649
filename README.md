# Falsterbo-LEA

Falsterbo-LEA is the error analyzer block for one probed port of a USB4 v2 link, hardened in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C). It takes the four deserialized lanes from a passive tap, locks to each
lane's markers, deskews the lanes, follows the link as it moves between 2+2 and 3+1 lanes, rebuilds and
decodes the RS(240,236) codewords of both directions, and charges every corrected symbol to the lane
that carried it. Decoded codewords and their results leave on one 128-bit stream per direction, with
per-lane histograms of corrected symbols and a 256-word trace of each lane around the latest
transition behind an AXI4-Lite register port.

![Final layout](doc/images/layout.png)

The picture is the final layout of release 3.3 (run `release-14`), drawn by `make final-picture` with each
unit in its own colour: lane front ends and the FIFO column in the west, the lane map and the seven regional gates at the clock root in the north-west, the
reassembly and locators of both directions in the north-east, the counters across the middle, the trace SRAMs
and their logic in the south, the stream outputs along the east edge with the up stream in the channel beside
its pins, and the spare cells for metal-only ECOs in cyan. The clock trunk and the regional gates are drawn
over it, and `doc/images/clock_structure.png` shows the clock tree alone with its 960 local gates.

**Status: release 3.3 is signed off.** Release 3.3 is release 3.2 with two faults of the lane front end and
the lane map mended, in a new layout of the same outline with the same pins in the same order (see Release
3.3). Run `release-14`, a `make -j2 signoff` from a clean clone at commit 5a0f059 with the lock beside it,
empty build folder and HOME and 8 threads, gave SIGNOFF PASS (29 checks passed, the lock, the frozen ports and
pin order, the die area goal and the power goal among them), every own check passed, and the run ended with
exit 0 after 99 minutes. The planned size of about 50,000 placed cells is missed and listed in
`signoff/pending`.

Release 3.2 (run `release-13` at 1d9412d, SIGNOFF PASS) stays at its commit, as do the earlier releases.
Release 3.1 (run `release-12` at a1ec2f0, SIGNOFF PASS, with the locked testbench's run `reset_min` failing
in the SS timing simulation under the testbench of that time) stays at its commit.
Release 3.0 (run `release-9` at dc4c9a6, SIGNOFF PASS, with the port run `drop_cycle` failing in its timing
simulations) and releases 2.0 and 2.1 stay at their commits: run `release-5` gave SIGNOFF PASS for release 2.0
at 56e8b2c, and run `rebuild-3`, `make signoff-release-2.1` at 6f8557f, gave SIGNOFF PASS for release 2.0 (28
checks) and for release 2.1 (28 checks; no lock beside its worktree), every own check of both passed, and it
ended with exit 0 (`runs/14_release_3_0.rst`).

## Targets and results

Each figure is of release 3.3 and comes from run `release-14` (`runs/17_release_3_3.rst`) and the report or
check that the last column names; those of releases 3.2, 3.1 and 3.0 are in `runs/16_release_3_2.rst`,
`runs/15_release_3_1.rst` and `runs/14_release_3_0.rst`. Timing is with extracted parasitics, 5% OCV and
the specification's uncertainties. The figures of release 2.0 are in `runs/11_release_2_0.rst`, and those of releases 1.0 and
1.1 in `runs/08_release_1_0.rst` and `runs/09_release_1_1.rst`.

| Target (specification) | Limit | Measured | Source in `release-14` |
|---|---|---|---|
| Clock | 1.125 GHz (888.89 ps) at SS | met | sign-off `period_clk_core_ns`, `slack` |
| Setup slack, both modes, SS, TT and FF | >= 0 | +35.4 ps (func, SS), +155.4 (TT), +217.4 (FF); +383.8 ps (scan_shift, SS) | sign-off `setup_slack_*` |
| Hold slack, both modes, SS, TT and FF | >= 0 | +17.8 ps (SS), +15.5 ps (TT), +4.4 ps (FF), in both modes; at FF from lane 1's read side to the down reassembly's word serial | sign-off `hold_slack_*` |
| Power on the workload (release 3.0 goal, kept) | <= 74.7 mW (release 2.1 plus 2%) | 73.52 mW (release 3.2: 73.37) | sign-off `power_mw` |
| clk_core insertion delay | <= 350 ps | 331.7 ps max, 314.7 ps mean (SS) | own clock report (`make checks`) |
| Port to the local gates' clock pins (specification's planning budget) | <= 290 ps | 300.3 ps (SS), missed (release 3.2: 302.2); the insertion limit holds | own clock report |
| rclk insertion delay | <= 350 ps | 123.8 ps max (SS) | own clock report |
| clk_ctl insertion delay (from the clk_core port) | <= 420 ps | 314.7 ps max (SS) | own clock report |
| Skew within each clock | <= 80 ps | clk_core 39.5 ps, clk_ctl 2.5 ps, rclks 12.6 ps (SS) | own clock report |
| clk_core registers behind the regional gates | >= 85% | 98.2% of 16,055 | own gated-share check |
| Gate enables from the lane-map register | one cycle, <= 3 levels | at most 3 levels, and equal to the decode in every cycle of every run | own gate-enable check and gate-enable bench |
| SLVT share of cells | <= 35% | 0% | own Vt-mix check |
| Static IR drop per rail | <= 3% | 1.51%; an estimate, the macros have typical views only | sign-off `ir_drop_pct` |
| Ports and pin order of release 2.1 | unchanged | ports and pin order equal to release 2.1's final DEF, made at its commit (0 changes) | sign-off `frozen` |
| Die area (release 3.0 goal inside the locked band of 27,800 to 29,450 um2) | 28,682.7 to 28,683.7 um2 | 28,683.2 um2 (206.28 x 139.05 um) | sign-off `die_area_um2`, `goals` |
| Utilization at placement start | 54% +/- 1 | 54.14% (release 3.2: 54.44%, same outline) | own floorplan check (`make floorplan-check`, run on release-14's build after the run) |
| Global route overflow | <= 9 tracks | 4 | flow, stage `5_1_global_route` |
| Hold buffers (release 3.0 goal, half of release 2.0's 5,493) | <= 2,746 | 1,501 (1,128 after the tree, 20 at global route, 353 in the ECO), each stage's count equal to its log | `make hold-buffers` |
| Stream valid fall after `rst_core_n` | <= 443.9 ps at SS | 305 ps (`down_tvalid`), 324 ps (`up_tvalid`) | own reset fall report (`make reset-fall`) |
| Scan chains, at most 400 registers, shift simulation | all pass | 56 chains, longest 341, all shift (17,986 registers, CONTROL[3] among them) | own scan shift simulation |
| Four-state reset simulation, no unknown control output | pass | pass (1,558 sampled cycles) | own four-state simulation |
| Timing simulations at SS and FF, port testbench runs included | pass | the eight main runs and the fourteen port runs pass at SS and FF, with no timing check outside the synchronizers and the reset windows; `ctl_reset_sweep` after its 208 control resets | `make timing-sim` |
| Throughput on the 3+1 link | >= 159.5 Gb/s | 159.96 Gb/s (workload run) | sign-off `bench_link_gbps` |
| Dropped words in the workload run | 0 | 0 | sign-off `bench_dropped_words` |
| Steering latency, marker to first word | <= 6 core cycles | 4 (steering unit test) | unit test (`make check-units`) |
| Coverage, lines and branches | >= 90% | 99.0%, 97.0% | sign-off `lines_percent`, `branches_percent` |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 100% (20 of 20) with the port testbench; 90%, 95% with the locked testbench alone | sign-off `mutants_percent`, `control_mutants_percent` |
| Placed cells | about 50,000 in the requirements | 64,644 with 648 spare cells (missed, listed in `signoff/pending`) | sign-off `placed_cells` |

The planned size cannot be reached: the RTL synthesizes to some 57,900 cells at the smallest histogram
size in range (`HIST_BINS` = 8), because the trace delay lines and error record tables were specified
after the estimate. The specification's section Size and outline gives the size of each unit. No function
was cut.

## Release 3.3

Release 3.3 is release 3.2 with two faults of the lane front end and the lane map mended, in a new layout of
the same outline, with the same pins on the same edges in the same order. Each fault lost or falsified decoded
data on legal input.

| Fault of release 3.2 | Mend | Run that fails on 6bd2c55 |
|---|---|---|
| A lane at bit offset 0 that paused after a marker of a three-marker candidate locked one or two frames late, because offset 0 of the first window after the pause was not searched | A marker at offset 0 of that window starts or advances a candidate; only the single-marker lock and the lock at a third marker are refused there | `offset0_pause` |
| A set of repeats alone (damaged transition markers) was released while a turned lane was still mapped to the direction that it left, and the gaining direction decoded codewords that the link never sent | Such a set is released only while every lane is mapped and none has been unlocked since its last release into the map | `turn_repeats` |

The runs are runs of the port testbench, checked codeword by codeword against the reference model, which
follows both changed rules. `make check-port-runs-mutants` requires that a lane map which takes every lane's
present lock in place of its lock since its mapping fails `turn_repeats`, and that a front end which takes
either lock at offset 0 after a gap fails `stale_window` or `offset0_pause`. The specification (Assumed link
behaviour, Lane front end, Release at markers) states the rules, the retraining that the block relies on and
the cost of a damaged transition marker. The records of the faults, runs and layout are in
`runs/17_release_3_3.rst`.

The layout is made by the same scripts and settings as release 3.2's. No ECO or metal change was needed. The
ECO stage stays idle with no patch in `eco/`, and the scripts of release 2.1's metal-only ECO run at 6f8557f
(see Release 2.1).

| | Release 3.2 (`release-13`) | Release 3.3 (`release-14`) |
|---|---|---|
| Setup, func SS (ps) | +53.3 | +35.4 |
| Hold, FF (ps) | +5.7 | +4.4 |
| Power on the workload | 73.37 mW | 73.52 mW |
| Global route overflow | 0 | 4 |
| Hold buffers | 1,473 | 1,501 |
| Port to the local gates' clock pins | 302.2 ps | 300.3 ps |
| Synthesized cells, placed cells | 59,524, 66,199 | 57,854, 64,644 |

Open in release 3.3:

- The three survivors of release 3.0's mutant draw remain (records' `write_valid`, the stream's
  `discarding`, lane 3's `flush_active`).
- The local gates' clock pins are reached at up to 300.3 ps, over the planning budget of 290 ps; the
  insertion delay, 331.7 ps, is within 350.
- The bounded checks of the drop runs pass a freeze request one cycle late from a beat drop; the exact checks
  on the RTL catch it.
- The placed size, 64,644 cells against about 50,000, stays in `signoff/pending`.
- A short valid-low pause right after the third marker of a candidate at offset 0 costs that lane three more
  markers before it locks, as the specification states (the third part of `offset0_pause`).
- Found by reasoning and not covered by a run: a mapped lane whose lock falls for a reason other than a turn,
  such as a short valid-low pause, also holds back sets of repeats alone until its next release into the map,
  so a round whose markers are all damaged then costs its direction that frame, as the specification states.

## Release 3.2

Release 3.2 is release 3.1 with four faults of the lane front end and the lane map mended, in a new layout of
the same outline, with the same pins on the same edges in the same order. Each fault lost or falsified decoded
data on legal input. The locked testbench now takes the result that a codeword stopped before its first beat
leaves alone as its abandon, so `reset_min` passes in the timing simulations at SS.

| Fault of release 3.1 | Mend | Run that fails on 755eaae |
|---|---|---|
| A retraining lane that locked on its own last marker slot wrote it without the leaving flag, and the slot, waiting alone, timed its direction out | Both lock branches set the leaving flag when valid low follows the slot, as the locked branch does | `leave_lock` |
| A retraining lane at bit offset 0 relocked on its own stale transition marker after a lane reset | Offset 0 of the first window after a gap is not searched, because its candidate lies wholly in the word before the gap (changed in release 3.3) | `stale_window` |
| Damaged transition markers on every lane of a gaining direction released it with its old lanes, which decoded codewords that the link never sent | A set of repeats alone is released only while every lane is in the map, since a direction gains a lane only after that lane has left the other one; otherwise the direction times out (changed in release 3.3) | `damaged_gain` |
| A round of damaged alignment markers held a skewed direction for 74 cycles, so its early lane overflowed and the frame was decoded out of step | Such a set is released as soon as it is complete, with the rule above; the run also requires `LANE_DROPPED` 0 | `damaged_round` |

The runs are runs of the port testbench, checked codeword by codeword against the reference model, which
follows both changed rules. The port testbench asserts lane resets from the case. A lane map that releases a
set of repeats alone while a lane is out of the map fails `damaged_transition` and `damaged_gain`
(`make check-port-runs-mutants`). The records of the faults, runs and layouts are in
`runs/16_release_3_2.rst`.

The layout changes in one place: the counters region stops 10 um short of the output register strip, so that
the up stream's logic sits beside its pins. With the region reaching the strip, that logic was placed north
of it among the down outputs, and the mended netlist overflowed the global route there by 51 tracks; the
channel takes it to 0. No ECO or metal change was needed. The ECO stage stays idle with no patch in `eco/`,
and the scripts of release 2.1's metal-only ECO run at 6f8557f (see Release 2.1).

| | Release 3.1 (`release-12`) | Release 3.2 (`release-13`) |
|---|---|---|
| Setup, func SS (ps) | +42.4 | +53.3 |
| Hold, FF (ps) | +5.7 | +5.7 |
| Power on the workload | 73.27 mW | 73.37 mW |
| Global route overflow | 8 | 0 |
| Hold buffers | 1,430 | 1,473 |
| Port to the local gates' clock pins | 306.9 ps | 302.2 ps |
| Synthesized cells, placed cells | 57,917, 64,705 | 59,524, 66,199 |

Open in release 3.2:

- The three survivors of release 3.0's mutant draw remain (records' `write_valid`, the stream's
  `discarding`, lane 3's `flush_active`).
- The local gates' clock pins are reached at up to 302.2 ps, over the planning budget of 290 ps; the
  insertion delay, 336.6 ps, is within 350.
- The bounded checks of the drop runs pass a freeze request one cycle late from a beat drop; the exact checks
  on the RTL catch it.
- The placed size, 66,199 cells against about 50,000, stays in `signoff/pending`. Synthesis gives 1,607 more
  cells than for release 3.1; where they come from was not analysed.
- Found by reasoning and not covered by a run: the release of a set of repeats alone relies on a turned lane
  retraining for longer than the 84 cycles in which the direction that it left releases or times out (the
  specification, Release at markers, states it); and a round whose markers are all damaged now costs its
  direction that frame whenever a lane is out of the map, for example while a reset lane retrains.

## Release 3.1

Release 3.1 is release 3.0 with five faults of its RTL mended, in a new layout of the same outline, with
the same pins on the same edges in the same order. Four of them lost or falsified decoded data on legal
input; the fifth let a control reset alone land part of a register command in running core registers.

| Fault of release 3.0 | Mend | Run that fails on 7ab3ae5 |
|---|---|---|
| A leaving lane's last marker slot, delivered before it goes invalid, waited alone at its head and the deskew timeout stopped the direction that it named | The front end flags a locked lane's marker slot that valid low follows (FIFO bit 42), and the lane map takes it as a slot whose check failed | `leave_slot` |
| A lane at bit offset 0 relocked on its own stale transition marker after a valid-low gap | The first window after a lane reset, or after a gap that began while the lane was locked, is not searched; across a gap the single-marker lock takes the retraining flag from before it | `stale_relock` |
| A good marker off a held candidate's slot was ignored, so a lane locked a frame late | It starts a new candidate there | `late_lock` |
| A set of repeats alone (damaged transition markers) released a direction that had gained a lane, which then decoded codewords the link never sent | Such a set waited 74 cycles and was released only if no other marker of the direction waited and none of its slots was a leaving one (replaced in release 3.2) | `damaged_transition` |
| The requests to the core were masked asynchronously by the control reset, and the clear of the counters reached the drop counters two cycles before the decode counters | The masks take a copy of the control reset retimed to `clk_core`, and the counters unit clears the drop counters in its executing cycle | `ctl_reset_sweep` (timing simulations, and zero delay for the split) |

The runs are runs of the port testbench, checked codeword by codeword against the reference model (the first
four) or by reading back every bin, counter and `LANE_STATUS` at 206 reset points swept across the executing
core cycle in 20 ps steps. The timing simulations now forgive only `clk_ctl` registers after `rst_ctl_n`. The
records of the faults, runs and layouts are in `runs/15_release_3_1.rst`.

The layout changes: the new synchronizer of the control reset anchors the clock root region; a late local
gate moves up its tree only if it is also more than 15 ps above the mean of its clock's local gates, because
the tree of the mended netlist reached every branch some 12 ps later and moving the 313 gates past the mark
took 7,011 hold buffers; the output register strip is drawn at 45% fill, because the gcell column west of it
overflowed the global route in every layout of the outline.

`make prove-release-2.1` and its bad copy hold at 7ab3ae5 (release 3.0); the mends change the function, so
`make signoff` no longer runs them.

Open in release 3.1, each with its cause in `runs/15_release_3_1.rst`:

- The locked testbench's run `reset_min` fails in the timing simulation at SS: after the minimum reset of
  lane 2 no down codeword is closed by a closing beat within 300 cycles, because the codeword in progress had
  sent no beat and, as the interface states, leaves only its result. The design does what the interface
  states; the locked testbench is kept.
- The three survivors of release 3.0's mutant draw remain.
- The local gates' clock pins are reached at up to 306.9 ps, over the planning budget of 290 ps; the tree of
  the mended netlist reached every branch some 12 ps later than release 3.0's.
- The bounded checks of the drop runs, which the timing simulations fall back on once arrivals leave the
  calibration frame, pass a freeze request one cycle late from a beat drop (`make check-port-runs-bounded`
  names the mutants that pass them); the exact checks on the RTL catch it.
- The placed size, 64,705 cells against about 50,000, stays in `signoff/pending`.

## Release 3.0

Release 3.0 is a new layout of the release 2.1 function, with the same pins on the same edges in the same
order, in the outline that 54% starting utilization gives for its netlist. Releases 2.0 and 2.1 kept the
outline of release 1.0 while the netlist shrank, so placement started at 49.64%. The ports, registers,
testbench and timing at the ports are those of release 2.1, and `CONTROL[3]` is now an ordinary register
of the RTL, on a scan chain. `make prove-release-2.1` proves the synthesized netlist equal to the synthesis
of release 2.1's patched RTL, register by register (18,963 registers paired).

| | Release 2.1 | Release 3.0 |
|---|---|---|
| Core (um) | 210.384 x 140.4 | 201.96 x 134.73 |
| Die (um2) | 31,072 | 28,683.2 (7.7% less) |
| Placement start | 49.64% | 54.00% |
| Hold buffers | 5,493 | 1,573 |
| Global route overflow (limit) | 7 (15) | 8 (9) |
| Scan enable tree | 812 rebuffer cells | 486 cells |
| Placed cells | 68,746 | 64,440 |
| Power on the workload | 73.27 mW | 72.87 mW |

What changed in the layout, each from a report of release 2.0 (`runs/12_hold_and_congestion.rst`) or of a
3.0 trial (`runs/14_release_3_0.rst`):

- The outline is computed once from the 3.0 netlist, with the height on the row grid at the pair nearest
  54%, and fixed with the clock pin as inputs of the floorplan script and check (specification, Size and
  outline).
- The error counters' region is drawn at a 45% fill, because their multiplexer selects overflowed the
  global route of release 2.0. The overflow limit is back at 9.
- The scan chains are stitched a second time after the clock tree, keeping each leaf's registers together:
  in release 2.0 every hold buffer on a scan link joined two leaves or local gate groups.
- Hold repair pads only the ends below its margin. The ECO stage pads to 10 ps on its extraction, since
  sign-off read single hold ends below the flow.
- The scan enable and the core reset get one buffer for each region's loads, with the tree built inside the
  region.
- The last pad of a clock branch takes the size that brings the branch nearest its target, and a local gate
  reached after the 290 ps budget moves up its tree in the ECO stage.
- The stream reset path runs from a buffer at the `rst_core_n` port in three `BUFx16f` legs of up to 90 um
  to the stream reset synchronizer on the east edge: six `BUFx12` legs of 43 um spent 33 to 38 ps each in
  their own delay (route-17), and the three legs reach the synchronizer at 133.0 ps instead of 303.8 ps.

`make hold-buffers` counts the hold buffers of a layout by stage, path, unit and cause. On release 2.0
(run `release-7`) it gives 5,493, of which 3,474 serve scan inputs alone, and on release 3.0 (run
`release-9`) 1,573, of which 251 serve scan inputs alone: 1,250 in the repair after the tree, 25 at global
route and 298 in the ECO stage. On release 3.1 (run `release-12`) it gives 1,430: 1,058, 13 and 359, on release 3.2 (run
`release-13`) 1,473: 1,134, 42 and 297, and on release 3.3 (run `release-14`) 1,501: 1,128, 20 and 353. The
layout tool's design rule repair logs no count for the hold cells that it inserts, so the repair stages print
it (`repair_design_counted`), and the report checks each stage's count against its log.

The port testbench (`tb/falsterbo_lea_port_tb.sv`) sees the design at its ports only. Its runs place single
stream drops of each kind to the cycle and read from the trace which drop froze the rings and when, and
send two good markers in one window after a dropped candidate on every lane. They are an extra bench of the
sign-off configuration, run in the timing simulations, and `make check-port-runs-mutants` shows the four
drop mutants that passed `drop_trigger` and the survivor in lane 2's front end failing them.

Closed in release 3.0: the starting utilization (54.00%, its pending row removed); the overflow limit back
at 9; the hold buffers at 1,573 against the goal of 2,746; the scan enable and core reset trees planned by
region and counted apart in the size table; the 290 ps budget to the local gates (281.7 ps); the stream valid
fall after `rst_core_n` (351.1 ps against 443.9 ps, its pending row removed); R6-1 and the lane 2 survivor,
each with a run of the port testbench that its mutants fail, and `candidate_count != 0` caught by the
sign-off draw; `CONTROL[3]` scanned (R6-3); the flow's shift-mode timing of the gated registers, with a
check of the endpoint count; the records of the hold analysis and of the SPEF and GDS of two builds of one
DEF, which differ only in their dates (`runs/14_release_3_0.rst`).

Open in release 3.0:

- The port run `drop_cycle` fails in the timing simulations of `release-9` at SS and FF (one cycle off the
  schedule that the port bench calibrates on one frame), so `make signoff` ends with exit 2 and release
  3.0 is not signed off. The timing check report shows pointer changes inside the sampling windows of the
  FIFO synchronizers on all four lanes, which makes the arrivals differ by a cycle from frame to frame at
  gate level, and with the lane clocks 50 ps later other codewords slip; the bench has to follow the
  arrivals it sees (`signoff/pending`).
- The counters unit bench timed out in runs `release-8` and `release-9` (the record of `release-8` first
  gave it as passed); it is mended in 82311fa, where run `release-10` (`make signoff`, same final DEF,
  SIGNOFF PASS) passed every own check but the port run `drop_cycle` in the timing simulations.
- The placed size, 64,440 cells against about 50,000, stays in `signoff/pending`.
- The global route overflow of the 3.0 layouts ranged from 5 to 10 tracks with changes far from the
  counters; `release-9` meets the limit of 9 with 8.
- Three mutants of the sign-off draw survive, as in release 2.0: the records' `write_valid` and the stream's
  `discarding` stuck at 1, which `make prove-survivors` proves equal to the design, and lane 3's
  `flush_active` stuck at 1, which the own gate-enable bench catches (`make check-gate-bench-bad`).
- Hold slack is +4.6 ps at FF against +7.2 ps in release 2.0; setup is +64.1 ps (2.0: +60.9).
- Power and IR drop are estimates, because the SRAM macros have typical views only and no layout.

## Release 2.1

Release 2.1 is release 2.0 with one feature more, made as a metal-only ECO on the routed release 2.0
layout. `CONTROL[3]` (read and write, reset 0 with the other `CONTROL` bits) makes every beat or result
that either stream drops a trace trigger, with the freeze, wait and re-arm rules of the other sources and
the request at the rings one cycle after the drop (`doc/interface.rst`, `doc/specification.rst`, Trigger
and freeze). `ID` is unchanged: software finds the bit by writing it and reading it back, and release 2.0
reads it as 0. Nothing else changes at the ports.

It is built by `make signoff` after release 2.0, from the release's own sources, database and scripts:

- `eco/rtl.patch` and `eco/test.patch` are applied to a copy of the sources (`make eco-source`), whose
  cases are made again by the patched generator, and the patched RTL is synthesized like the release
  (`make eco-synth`), which is what equivalence proves the layout against.
- `eco/metal_patch.tcl` joins 16 spare cells of release 2.0 to nets of its netlist: the `clk_ctl` spare
  flop on the leaf of `CONTROL[2:0]` and 15 gates and buffers. The ECO stage takes for each the nearest
  free spare, routes the 41 nets that it touches with the wiring of every other net held, and splices that
  wiring into the release DEF (`make eco-layout`, `runs/13_release_2_1.rst`). No cell is added, removed,
  moved or resized, and the base layers, fill and clock tree are those of release 2.0.
- `signoff/falsterbo_lea_eco.toml` signs it off with the same locked limits, a frozen table that keeps
  ports, pins, pin order, outline, base layers and clock tree of the release 2.0 final DEF, goals of 0
  cells added, removed, moved and resized, at most 41 rerouted nets and power within 2% of release 2.0.
  The own checks run on the 2.1 layout with the list of taken spares (`make signoff-eco`), and the hand-off
  views are in `build/eco/views` (`make eco-views`).

![Release 2.1 ECO](doc/images/eco_2_1.png)

The picture shows the 16 spares taken (red, drawn larger than they are) and the wiring of the 41 rerouted
nets (blue) over the release 2.0 cells, from run `release-7` (`make eco-picture`).

Targets of release 2.1 where they differ from release 2.0, or are its own (sign-off figures of run
`release-7`; own checks of `eco-1`, the same layout by the hash of its final DEF, `b3041858...`):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off `frozen` |
| Base layers, clock tree, ports, pins, outline of release 2.0 | kept | kept | sign-off `frozen` |
| Rerouted nets | <= 41 (the patch's touched nets) | 41 | sign-off `nets_rerouted` |
| Equivalence with the patched RTL's synthesis | proved | 6 of 6 items | sign-off `equiv` |
| Setup slack, both modes, SS, TT and FF | >= 0 | +60.9 ps (func, SS), as release 2.0; +68.7 ps through the spares | sign-off `slack`, `make eco-slack` |
| Hold slack, both modes, SS, TT and FF | >= 0 | +7.2 ps (FF), as release 2.0; +40.4 ps through the spares | sign-off `slack`, `make eco-slack` |
| Power on the workload | <= 74.7 mW (2% over release 2.0) | 73.27 mW | sign-off `power_mw` |
| clk_ctl insertion delay and skew, the taken flop included | <= 420 ps, <= 80 ps | 313.5 ps, 1.1 ps (SS) | own clock report |
| The new run on the release 2.0 RTL | fails at read-back and trigger | 46 errors, 2 read-back and 7 freeze checks among them; the twelve locked runs pass | `make eco-tests-on-base` |
| The new run on the 2.1 RTL, and a mutant of the new logic | pass; fail | pass; 5 errors | `make eco-new-run`, `make eco-new-run-mutant` |

Release 2.1 is commit 6f8557f, whose `make signoff` builds release 2.0 from its sources, signs it off with
its own configuration and then builds and signs off 2.1 on it (`make signoff-eco`). From this checkout,
`make signoff-release-2.1` does that in a worktree of its own at that commit, and
`make signoff-release-2.0` signs off release 2.0 at 56e8b2c. Run `release-7` started at 55eccff and its
checkout moved to 4b3062e while it ran; run `rebuild-3` (`make signoff-release-2.1` at 6f8557f) is the record
of release 2.1 at a single commit (`runs/14_release_3_0.rst`).

Closed in release 2.1: the feature; the make rule that built the layout a second time after the sign-off
command (runs `release-5` and `release-6`, `runs/13_release_2_1.rst`); the clock budget text for the local
level of all 960 gates; the pending row of the placed size with release 2.0's figures; the analysis of
hold buffers and overflow (`runs/12_hold_and_congestion.rst`); the review of the change (DR3-1 to DR3-5
and R6-1 to R6-4 in `doc/design_review.rst`).

Open in release 2.1:

- The new run shows that a drop freezes the rings, but not which drop did it or when: mutants that leave
  out the result term, the first-beat term or the discarding-beat term, or delay the request by a cycle,
  pass it (R6-1). The terms are proved by the equivalence with the patched RTL only.
- `CONTROL[3]` sits in a spare flop with its scan inputs tied, so it is not scanned (R6-3).
- The spares are taken nearest to their nets whatever the floorplan region (the specification's Spare
  cells section said "the right region").
- `candidate_count != 0` in lane 2's front end survives the mutant draw and is not equal to the design
  (see Release 2.0, Open).

## Release 2.0

Release 2.0 is commit 56e8b2c, signed off by run `release-5` (`runs/11_release_2_0.rst`); the commits
after it add the records. Nothing changed at the ports: the locked testbench of release 1.1 and its twelve
runs pass unchanged, and so do the unit benches. Inside:

- The trace delay lines are buffers written at one entry per word instead of lines that shift every word.
- Registers that share an enable sit behind 960 local clock gates from synthesis, below the seven regional
  gates, which stay as they were. The clock trees are built for the two levels, and every local gate's
  enable is timed by its clock gating check in both modes and held open in scan shift.
- The stream valid outputs are masked by a reset synchronizer of their own at the east edge, fed over a
  planned path, so they fall within the reset bound less the output delay.
- 684 spare cells (38 clusters of 16 cells and two ties) stand in every region for a later metal-only ECO.
- The die, core and pin positions are inputs of the floorplan, fixed at release 1.1's values, and the
  sign-off configuration's frozen table holds them to release 1.0's final DEF, which `make frozen-start`
  builds from 71bcc79.

Power on the workload, sign-off figures (`make power-split` splits them by unit and class):

| | Release 1.1 (`release-4`) | Release 2.0 (`release-5`) |
|---|---|---|
| `power_mw` | 89.86 mW | 73.26 mW |
| Macros, with the specification's macro power | 42.02 mW | 42.04 mW |
| Standard cells and clock tree | 47.85 mW | 31.23 mW |
| of which registers | 27.84 mW | 14.09 mW |
| of which clock tree cells and clock gates | 9.63 mW | 8.61 mW |
| of which combinational cells | 10.38 mW | 8.53 mW |

Closed in release 2.0: the power goal; the reset fall of the stream valid outputs within the bound (a
review finding on release 1.1); the two mutants of release 1.1 that changed no output by reasoning, now
proved equal by the equivalence checker (`make prove-survivors`); case data out of ECO patches (the ECO
stage regenerates the cases from the patched generator); the review of the change (R5-1 to R5-7 in
`doc/design_review.rst`).

Open in release 2.0:

- The placed size, 68,746 cells against about 50,000, and the starting utilization, 49.64% against 54%
  +/- 1, both in `signoff/pending`: the outline stays fixed while the netlist shrank.
- Four mutants survive the sign-off draw with the locked bench, as in release 1.1. Two are proved equal
  to the design (`make prove-survivors`). Lane 3's `flush_active` stuck at 1 changes only a latency that
  the specification leaves free, and the own gate-enable bench catches it (`make check-gate-bench-bad`),
  since the sign-off bench may not read inside the design. `candidate_count != 0` stuck at 1 in lane 2's
  front end changes outputs when two good markers share one window after a dropped candidate
  (`make prove-survivors` finds it different); no bench run sends such a window, so it stays a survivor
  and wants a better test.
- Whole packets after dropped results, the trace limits, and the estimates of power and IR drop, as in
  release 1.1.

Releases 1.0 and 1.1 rebuild from their commits: `make signoff-release-1.0` and `make signoff-release-1.1`
check out 71bcc79 and 23de6d1 as detached worktrees under `build/releases` and run that commit's own
`make signoff` or `make signoff-eco` there, with none of this checkout's settings in their environment.
Nothing lies beside such a worktree, so their sign-off compares no lock (the command reports the check as
not applicable). Their lock was last compared, and passed, in runs `release-3` (release 1.0) and
`release-4` (release 1.1); today's locked testbench is release 1.1's at the path of release 1.0's, which a
release 1.0 checkout could not pass in any case.
`make frozen-start` built release 1.0's final DEF in its worktree byte for byte as run `release-4` had
built it (the start of `release-5`'s frozen table). Run `rebuild-1`, `make signoff-release-1.1` at 862e738,
gave SIGNOFF PASS for release 1.1 (28 checks passed, the lock not applicable) with the figures of
`release-4`, and every own check passed. Run `rebuild-2`, `make signoff-release-1.0` at be055bc, gave SIGNOFF PASS for release 1.0 (27 checks
passed, the lock not applicable) with the figures of its record, and its own checks passed.

## Release 1.1

Release 1.1 is commit 23de6d1, signed off by run `release-4` (`runs/09_release_1_1.rst`). At that
commit it is built by `make eco-gds eco-views`, which builds the release 1.0 database first and then the
ECO stage on it. Its RTL and test changes were patches that make applied to a copy of the sources, with a
sign-off configuration of its own holding the release's locked limits and a frozen table on release 1.0.
The main sources have since taken both patches in, so the testbench and cases of release 1.1 are now
the project's, and the ECO stage waits for the next change with no patch in `eco/`.

`make signoff-release-1.1` rebuilds and signs off release 1.1 from its commit: it checks out 23de6d1 as
a detached worktree in `build/releases/1.1` and runs that commit's `make signoff-eco` there, with none of
this checkout's settings in its environment. Nothing lies beside that worktree, so the lock is not
compared there (the sign-off command marks the check as having nothing to compare). The lock was last
compared, and passed, for release 1.1 in run `release-4`. Today's locked testbench is release 1.1's at
the path of release 1.0's, so a release 1.0 checkout could not pass it in any case.

At the ports, the closing beat (`D_tuser` = 2'b10) of each stream now carries the sequence number of the
codeword that it closes in `D_tdata[15:0]`, so a receiver matches every closed packet to its result. A
result's `truncated` flag no longer clears for a codeword dropped whole after the sequence number has
wrapped onto that of the last whole packet. Nothing else changes at the ports, and the interface gives
the two differences from release 1.0.

![Cells that the ECO added and removed](doc/images/eco_1_1.png)

The ECO added 597 cells and removed 297, moved and resized none, and rerouted 1,477 nets (figures of the
frozen check of `release-4`, drawn by `make eco-picture`). Ports, pins, pin order, outline, placement of
every start cell and the clock tree are those of release 1.0.

Closed in release 1.1:

- R3-12 of the design review, with the `drop_order` run that builds both orders on each direction and
  fails on release 1.0 (`make eco-tests-on-release` at 23de6d1).
- The order of simulation and silicon on `clk_ctl`: the testbench runs on the final netlists of both
  releases with the layout's delays at SS and FF (`make timing-sim`, `make eco-timing-sim` at 23de6d1), every
  synthesis warning on it has its disposition in `tools/synthesis_warnings.rst`, and the interface gives
  when a status read shows a lane reset and how soon the reset-gated outputs fall.
- The regional gate enables are checked against the lane-map decode in every cycle of every run
  (`make check-gate-bench`), which catches lane 3's `flush_active` stuck at 1.

Open:

- The placed size, 80,559 cells against about 50,000 (`signoff/pending`).
- Whole packets after dropped results: when results are dropped, a whole packet may not be matched to
  its sequence number (the interface states when). The statement rests on the review's receiver
  analysis and is not a project test.
- The reset-gated outputs fall through the synchronizers' set pins, which sign-off does not time. With
  the set arcs enabled the latest fall is 0.731 ns at SS (`make eco-reset-fall`), which is over the 444 ps
  that the reset inputs' 888.89 ps bound leaves after the 445 ps output delay. The interface gives 0.8 ns
  and the bound is checked by the project's own report and the timing runs, not by sign-off.
- Three mutants survive the sign-off draw: lane 3's `flush_active` stuck at 1, which only the gate-enable
  bench catches, since the sign-off bench may not read inside the design; `discarding` of the down stream
  stuck at 1 and `write_valid` of the error records stuck at 1, which change no output by the reasoning in
  `runs/09_release_1_1.rst`, without a proof.
- The trace limits and the estimates of power and IR drop, as in release 1.0.

## Release 1.0

Release 1.0 is commit 71bcc79. Releases are named by commit, and the repository holds no tags. Its `make
signoff` from a clean checkout is run `release-2` (`runs/08_release_1_0.rst`: verdict lines, figures, own
checks, the views built and the timing model against flat timing), which gave SIGNOFF PASS. Runs
`release-1` and `release-2` compared no lock, because their clones had no lock folder beside them. Run
`release-3` (`runs/09_release_1_1.rst`), at f40fb16 with the lock beside its clone, rebuilt release 1.0 to
the same figures and gave SIGNOFF PASS with the lock compared. `make signoff-release-1.0` rebuilds and
signs off release 1.0 from its commit in `build/releases/1.0` in the same way as release 1.1, with no lock
compared.

Closed: every target of the specification but the size, both modes at SS, TT and FF, the hand-off
views with stand-alone SDC, the clock report per regional gate at three corners and the integration
notes (`doc/integration.rst`).

Open in release 1.0 (R3-12, the wrapped `truncated` flag and the order of simulation on `clk_ctl` were
closed in release 1.1):

- The placed size, 80,259 cells against about 50,000 (`signoff/pending`).
- Trace flags of words whose codeword finishes more than 256 cycles after the ring's last write are not
  kept, and the 128-cycle trigger wait helps only when the other direction's markers come within it.
  The specification states both.
- Power and IR drop are estimates, because the SRAM macros have typical views only and no layout.
- Four mutants survived the sign-off draw. Three change no output by the reasoning in
  `runs/07_release_closure.rst`, without a proof, and one changes only a latency that the
  specification leaves free.

The views are rebuilt from a clean checkout with

    make views

into `build/views`: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF, a stand-alone SDC of each
mode and the clock report at each corner.

## Using it

The test command, which `.ci/run` calls after installing what it needs:

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through global placement, which fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or a loose supply, equivalence of that netlist with the RTL, the early sign-off on the placed DEF,
the floorplan and scan target check, and the drop trigger and port testbench runs with their mutants
and the drop runs in bounded mode.

    make signoff

builds the design from a clean checkout to GDS and every view, and release 2.1's final DEF for the frozen
ports and pin order (`make frozen-start`, at the release 2.1 commit), runs the sign-off command and the own
checks on it. The own checks include the timing simulations (`timing-sim`), the reset fall report
(`reset-fall`), the gate-enable bench (`check-gate-bench`), the drop trigger and port testbench runs with
their mutants (`check-drop-trigger`, `check-port-runs`, `check-port-runs-mutants`,
`check-port-runs-bounded`), the unit benches and the hold buffer count (`hold-buffers`). `prove-release-2.1`
proves release 3.0's netlist at 7ab3ae5 equal to release 2.1's patched RTL; from release 3.1 the function
differs, and `make signoff` does not run it. Other targets: `synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views`, `final-picture`, `unit-sizes`,
`model-compare`, `checks`, `power-split` (the sign-off power by unit and class, against release 2.1 once
`make signoff-release-2.1` has run), `prove-survivors` (proofs
of the surviving mutants), `signoff-release-1.0`, `signoff-release-1.1`, `signoff-release-2.0` and
`signoff-release-2.1`, and the ECO stage's targets
(`eco-source`, `eco-layout`, `signoff-eco` and the rest in `flow/eco.mk`), which do nothing while `eco/`
holds no patch. `build/` may be a link to a cache folder; every result rebuilds from committed files.

The project needs the machine's sign-off command `signoff`; only its SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, their versions and the step each one
runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macro models in `rtl/models/` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, generated cases, unit tests, four-state and scan benches |
| `constraints/` | SDC of the `func` and `scan_shift` modes |
| `flow/`, `tools/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts; tool command lines |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## RTL freeze

The RTL of release 1.0 was frozen at commit 51cd3f1 with a core of 210.384 x 140.4 um in a die of 214.704
x 144.72 um (31,072 um2), which releases 1.1, 2.0 and 2.1 keep. The RTL of release 3.0 is that of release
2.1, and it was frozen with its own outline: a core of 201.96 x 134.73 um (27,209.6 um2) in a die of
206.28 x 139.05 um (28,683.2 um2), 54.0% at the start of placement with every flop counted at its scan
twin's area. After the freeze an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The RTL of release 3.1 is release 3.0's with the five mends of Release 3.1, and that
of release 3.2 is release 3.1's with the four mends of Release 3.2, and that of release 3.3 is release 3.2's
with the two mends of Release 3.3, all in the same outline.
