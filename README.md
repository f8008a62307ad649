# Falsterbo-LEA

Falsterbo-LEA is the error analyzer block for one probed port of a USB4 v2 link, hardened in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C). It takes the four deserialized lanes from a passive tap, locks to each
lane's markers, deskews the lanes, follows the link as it moves between 2+2 and 3+1 lanes, rebuilds and
decodes the RS(240,236) codewords of both directions, and charges every corrected symbol to the lane
that carried it. Decoded codewords and their results leave on one 128-bit stream per direction, with
per-lane histograms of corrected symbols and a 256-word trace of each lane around the latest
transition behind an AXI4-Lite register port.

![Final layout](doc/images/layout.png)

The picture is the final layout of run `release-2`, drawn by `make final-picture` with each unit in its
own colour: lane front ends and the FIFO column in the west, the lane map and the seven regional gates
at the clock root in the north-west, the reassembly and locators of both directions in the north-east,
the counters across the middle, the trace SRAMs and their logic in the south, and the stream outputs
along the east edge. The clock trunk and gates are drawn over it, and `doc/images/clock_structure.png`
shows the clock tree alone.

**Status: signed off, release 1.0.** One `make signoff` from a clean checkout at commit 71bcc79
(run `release-2`, 8 threads, 54 min 47 s), rebuilt every stage to GDS and every view, gave
SIGNOFF PASS (27 checks passed, the rest not applicable) and passed every one of the project's own
checks; `runs/signoff.csv` holds its figures. Run `release-1` at 600aa3a had given the same layout, byte
for byte, and the same figures. The planned size of about 50,000 placed cells, from the requirements, is
missed and stands in `signoff/pending` beside the corrected plan of about 80,000.

## Targets and results

Each figure comes from the run and the report or check that the last column names: `release-2` is
the `make signoff` of release 1.0 (`runs/08_release_1_0.rst`), and `ci-3` is the test command at the
same layout. The figures of `release-2` equal those of `release-1` (`runs/07_release_closure.rst`, with
the worst path of each path group). Timing is with extracted parasitics, 5% OCV and the
specification's uncertainties.

| Target (specification) | Limit | Measured | Run and source |
|---|---|---|---|
| Clock | 1.125 GHz (888.89 ps) at SS | met | `release-2`, sign-off `period_clk_core_ns`, `slack` |
| Setup slack, both modes, SS, TT and FF | >= 0 | +46.3 ps (func, SS); +490.7 ps (scan_shift, SS) | `release-2`, sign-off `setup_slack_func_SS_ns`, `setup_slack_scan_shift_SS_ns` |
| Hold slack, both modes, SS, TT and FF | >= 0 | +7.9 ps (FF), +15.0 ps (TT), +25.5 ps (SS) | `release-2`, sign-off `hold_slack_func_FF_ns`, `_TT_ns`, `_SS_ns` |
| clk_core insertion delay | <= 350 ps | 293.0 ps max, 284.8 ps mean (SS) | `release-2`, own clock report (`make checks`) |
| rclk insertion delay | <= 350 ps | 110.2 ps max (SS) | `release-2`, own clock report |
| clk_ctl insertion delay (from the clk_core port) | <= 420 ps | 293.1 ps max (SS) | `release-2`, own clock report |
| Skew within each clock | <= 80 ps | clk_core 18.1 ps, clk_ctl 1.4 ps, rclks 4.4 ps (SS) | `release-2`, own clock report |
| clk_core registers behind the regional gates | >= 85% | 98.3% of 15,955 | `release-2`, own gated-share check |
| Gate enables from the lane-map register | one cycle, <= 3 levels | 1 to 3 levels | `release-2`, own gate-enable check |
| SLVT share of cells | <= 35% | 0% | `release-2`, own Vt-mix check |
| Static IR drop per rail | <= 3% | 1.52% VDD, 1.17% VSS; an estimate, the macros have typical views only | `release-2`, sign-off `ir_drop_pct` and IR report |
| Die area, fixed at RTL freeze | 31,071 to 31,073 um2 | 31,072 um2 (214.704 x 144.72 um) | `release-2`, sign-off `die_area_um2` |
| Utilization at placement start | 54% | 53.8% | `ci-3`, own floorplan check (`make floorplan-check`) |
| Scan chains, at most 400 registers, shift simulation | all pass | 56 chains, longest 339, all shift | `release-2`, own scan shift simulation |
| Four-state reset simulation, no unknown control output | pass | pass | `release-2`, own four-state simulation |
| Throughput on the 3+1 link | >= 159.5 Gb/s | 159.96 Gb/s (workload run) | `release-2`, sign-off `bench_link_gbps` |
| Dropped words in the workload run | 0 | 0 | `release-2`, sign-off `bench_dropped_words` |
| Steering latency, marker to first word | <= 6 core cycles | 4 (steering unit test) | `release-2`, unit test (`make check-units`) |
| Coverage, lines and branches | >= 90% | 98.4%, 96.0% | `release-2`, sign-off `lines_percent`, `branches_percent` |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 95% (19 of 20) | `release-2`, sign-off `mutants_percent`, `control_mutants_percent` |
| Placed cells | about 50,000 in the requirements | 80,259 (missed, listed in `signoff/pending`) | `release-2`, sign-off `placed_cells` |

The planned size cannot be reached: the RTL synthesizes to 70,731 cells at the smallest histogram size
in range (`HIST_BINS` = 8), because the trace delay lines and error record tables were specified after
the estimate. The specification's section Size and outline gives the corrected plan and the size of
each unit. No function was cut.

## Release 1.0

Release 1.0 is commit 71bcc79. Releases are named by commit, and the repository holds no tags. Its `make signoff` from a clean checkout is run
`release-2` (`runs/08_release_1_0.rst`: verdict lines, figures, own checks, the views built and the
timing model against flat timing), which gave SIGNOFF PASS. The commits after 71bcc79 add the records
of that run.

Closed: every target of the specification but the size, both modes at SS, TT and FF, the hand-off
views with stand-alone SDC, the clock report per regional gate at three corners and the integration
notes (`doc/integration.rst`).

Open:

- The placed size, 80,259 cells against about 50,000 (`signoff/pending`).
- R3-12 of the design review: a receiver cannot always tell whose symbols a closed packet holds when a
  result is also dropped. The interface states it.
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
through global placement, which fails on an unconstrained endpoint, an unmatched constraint, an
illegal macro or a loose supply, equivalence of that netlist with the RTL, the early sign-off on the
placed DEF, and the floorplan and scan target check.

    make signoff

builds every stage from a clean checkout to GDS (ECO included), runs the sign-off command on it and
then the project's own checks (`make checks`). Other targets: `synth`, `floorplan`, `place`, `cts`,
`route`, `eco`, `final`, `gds`, `views`, `final-picture`, `unit-sizes`, `model-compare` and `checks`. `build/` may be a link to a cache folder; every result rebuilds from committed files.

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

The RTL is frozen at commit 51cd3f1. The outline that 54% starting utilization gives, with every flop
counted at its scan twin's area and a 1.5:1 core, is a core of 210.384 x 140.4 um (29,538 um2) in a die
of 214.704 x 144.72 um (31,072 um2). After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

