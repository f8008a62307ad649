===========================
Falsterbo-LEA Design Review
===========================

The plan was reviewed before design work against the requirements alone. Each
finding below is a fault shown by a concrete case worked through the plan.
Rows DR1 to DR10 come from the review of the first plan, rows R2-1 to R2-6
from the review of the changed architecture, and rows R3-1 to R3-12 from the
review of the revised plan, which read the specification and the interface.
The plan was fixed for every finding, and the fixes are part of Falsterbo-LEA
Specification and Falsterbo-LEA Interface. R3-12 was fixed in release 1.1,
whose change was reviewed in the same way (rows R4-1 to R4-4), given the
requirements, the specification, the interface and the change. The
architecture change of release 2.0 (trace delay lines as indexed buffers,
local clock gates below the regional gates, a reset synchronizer of the
stream masks' own) was reviewed in the same way, given the requirements, the
specification and the change (rows R5-1 to R5-7). The plan of release 2.1, a
metal-only ECO on release 2.0 that adds ``CONTROL[3]``, was reviewed before it
was issued (rows DR3-1 to DR3-5), and its change was reviewed given the
requirements, the specification and the patches (rows R6-1 to R6-4). The
plan of release 3.0, a new layout of the 2.1 function in an outline at 54%,
was reviewed before it was issued (rows DR4-1 to DR4-5).
The runs named are those of the top-level testbench unless a unit test is
named. A unit test result names the commit at which it passed.

.. list-table::
   :header-rows: 1
   :widths: 9 29 8 25 20 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR1
     - On the 3+1 link a result beat sent right after its own codeword delays
       the next one. The result is ready up to 16 cycles after the last chunk
       while the next codeword delivers about 13 beats, so the 4-beat skid
       overflows and about 35% of the words are dropped with ``_tready``
       high.
     - high
     - Data packets cut through. A result is a one-beat packet sent at the
       first packet boundary after it is ready and matched by sequence
       number. The locator latency is at most 15 cycles.
     - Workload run with ``dropped_words`` 0 and ``link_gbps`` at least
       159.5, every result checked against the model
     - Passes in run release-1: ``link_gbps`` 159.96, ``dropped_words`` 0
   * - DR2
     - ``_tready`` falls after beat 5 for 5 cycles. The skid fills in
       mid-codeword, beats 1 to 5 have left, and the packet ends with no
       ``_tlast`` and no result.
     - high
     - Whole drops are decided at the first beat. A cut codeword is closed by
       a ``_tlast`` beat with the truncated flag from a kept skid entry, the
       rest is dropped and counted, and the result records the truncation.
     - Backpressure run with one cut of a started codeword and one blocked
       start
     - Passes in run release-1
   * - DR3
     - Lane 2 turns from up to down at a new bit offset. The front end keeps
       the old offset until 4 markers are missed (3.1 us) and needs 3 good
       ones (1.5 us), while lanes 0 and 1 wait at their transition markers
       and lose about 4,600 words each.
     - high
     - The marker search runs at all offsets while locked. A transition
       marker locks a retraining lane at once. Words of a lane outside the
       map are discarded until its next marker. The assumed link behaviour
       is stated.
     - Transition run, 2+2 to 3+1 and back with a new bit offset and rclk on
       the turned lane, with no dropped word
     - Passes in run release-1
   * - DR4
     - Lane 2 joins its direction 64 ns late. Skew, write register, pointer
       synchronization, read, release, pointer return and a steering stall of
       5.3 words need 74 to 77 words against 72.
     - high
     - No steering stall, because the lane data pipeline is as deep as the
       map update path. A 16-word read queue and the head register give 81
       words. The depth is derived with at least 4 words of margin.
     - Skew run at 64 ns, at first lock and at a transition, with no dropped
       word
     - Passes in run release-1
   * - DR5
     - Two corrected symbols per codeword on one lane at L = 3 put error
       records in 2 of every 18 ring entries, so the ring holds only 227
       words. Idle slots do not cover the records, and there are none while a
       read side drains after a transition.
     - high
     - The rings hold words only. Each lane keeps a table of 34 error records
       that is merged at readback.
     - Trace run with two corrected symbols per codeword on one lane, read
       back word by word against the model
     - Passes in run release-1
   * - DR6
     - Codewords still in the locator at a transition are charged through the
       new map. Symbol 2 of the last two-lane codeword (lane 0, position 0) is
       charged to position 2 of the three-lane map, which is lane 2.
     - medium
     - Each codeword carries a tag taken at its first chunk (lane count and
       position-to-lane list) through the locator.
     - Transition run with errors in the last codewords before and the first
       after each transition, charged lanes and histograms checked
     - Passes in run release-1
   * - DR7
     - In reset all gates are closed, so gated registers never see their
       synchronous reset and ``_tvalid`` stays unknown. A lane reset alone
       leaves a stale read pointer. With no lane locked a trace readback has
       no clock and hangs. The divider's reset can give a runt ``clk_ctl``
       pulse.
     - medium
     - Hold bits open the gates in reset, flush and readback. The pointer
       synchronizers and flush handshakes are on ungated clocks. The
       divider's reset is synchronized on both edges.
     - Four-state reset simulation, reset runs of each domain alone with an
       access in the first cycle after, trace run with no lane locked
     - Passes in run release-1: four-state simulation, reset, reset_min and trace_idle runs
   * - DR8
     - The kit's model of ``fakeram_256x64`` ORs every write into the old
       word, so every entry reads back wrong after a ring has been written
       twice.
     - medium
     - ``trace_ram_256x64`` has its own behavioural model.
     - Trace run with more than one window per ring before the trigger
     - Passes in run release-1
   * - DR9
     - Four 16.72 um trace macros and two 12 um channels fill 90.9 of 91 um.
       The 14 um blockage rule blocks both channels and leaves 168 um2 for
       about 450 um2 of trace logic.
     - medium
     - 20 um channels with two 5 um hold-buffer bands and 10 um of logic. The
       blockage rule applies only to gaps without pins.
     - Floorplan check in CI, density map of the first placed run
     - Passes: floorplan check on the placement of run release-1, picture in doc/images
   * - DR10
     - The unit table summed to 53,000 cells, so 50,000 needed ``HIST_BINS``
       = 7. Flops swapped to SDFHx1 after the floorplan add about 660 um2 and
       start placement near 57%. The 8 um FIFO column is narrower than the
       8.36 um macro.
     - medium
     - Corrected estimate of about 60,000 cells, outline sized with flops at
       scan-twin area, planned size corrected after the first synthesis if
       needed (done in R3-9), FIFO column 9 um wide.
     - Cell count at the first synthesis and utilization at the first
       placement, recorded in runs/
     - Recorded in runs/: 70,731 cells (synth-8), 53.8% at placement start in run release-1
   * - R2-1 False markers
     - A locked lane that accepted a transition marker anywhere relocks at a
       false offset, because scrambled data holds a good transition marker at
       some offset about twice a second on each lane.
     - high
     - A locked lane accepts markers only at its locked offset and index. The
       single-marker lock applies only to a lane that is retraining after
       ``laneN_valid`` was low.
     - Markers run with a false marker in the data of a locked lane, lane
       unit test
     - Passes in run release-1
   * - R2-2 Damaged transition marker
     - A transition marker that fails its check leaves its direction's set
       incomplete, and the other lanes of the direction wait for good.
     - high
     - Every marker carries direction, position and count. The wait for a
       set is bounded by a timeout, and the direction recovers at its next
       complete set of markers.
     - Markers run with a damaged transition marker, steering unit test
     - Passes in run release-1
   * - R2-3 Map after a core reset
     - After a core reset on a 3+1 link the 2+2 map of the reset state steers
       three-lane codewords as two-lane ones, and every codeword is decoded
       wrong.
     - high
     - The map is empty after reset and is built from received markers. No
       codeword is decoded before that.
     - Core reset run on a 3+1 link
     - Passes in run release-1
   * - R2-4 Gate closing under a valid beat
     - A lane loses lock in mid-codeword with ``_tvalid`` high. Its direction
       stops and the gate closes, so the beat is held and the packet never
       ends.
     - high
     - A drain hold keeps the gate open while the locator, result queue or
       skid buffer holds anything. A cut codeword is closed by a closing
       beat.
     - Markers run with a lane that loses lock in mid-codeword, steering unit
       test
     - Passes in run release-1
   * - R2-5 Late records on a frozen ring
     - A freeze closes the record table while the codewords of the last
       words of the window are still being decoded, so their errors are
       lost.
     - medium
     - The table accepts records for 256 core cycles after the ring's last
       write, frozen or not.
     - Trace run with records that arrive after the ring froze
     - Passes in run release-1
   * - R2-6 Window overwritten
     - A ring that keeps writing after its window overwrites the captured
       transition before the trigger. A ring that stops has no words from
       before the next transition.
     - medium
     - The ring stops when its window is complete. A 16-word delay line ahead
       of it supplies the words before the next transition.
     - Trace run with more than one window per ring before the trigger,
       entries 0 to 15 checked
     - Passes in run release-1
   * - R3-1 Damaged marker on an unmapped lane
     - After a core reset on a 3+1 link, a damaged marker on lane 3 names no
       direction and starts no timeout, so it waits at the head for good, up
       is never rebuilt and ``LANE_DROPPED`` saturates.
     - high
     - A marker slot with a failed check on a lane outside the map is
       discarded at once. Every waiting marker slot leaves within the
       84-cycle timeout.
     - Steering unit test with a damaged up marker after a map clear, and no
       marker waiting at a head for more than 86 cycles
     - Unit test passes (make check-units at 9232bb9), longest wait 84 cycles
   * - R3-2 Records before the window
     - At a transition where lane 2 joins 64 ns late, the last codeword
       before the markers of lanes 0 and 1 is decoded while the markers wait,
       before their windows start, so the errors of entries 0 to 15 are lost.
     - medium
     - Each lane keeps the records of its latest 16 words in 4 entries and
       moves them into entries 0 to 15 of a new window.
     - Counters unit test with a lane held at its transition marker, trace
       run
     - Unit test passes (make check-units at 9232bb9, the RTL of release-1), trace run passes in release-1
   * - R3-3 Idle rings on a transition trigger
     - At 2+2 to 3+1 with the transition trigger, up's marker on lane 3
       comes first and freezes the idle rings 0 to 2 at once, so they miss
       down's transition yet report complete and frozen.
     - medium
     - An idle ring waits 128 cycles after a request for a window to start,
       captures it and then freezes, and otherwise freezes when the wait
       ends.
     - Counters unit test (idle rings that see no window in the wait, a
       freeze after the wait, a re-arm during the wait), transition run with
       the transition trigger
     - Unit test passes (make check-units at 9232bb9), transition run passes in release-1
   * - R3-4 Steering stages
     - The markers pop with the map load, so a data path of six stages from
       the head would steer the first word in cycle 9 or 10, beyond the
       limit of 6.
     - medium
     - Counted from the marker pop, the data path and the map path have two
       registers each. The first word reaches the selects 3 cycles and
       ``chunk_first`` 4 cycles after the marker reaches its head.
     - Steering unit test, latency of every release
     - Unit test passes (make check-units at 9232bb9), at most 4 cycles over 74 releases
   * - R3-5 Leaving lane
     - A lane that leaves its direction at an offset above 0 never writes
       its last word, or its unlock reaches the core before the last word's
       pointer, so the losing direction's last codeword is abandoned at every
       such transition.
     - medium
     - The lock sent to the core is held until four ``rclkN`` cycles after
       the last write pointer update. The specification states what the PHY
       must deliver before a leaving lane goes invalid.
     - Lane unit test with the leaving lane latest, at an offset above 0 and
       at 0
     - Unit test passes (make check-units at 9232bb9)
   * - R3-6 AXI outputs in a core reset
     - ``clk_ctl`` stops during a core reset, so an AXI ready or valid output
       that is high when ``rst_core_n`` falls stays high for the whole reset.
     - medium
     - The AXI ready and valid outputs and the requests to the core are ANDed
       with the control reset, whose assertion is asynchronous.
     - Four-state reset simulation, reset runs with an access in the first
       cycle after each reset
     - Passes in run release-1: four-state simulation, reset and reset_min runs
   * - R3-7 Commands with the link idle
     - With no lane locked and the streams drained every gate is closed, so a
       re-arm or a counter clear never reaches the gated logic and is lost.
     - medium
     - ``HIST`` and ``TRACE`` accesses and every ``COMMAND`` write raise the
       readback hold for the whole access, which opens the ``down``, ``up``
       and ``cnt`` gates.
     - Trace run with no lane locked, reset runs
     - Passes in run release-1: trace_idle and reset runs
   * - R3-8 Scan ports
     - Per-domain chains of at most 400 registers need at least 34 chains
       for the plan's own flops against 32 scan ports, and the first
       synthesis has 18,388 registers.
     - medium
     - 56 chains with their own ports: two for each recovered clock, one for
       ``clk_ctl`` and 47 for ``clk_core``.
     - Floorplan and scan target check in CI, scan shift simulation
     - Passes in run release-1: 56 chains, the longest 339. Failed on route-2, where the divider stop register was on a chain
   * - R3-9 Size
     - The unit estimates sum to about 61,000 cells at 16 bins and the trace
       holds at least 4,184 flops against an estimate of 5,500 cells, so the
       block cannot reach about 50,000 cells with ``HIST_BINS`` in range.
     - medium
     - The planned size is corrected to about 72,000 synthesized cells,
       ``HIST_BINS`` is 8, and the outline is sized from the synthesized
       area.
     - Cell count of the first synthesis
     - 70,731 cells at 8 bins (run synth-8)
   * - R3-10 Locator rules
     - Three errors at indices 10, 100 and 200 give syndromes that the plan
       reads as one error at index 238, and others give a zero determinant
       or a locator of 0 that no rule covers, so the reference model cannot
       predict the result.
     - medium
     - Every decoding check is part of the specification, and every case
       outside them is uncorrectable.
     - Locator unit test against a reference that searches every single and
       double error
     - Unit test passes (make check-units at 9232bb9)
   * - R3-11 Floorplan figures
     - 107 um of trace macros does not fit the east half of a 188 um edge,
       the pin pitches were computed over whole edges, and the root region
       overlapped the FIFO column and its band.
     - low
     - The pitches are computed over the stretches that the implemented
       floorplan gives each pin group, the half-edge claim is gone, and the
       root region starts east of the FIFO column's band.
     - Floorplan check in CI, floorplan figures of the first placed run
     - Passes: floorplan check on the placement of run release-1
   * - R3-12 Closed packet and dropped result
     - Codeword n closed with its result dropped and n+1 dropped whole look
       the same at the port as n dropped whole with its result dropped and
       n+1 closed, so the receiver cannot tell whose symbols the closed
       packet holds.
     - low
     - Release 1.1: the closing beat carries the sequence number of the
       codeword that it closes (Falsterbo-LEA Interface, section Drops and
       truncation).
     - Run drop_order of the release 1.1 bench, which builds both orders on
       each direction and matches every closed packet to its result by that
       number; every run checks the field of every closing beat
     - Fails on release 1.0 (make eco-tests-on-release), passes on release
       1.1 in run release-4
   * - R4-1 Wrapped number marks a dropped codeword whole
     - One whole codeword, then 65,536 codewords dropped whole at one beat in
       16 cycles with every result sent. The result whose number wraps onto
       that of the last whole codeword shows ``truncated`` clear, although
       its codeword sent no beat. This is also in release 1.0.
     - low
     - Release 1.1 forgets the last whole codeword's number once its result
       has passed.
     - Stream unit bench, scenario stale (make eco-unit-stream)
     - Fails on release 1.0, passes on release 1.1 in run release-4
   * - R4-2 Whole packets after dropped results
     - The limitation that the interface first gave for release 1.1 was too
       narrow. Random runs with stopped directions showed whole packets that
       fit two sets of sequence numbers even where their own results
       arrived, codewords stopped before their first beat that look like
       whole drops, and results that leave after the next packet has begun.
     - medium
     - The interface states the remaining ambiguity as it is. It concerns
       only whole packets while results are dropped, and closed packets are
       never ambiguous.
     - Stream unit bench, scenario random, for the closing beats' numbers
       and the results' ``truncated`` that the statement rests on. The
       statement itself rests on the review's receiver analysis, which is not
       a project test.
     - The numbers pass on release 1.1 in run release-4. The statement is not
       tested.
   * - R4-3 No test reads the closing beat
     - The top-level testbench returned on a closing beat after checking
       ``D_tlast`` only, so the release 1.0 RTL passed every test with the
       new interface.
     - medium
     - The scoreboard checks bits 15:0 and 127:16 of every closing beat in
       every run, and the stream unit bench checks them too.
     - Every run of the release 1.1 bench; stream unit bench, scenario
       directed
     - Fail on release 1.0 in four runs and the directed scenario, pass on
       release 1.1 in run release-4
   * - R4-4 Documents behind the change
     - This table still gave R3-12 as open, and the interface said that the
       symbols of a whole packet are correct, where the specification calls
       them received symbols before correction.
     - low
     - This table and the interface are brought up to release 1.1, which
       says the symbols are intact.
     - Not a test; read in the documents
     - Fixed

   * - R5-1 Starting utilization below the floorplan check's band
     - The delay buffers alone take 115 um2 off each lane's trace logic, 1.56
       points of the fixed core, and the local gates take the hold
       multiplexers of the other gated sets, so placement starts below
       54% +/- 1 and the own floorplan check fails in CI.
     - medium
     - The outline stays fixed and no logic is added. The figure is listed in
       the open items with its reason, and the floorplan check reports that
       item as open and every other item as before.
     - Own floorplan check (``make floorplan-check``) on the 2.0 placement
     - Open item, see below
   * - R5-2 Local gates outside their registers' regions
     - The local gates from synthesis are named at the top
       (``clockgate$_N``), so no region group takes those of the
       ``clk_core`` registers in the counters, east and root regions, and the
       exclusive regions keep them out. In a small run all 8 gates of a
       fenced set of 256 registers landed outside the fence.
     - medium
     - Each local gate joins the group of the registers that it clocks,
       with the logic of its enable.
     - Region groups of the 2.0 floorplan; own floorplan check
     - Fixed
   * - R5-3 Budget of the local level
     - The specification gave 50 ps for the local level with an
       ``ICGx5`` driving up to 32 registers without a buffer, while the
       settings named ``ICGx2``. Library figures: ``ICGx2`` on 32 registers
       80 ps with a 135 ps slew, ``ICGx5`` 56 ps; a trial tree built one
       buffer behind every gate, 55 to 60 ps.
     - medium
     - The gates are ``ICGx5`` on sets of 8 to 16 registers, which each
       gate drives without a buffer. The budget is set from the layout.
     - Own clock report with the registers behind and beside the local gates
     - See the specification, section Local clock gates
   * - R5-4 Enables of local gates
     - A local gate is clocked earlier than its registers by its own delay,
       and its enable setup is 42 to 56 ps at SS against 7 to 23 ps for a
       data pin, so a load condition that ends at a gate has less time than
       the multiplexer path that it replaces.
     - medium
     - Every gate's enable is timed by the clock gating check of the cell in
       both modes, at SS, TT and FF with OCV; synthesis keeps the
       multiplexer where an enable is late.
     - Sign-off slack (gating) in both modes
     - See the sign-off run of release 2.0
   * - R5-5 Reset fall of the stream valid outputs not held to its bound
     - Nothing placed ``u_stream_reset`` beside the stream outputs, the
       interface still gave 0.8 ns, and the timing simulation checks 0.8 ns
       for every output. 888.89 - 445 ps is 443.89 ps, not 444.
     - medium
     - ``u_stream_reset`` joins the east region's group. The interface gives
       0.4438 ns for ``D_tvalid``, and the own reset fall report holds it to
       that. The testbench is locked with its 0.8 ns, so the timing
       simulation checks the looser bound.
     - Own reset fall report (``make reset-fall``) at SS
     - See the sign-off run of release 2.0
   * - R5-6 Release of the two core reset synchronizers
     - With set-pin arrivals 20 ps apart and the port released 20 ps before
       an edge, ``core_rst`` fell in cycle 6 and ``stream_rst`` in cycle 7.
     - low
     - No effect at the ports, because the stream output registers stay
       reset by ``core_rst`` until the lane map is rebuilt. The
       specification now says that the copy releases in the same cycle or
       one later.
     - Sign-off crossings check; the reset runs of the testbench
     - Text fixed
   * - R5-7 Scan order by clock net
     - Before the tree, every register beside the local gates of a regional
       gate is on one net, so ordering the chains by net kept only the sets
       of 32 bits or fewer together and ran the rest as one large group.
     - low
     - Only the registers behind one local gate follow each other; the
       others keep the height order.
     - Own scan shift simulation; shift hold buffers of the layout
     - Fixed
   * - DR3-1 A new ``ID`` for release 2.1
     - Every locked run reads ``ID`` first and stops on another value, and a
       patched bench that expects the new value fails every run on 2.0, so
       the check that the new tests fail on the old RTL passes for the wrong
       reason.
     - high
     - ``ID`` stays. Software finds ``CONTROL[3]`` by writing it and reading
       it back, and the check on 2.0 requires the twelve locked runs to pass
       and the new run to fail at its trigger and read-back checks.
     - ``make eco-tests-on-base``
     - Passed (run ``eco-1``): twelve runs pass, the new run fails with 46 errors
   * - DR3-2 The changed register's fan-in cone copied into the layout
     - The cone of ``s_axi_rdata[3]`` selects among about 21 inputs under a
       14-bit decode, while the register region holds one cluster of 14
       logic cells.
     - high
     - The patch is written on nets of the 2.0 netlist (a term of the read
       data's AND5 at the ``CONTROL`` address, the write enable of
       ``CONTROL[2:0]``, the drop events, the freeze request's next state)
       and counted against the spare kinds before the RTL patch was fixed:
       16 spares in 9 clusters.
     - Sign-off ``equiv`` of release 2.1
     - Passed, 6 of 6 (run ``eco-1``)
   * - DR3-3 Trigger on lane word loss
     - The core sees a lane's losses only as a new copy of a 16-bit count
       each handshake round, so detection needs a compare of 64 bits, a lane
       reset's clear looks like a change, and a saturated count never
       changes.
     - medium
     - The trigger source is a drop of either decoded stream, a one-bit event
       in ``clk_core`` taken before the counters' saturation. Each reset
       alone in mid-traffic is tested with the bit set.
     - Run ``drop_trigger`` of the patched bench
     - Passed on 2.1, fails on 2.0 (run ``eco-1``)
   * - DR3-4 Spare flop on the wrong leaf
     - A register that the RTL puts behind a closed gate holds, while a spare
       on another leaf loads on every edge (12,615 of 15,972 ``clk_core``
       registers are behind local gates).
     - medium
     - ``CONTROL[3]`` takes the ``clk_ctl`` spare flop on the leaf of
       ``CONTROL[2:0]``, which has no local gate. The specification lists
       every spare flop's clock and gates.
     - Sign-off ``equiv`` of release 2.1; spare flop table
     - Passed (run ``eco-1``); table in Spare cells
   * - DR3-5 Name of a taken spare
     - Renamed, the frozen table counts a spare removed and a cell added;
       kept, the own clock report and scan checks treat a working register
       as unused.
     - low
     - Taken spares keep their names, and the ECO stage writes the list of
       them, which the clock report, the scan checks and the size table read.
     - Frozen goals of 0; own checks on the 2.1 layout
     - Passed: 0 cells changed, own checks pass (run ``eco-1``)
   * - R6-1 The new run cannot tell which drop fired, or when
     - Four RTL mutants pass the ``drop_trigger`` run: no result term, no
       first-beat term, no discarding-beat term, and the request one cycle
       later. Each stall drops a first or cut beat and then discarding
       beats, so any one term freezes the rings, and the bench sees the
       freeze only by reads some 300 cycles later. The run catches a
       missing direction, the bit ignored and the bit inverted.
     - medium
     - None in release 2.1. From release 3.0 the port testbench places
       single drops of each kind to the cycle and reads which drop froze the
       rings, and when, through the trace read-back.
     - Port testbench runs ``drop_cycle`` and ``drop_cycle_turned``; make
       check-port-runs-mutants
     - Fixed in release 3.0: the four mutants fail both runs
   * - R6-2 Goal on rerouted nets below the plan
     - The goal of 38 nets was written before the two repeaters were added,
       and the patch touches 41.
     - medium
     - The goal is 41: 16 new nets, 16 that gain a load and 9 tie nets.
     - Sign-off ``frozen`` and ``goals`` of release 2.1
     - Fixed: 41 nets, goal 41
   * - R6-3 ``CONTROL[3]`` without scan
     - The taken flop keeps ``SI`` and ``SE`` tied low, so it is off the
       chains, and its AND terms in the trigger can be tested only after a
       functional write.
     - low
     - Stated in the specification (Spare cells). The clock report holds the
       taken flop to the limits by the list of taken spares.
     - Own clock report and scan checks on the 2.1 layout
     - Text fixed; clock report passes with it (run ``eco-1``). In release
       3.0 ``CONTROL[3]`` is an RTL register on a chain.
   * - R6-4 Cycle of a drop in the specification
     - The specification said a beat is dropped when it finds no room, while
       the later beats of a dropped or cut codeword are dropped, counted and
       trigger with the skid buffer empty.
     - low
     - The specification names every kind of dropped beat, as the interface
       does.
     - None
     - Text fixed
   * - DR4-1 Outline computed again while the RTL may change
     - Any later synthesis moves the core, the die and every pin, and the
       release 1.0 rounding of the height up to the 2.16 um macro pitch gives
       a 136.08 um core and 53.4% for a 14,663 um2 netlist.
     - high
     - The outline is computed once, with the height on the row grid at the
       pair nearest 54%, and fixed with the clock pin as inputs of the
       floorplan script and check. The configuration holds the die area to
       1 um2 inside the locked band.
     - Own floorplan check; sign-off ``goals``
     - Fixed: 201.96 x 134.73 um core, 54.00% at the start (route-12 on)
   * - DR4-2 Overflow limit with no fallback
     - The global route stage stops above its limit, so a limit of 9 that the
       denser outline misses leaves nothing to sign off.
     - medium
     - After three different, well-founded attempts the limit would be set
       to the best figure reached, with a pending row.
     - Global route of each 3.0 layout
     - Not needed: 5, 9, 8 and 7 tracks in route-12 to route-15, 7 in ``release-8`` and 8 in ``release-9``, limit 9
   * - DR4-3 Chains already ordered by local gate
     - Removing every hold buffer that guards 5 ps or more leaves about
       3,000, above the goal of 2,746, and the leaves that the links join
       were never measured.
     - medium
     - The hold buffer script splits release 2.0's buffers by cause, a
       second stitch after the tree keeps each leaf's registers together,
       and hold repair pads only the ends below its margin.
     - make hold-buffers on release 2.0 and 3.0
     - Fixed: 5,493 in release 2.0, 1,553 and 1,573 in release 3.0 (runs ``release-8`` and ``release-9``)
   * - DR4-4 Survivor in lane 2 alone
     - The project's mutant copy changes all four lanes, so a run that
       exercises lane 0 alone fails it and leaves the survivor standing.
     - medium
     - The marker run sends the window on every lane, and a copy that
       changes lane 2's instance alone must fail it. The runs are an extra
       bench of the main configuration.
     - Port testbench run ``marker_pair``; make check-port-runs-mutants;
       sign-off ``mutants``
     - Fixed: the lane 2 copy fails the run
   * - DR4-5 Unit bench of the trigger in the timing simulations
     - A unit bench cannot run on the flat hand-off netlist, which has no
       freeze request net.
     - low
     - The new runs are a top-level testbench that sees the freeze through
       the trace read-back at the ports.
     - Timing simulations at SS and FF
     - Fixed in dcce096: the drop runs follow the arrivals that they see and fall back on bounds of one
       cycle at gate level; every port run passes at SS and FF on release 3.1's netlist (run ``port-24``).
       The bounded checks pass a freeze request one cycle late from a beat drop

The first review also checked and found sound the framing arithmetic, the
read capacity of 45 Gb/s a lane, the FIFO entry width and its two clocks, the
macro areas, the gate-enable budget, the east and AXI port budgets, the pin
counts against the edges, the gated share and the SLVT cap. The review of
release 2.0 ran the trace lane of release 1.1 and that of release 2.0 side by
side for 200,000 cycles, with resets in mid-traffic, word densities of 10 to
100% and window starts at transitions, and found no difference in 102,693 ring
writes. It recomputed the gated share (98.2%) and found the flow's handling of
the local gates' test pins and of the two tree passes sound. The review of
release 2.1 compared every new net of the netlist patch with the patched RTL by
truth tables over the registers it reads, simulated the read data of bit 3 for
every word address and state, traced the spare flop's clock to ``clk_ctl``
without a local gate, probed the counters' regional gate in 4,609 drop cycles
of three runs without finding it closed, and found the specification's latency
and same-cycle rules as the RTL does them. It did not check whether a result
can be dropped alone from the ports, or the region of the taken spares, which
are the nearest to their pins whatever their region.
