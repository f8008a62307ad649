===========================
Falsterbo-LEA Specification
===========================

Falsterbo-LEA (``falsterbo_lea``) is the error analyzer for one port of a
USB4 v2 link in the analyzer ASIC of a protocol test instrument. A passive tap
delivers the four lanes of the link after the PHY deserializers. The block
deskews the lanes and follows each lane's direction as the link moves between
two lanes each way (2+2) and three lanes one way with one lane back (3+1). It
rebuilds the Reed-Solomon codewords of both directions, decodes them, and
charges every corrected symbol to the lane that carried it. Decoded codewords
and their results leave on one stream per direction. The block also keeps a
histogram of corrected symbols per lane and captures 256 words of every lane
around the latest transition.

The block is one flat hardened macro in ASAP7, closed at 1.125 GHz at the SS
corner (0.63 V, 100 C). It has no partitions, because the regional clock
gates, the clock trunk and the steering path all span the die.


Data flow
=========

Lane words enter on the west edge, each lane on its own recovered clock. A
lane front end locks to the lane's markers, aligns the words and writes them
into a two-clock deskew FIFO. On the core clock the lane map pops the FIFOs of
each direction in lockstep and steers the words to that direction's
reassembly, which interleaves the symbols back into codewords. Each direction
has its own error locator and stream output on the east edge. The error
counters and the trace rings take the results of both locators and the words
of all four lanes. The registers sit on the control clock at the south edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 20 38 12

   * - Unit
     - Copies
     - Clock
     - Job
     - Cells each
   * - Lane front end (``lane_front_end``)
     - 4
     - ``rclkN``
     - Input register, marker search, lock, aligner
     - 2,178
   * - Deskew FIFO (``deskew_fifo``)
     - 4
     - ``rclkN`` write, ``clk_core`` read behind gate ``laneN``
     - FIFO write, pointer synchronizers, flush, 16-word read queue
     - 3,274
   * - Lane map (``lane_map``)
     - 1
     - ``clk_core``, ungated
     - Lane-map register, deskew release, gate enables, timestamp
     - 609
   * - Reassembly (``reassembly``)
     - 2
     - ``clk_core``, gate ``down`` or ``up``
     - Lane data pipeline, selects, interleave, codeword tag, gearbox
     - 3,438
   * - Error locator (``error_locator``)
     - 2
     - Gate of its direction
     - Syndromes, two-error solver, lane charging
     - 5,975
   * - Stream out (``stream_out``)
     - 2
     - Gate of its direction
     - Cut-through data, result packets, skid buffer, drops, error events
     - 2,716
   * - Error counters (``error_counters``)
     - 1
     - ``clk_core``, gate ``cnt``
     - Per-lane windows and histograms, per-direction counters
     - 5,025 at 8 bins
   * - Trace and trigger (``trace_trigger``)
     - 1
     - ``clk_core``, gate ``cnt``
     - Delay lines, rings, error record tables, trigger, readback
     - 23,477
   * - Registers (``axi_regs``)
     - 1
     - ``clk_ctl``
     - AXI4-Lite slave
     - 771

The cell counts come from synthesis of each unit alone at the SS corner. The
size of the whole block is given in Size and outline.

SRAMs, clock gates, the clock divider and the synchronizers sit behind
wrappers (``fifo_ram_64x64``, ``trace_ram_256x64``, ``clock_gate``,
``clock_divider``, ``reset_sync`` and ``sync_bits``).


Link framing
============

The block assumes the framing below. It neither scrambles nor descrambles
data.

Words and frames
----------------

Each lane carries 40-bit words of five 8-bit symbols. Slot ``s`` of a word
(0 to 4) is in bits ``8s+7`` to ``8s``. A word presented with ``laneN_valid``
low is not a word and advances nothing. Each lane is divided into frames of
one marker word followed by 768 data words. The markers of all lanes of one
direction stand at the same word index.

Markers
-------

.. list-table:: Marker word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 23:0
     - sync
     - 24'hB42F6C (``MARKER_SYNC``)
   * - 24
     - transition
     - 1 when this marker starts a new lane set for its direction
   * - 25
     - direction
     - 0 for down, 1 for up
   * - 27:26
     - position
     - Position of this lane in its direction, 0 to 2
   * - 29:28
     - count
     - Lane count of the direction, 1 to 3
   * - 31:30
     - reserved
     - Sent as 0 and not checked
   * - 39:32
     - check
     - CRC-8 of bits 31:24, then XOR 8'h5A

The check is computed over the info byte (bits 31:24) most significant bit
first, with the polynomial x^8 + x^2 + x + 1 and an initial value of 0. A
marker is good when the sync and the check match, the count is 1 to 3, and the
position is less than the count.

Every marker carries the direction, position and count of its lane,
alignment and transition markers alike. The block can therefore rebuild its
lane map from any complete set of markers, after a core reset, after a
damaged transition marker, or when it is started on a running link. A
transition marker replaces the alignment marker on every lane of a direction
whose lane set changes.

.. list-table:: Example marker words
   :header-rows: 1
   :widths: 50 15 35

   * - Marker
     - Info
     - Word
   * - Alignment marker, position 0 of a two-lane down direction
     - 8'h20
     - 40'hBA_20_B42F6C
   * - Transition marker, position 1 of a new three-lane down direction
     - 8'h35
     - 40'hD1_35_B42F6C
   * - Alignment marker, position 0 of a one-lane up direction
     - 8'h12
     - 40'h24_12_B42F6C

Codewords
---------

A codeword is RS(240,236) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and primitive element alpha = 2. The
generator is g(x) = (x - alpha^0)(x - alpha^1)(x - alpha^2)(x - alpha^3), so
two symbol errors can be corrected. The code is systematic. Codeword symbol
``i`` (0 to 239, in codeword order) is the coefficient of x^(239-i). Symbols 0
to 235 are data and symbols 236 to 239 are parity. The syndromes are
S\ :sub:`j` = r(alpha^j) for j = 0 to 3, and an error at index ``i`` has the
locator X = alpha^(239-i).

The first data word after a marker starts a codeword, and a frame holds a
whole number of codewords.

Interleave
----------

In a direction of ``L`` lanes, codeword symbol ``i`` is carried by the lane at
position ``i mod L``. On that lane it is lane-stream symbol ``k = i div L`` of
the codeword, in word ``k div 5`` and slot ``k mod 5``. One word from each of
the ``L`` lanes together holds 5L consecutive codeword symbols, and symbol
``j`` of that chunk comes from slot ``j div L`` of the lane at position
``j mod L``.

.. list-table:: Codewords per lane count
   :header-rows: 1

   * - Lanes L
     - Words per lane per codeword
     - Codewords per frame
   * - 3
     - 16
     - 48
   * - 2
     - 24
     - 32
   * - 1
     - 48
     - 16

Directions are called ``down`` and ``up``. No direction is active after a
core reset, and the lane map is built from received markers.

Assumed link behaviour
----------------------

The block relies on the following behaviour of the link and the PHY:

* A lane that turns round is retrained by the other end's transmitter, at a
  new bit offset and frequency. The PHY holds ``laneN_valid`` low while the
  lane retrains, for longer than 84 core cycles (74.7 ns).
* The gaining direction sends its transition markers only after the turned
  lane has been trained.
* The losing direction sends its last data word over the old lane set before
  its transition marker, so no codeword spans a transition.
* A lane that leaves a direction still delivers its marker slot of the round
  in which the change takes effect, up to the input word that holds the last
  bit of that slot, and only then goes invalid. That slot can hold any word, a
  good marker of either direction included.
* The lanes of one direction come from one transmitter and run at one
  frequency, within 300 ppm of 1.0 GHz. Their skew at the west edge is at most
  64 ns.


Lane front end
==============

The front end registers ``laneN_data`` and ``laneN_valid`` and searches every
word for a good marker at all 40 bit offsets, whether the lane is locked or
not. The search window is 80 bits wide, with the current word above the
previous word (bits 39:0). The candidate at offset ``k`` is bits ``k+39`` to
``k`` of that window.

The previous word of the first window after a lane reset, or after cycles
with ``laneN_valid`` low, arrived before them. After a lane reset, or when
the lane was locked as the gap began, that window is not searched, because
its lower word belongs to the lane's state before the gap. On a lane that was
unlocked, the window is judged with the retraining flag as it was before the
gap, so a marker split by a short valid-low pause on a lane that was already
retraining still takes the lock. A marker at offset 0 of that window lies
wholly in the word before the gap. It starts or advances a three-marker
candidate as anywhere else, but takes no lock, because a lock on it would have
been undone by the gap: it takes no single-marker lock, and as the third
marker of a candidate it leaves the lane without a candidate.

Lock
----

The lane is either unlocked or locked. It locks at offset ``k`` in either of
two ways:

* Three good markers are seen at offset ``k``, each exactly 769 valid words
  after the one before.
* The lane is retraining and one good marker with the transition flag is
  seen. The lane locks at once at that marker's offset.

When good markers are found at several offsets of one window, the lowest
offset is taken. The retraining flag is set by the lane reset and whenever
``laneN_valid`` is low, and it is cleared on lock. The single-marker lock lets
a turned lane join its new direction at its first transition marker. A
three-marker candidate is kept across cycles in which ``laneN_valid`` is low,
because such cycles carry no word. While a candidate is held, a good marker
anywhere but at the candidate's offset in its marker slot starts a new
candidate there, and a marker slot without a good marker drops it.

While the lane is locked, a word index counts from 0 to 768, and index 0 is
the marker slot. At index 0 the word at the locked offset is checked. A good
marker is a hit. Anything else is a miss, and the word is still treated as the
marker slot. Four misses in a row unlock the lane without setting the
retraining flag, and the fourth missed slot is not written. ``laneN_valid``
low unlocks a locked lane at once and sets the retraining flag.

A locked lane ignores markers at any other offset or index. Scrambled data
contains a good transition marker at some offset about twice a second on each
lane, so accepting markers anywhere would relock lanes at false offsets.

FIFO write
----------

Only a locked lane writes its FIFO. It writes one entry for every valid word
of the aligned stream, starting with the marker slot that completed the lock.
An aligned word is written when the valid input word after the one in which it
begins has arrived, because at an offset above 0 its last bits are in that
word. With the assumed behaviour of a leaving lane, the last data word is
therefore written at every offset. The marker slot of a leaving lane is written
only at offsets above 0. A marker slot whose next input cycle has
``laneN_valid`` low is written with the leaving flag, also when it is the
marker that completes a lock, and the lane map takes it as a marker slot whose
check failed, whatever it holds. The trace records it as any other word.

.. list-table:: FIFO entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 39:0
     - Aligned word
   * - 40
     - Marker slot
   * - 41
     - Marker good
   * - 42
     - Leaving lane's last marker slot
   * - 63:43
     - 0

A word that finds the FIFO full is dropped and counted in the lane's 16-bit
saturating overflow counter (``LANE_DROPPED``), which only the lane reset
clears. A word that arrives while the FIFO is flushed is dropped and not
counted. The count crosses to the core side by a handshake.

The write side sends the lock to the core (``lane_locked``, also read in
``LANE_STATUS``) and holds it high until four ``rclkN`` cycles after its last
write pointer update. The last
word's pointer therefore reaches the core before the unlock does, even when a
synchronizer bit resolves a cycle late, so a leaving lane is never removed
from the map with a word still in flight.


Deskew FIFO and read side
=========================

Each lane has a ``fifo_ram_64x64`` macro, written on ``rclkN`` and read on
``clk_core``. The 7-bit write and read pointers are Gray coded and cross
through two-flop synchronizers. The read side, behind gate ``laneN``, reads
the macro into a 16-word register queue and presents the head word from a
register (``head_valid``, ``head_word``, ``head_marker``, ``head_good`` and
the info byte). The head register, the queue and a read in flight share 17
slots, so a lane holds 81 words with the 64 macro entries. Every word that
leaves the read side gets a 12-bit serial number per lane, which wraps and is
used by the trace.

A reset on either side flushes the FIFO. Both pointers are held at zero until
both sides are out of reset. The pointer synchronizers and the flush handshake
run on ungated clocks so that a closed gate cannot leave a stale pointer.

A lane is active (``lane_active``) while ``lane_locked`` is high, as seen
through a synchronizer, or while its FIFO, queue or head holds a word.


Lane map and deskew release
===========================

The lane map is a register on the ungated core clock, placed beside the clock
root. It holds for every lane ``in_map``, direction and position, and for
every direction its lane count (0 when the direction is inactive). It also
holds one open bit for each regional gate and a free-running 18-bit timestamp
of core cycles.

Lockstep
--------

A direction pops all its mapped lanes together, one word per lane in a cycle,
and only when every mapped lane has a head word that is not a marker slot.
The lanes of a direction thus stay in lockstep, and the words that the early
lanes hold in their FIFOs absorb the skew.

Release at markers
------------------

A lane whose head is a marker slot waits. When, for a direction, the waiting
lanes whose good markers name that direction form a complete set (one count
``L`` and each position from 0 to L-1 exactly once), the lane map pops those
markers together and loads the direction's map from them. A marker slot whose
check failed, on a lane mapped to the direction, counts as a repeat of that
lane's current map entry. A marker slot whose check failed on a lane that is
not in the map names no direction, so it is discarded at once like a data
word.

A set with at least one good marker is released as soon as it is complete.
A set of repeats alone can stand for damaged transition markers of a
direction that gains a lane. The joining lane is then out of the map, or
still mapped to the direction that it left and unlocked since it was last
mapped, because it went invalid when it turned. A set of repeats alone is
therefore released when it is complete only if every lane is in the map, no
mapped lane has been unlocked (``lane_locked`` low) since its last release
into the map, no other marker of the direction waits and no slot of the set
is a leaving lane's last slot. Otherwise the direction times out as below.
In the port run ``turn_repeats``, the unlock of a turned lane reached the
lane map 11.3 and 11.6 ns after its ``laneN_valid`` fell, and a marker became
a waiting request 11.3 ns after the input word that completes it. With the
retraining and the skew of Assumed link behaviour, the gaining direction's
first transition marker arrives more than 10 ns after the turned lane went
invalid, so its set of repeats alone waits.

Damaged alignment markers therefore cost nothing while every lane is in the
map and locked, even when every marker of a round is damaged. Otherwise a
round whose markers are all damaged costs its direction that frame. A
damaged transition marker on a lane that stays in its direction costs the
direction that frame. A turned lane whose own transition marker is damaged
cannot take the single-marker lock, so it joins its direction only at the
third alignment marker after it: the direction loses the transition frame
and the two frames after it. No codeword that the link did not send is
decoded.

A release pops every waiting marker that names the direction, including one
that gives another lane count, because a marker left waiting would start the
timeout again and stop the set just loaded. Lanes of the direction's old map
that are not in the new set leave the map. A lane that joins a set of the
other direction leaves its old direction, which becomes inactive until its
next complete set.

A set is released when its last marker reaches its head at most 83 core
cycles after the first. Otherwise, 84 cycles after the first marker reached
its head, the waiting markers are popped and the direction becomes inactive
until a later complete set. Every waiting marker slot therefore leaves within
the timeout. This bounds the wait that a damaged transition marker causes,
and the direction recovers at its next frame.

Words of lanes that are not in an active direction are discarded until their
next marker. Discarded words are not dropped words and are not counted.

A mapped lane that is no longer active is removed. Its direction becomes
inactive until the next complete set, and the codeword in progress is
abandoned.

The clear-lane-map command empties the map. It wins over a hardware update
in the same cycle, and the map is then rebuilt from the next markers. After a
core reset the map is empty in the same way, so no codeword is decoded before
a complete set of markers has been seen.

Gate enables and holds
----------------------

The enables of the seven regional gates (``en_lane0`` to ``en_lane3``,
``en_down``, ``en_up`` and ``en_cnt``) are decoded from the lane-map register
in one cycle and are registered nowhere else. Each gate has one open bit in
that register, which is set while any of its holds is asserted. The enables
are then:

* ``en_laneN`` is the open bit of gate ``laneN``.
* ``en_down`` and ``en_up`` are the open bit ORed with a nonzero lane count of
  the direction.
* ``en_cnt`` is the open bit ORed with a nonzero lane count of either
  direction.

This keeps the enables one logic level deep for the lane gates, two for
``down`` and ``up`` and three for ``cnt``. The gate-enable check measured
these depths on the synthesized netlist at commit 015271e.

.. list-table:: Gate holds
   :header-rows: 1
   :widths: 22 28 50

   * - Hold
     - Gates
     - Asserted while
   * - Reset
     - All
     - The core reset is asserted
   * - Lane
     - ``laneN`` and ``cnt``
     - Lane N is active (``lane_active``)
   * - Flush
     - ``laneN``
     - Lane N's FIFO is flushed
   * - Drain
     - The direction's gate and ``cnt``
     - The direction's reassembly, locator, result queue, skid buffer or
       error event output is busy, and for one cycle after each pop of its
       lanes
   * - Busy
     - ``cnt``
     - The counters or the trace hold work in flight, such as a result, a
       record grace period or the wait after a trigger
   * - Readback
     - ``down``, ``up`` and ``cnt``
     - A ``HIST`` or ``TRACE`` access or a ``COMMAND`` write is in progress
   * - Debug
     - All
     - ``CONTROL[0]`` is set

The reset and flush holds let the synchronous resets reach the registers
behind the gates. The drain hold keeps a gate open until ``_tvalid`` has
fallen, so a closing gate never freezes a stream in mid-transfer. The pop
term keeps a direction's gate open for the word popped in the cycle in which
the direction stops. The readback hold lets register accesses and commands
reach the gated logic while the link is idle. In ``scan_shift`` mode
``scan_en`` opens every gate through its test enable.


Steering and reassembly
=======================

Each direction has a lane data pipeline from the four read ports to its
reassembly selects, and the lane map reaches each reassembly through one
register stage placed beside it. Counted from the cycle in which a set of
markers is popped, both paths have two registers: the head register and the
lane word register on the data path, and the lane-map register and its copy
on the map path. The first word behind a set of markers therefore meets the
new selects, and the read side never stalls for steering. The steering
latency, from the last lane's marker at the head of its read side to the
first data word steered to the new direction, must be at most 6 core cycles
and is derived in Steering latency.

The reassembly selects the direction's lanes by position and interleaves
their symbols into chunks of 5L symbols. A codeword is 48/L chunks. At its
first chunk the reassembly takes a tag that travels with the codeword through
the locator:

.. list-table:: Codeword tag
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Content
   * - ``seq``
     - 16-bit sequence number per direction, from 0 after reset, counting
       every codeword started
   * - ``L``
     - Lane count
   * - ``pos_lane``
     - Lane at each position
   * - ``first_serial``
     - Serial number of the codeword's first word on each position's lane
   * - ``timestamp``
     - Timestamp in the cycle in which the codeword's first word left the
       read sides

Because each codeword carries its own tag, the codewords still in the locator
when the map changes are charged through the map that carried them.

When a direction stops with a codeword in progress, the codeword is abandoned
and its chunks are closed with an abort. The abort is given in a cycle of its
own, never together with a valid chunk or beat. A gearbox packs the chunks
into 128-bit beats of 16 symbols, 15 beats to a codeword.


Error locator
=============

Each direction has one locator. It computes the syndromes at full rate over
chunks of 5, 10 or 15 symbols and accepts a new codeword right after the last
chunk of the previous one, which is one codeword every 16 cycles at L = 3. Its
result comes 10 cycles after the last chunk, or 11 when it follows the result
of an abandoned codeword.

The syndromes are decoded by the rules below, taken in order. They are part
of the specification, because the reference model must predict the count and
the uncorrectable flag of every codeword.

* All four syndromes zero give no error.
* When S\ :sub:`1`\ :sup:`2` = S\ :sub:`0` S\ :sub:`2`, the codeword holds
  one error or is uncorrectable. It is decoded as one error with locator
  X = S\ :sub:`1` / S\ :sub:`0` and value S\ :sub:`0` when S\ :sub:`0` is
  nonzero, S\ :sub:`1` S\ :sub:`3` = S\ :sub:`2`\ :sup:`2`, and X is nonzero
  and gives an index below 240.
* Otherwise the Peterson equations give two errors, with
  D = S\ :sub:`1`\ :sup:`2` + S\ :sub:`0` S\ :sub:`2`,
  sigma1 = (S\ :sub:`1` S\ :sub:`2` + S\ :sub:`0` S\ :sub:`3`) / D and
  sigma2 = (S\ :sub:`2`\ :sup:`2` + S\ :sub:`1` S\ :sub:`3`) / D. The
  locators are the roots of X\ :sup:`2` + sigma1 X + sigma2, found from
  z\ :sup:`2` + z + c = 0 with c = sigma2 / sigma1\ :sup:`2`, which is solved
  by table. The codeword is uncorrectable when sigma1 is 0 (equal roots), when
  the quadratic has no root, when a root gives a locator of 0 (sigma2 = 0), or
  when a locator gives an index of 240 or more.

Together these rules decode exactly the patterns of one or two symbol errors
within the codeword that explain all four syndromes, and every other set is
uncorrectable. The two-error solution meets S\ :sub:`2` and S\ :sub:`3` by
construction, so no check of S\ :sub:`3` follows it.

The value ``e`` of an error is its magnitude, so the corrected symbol is the
received symbol XOR ``e``. Two errors are reported in increasing index order
(``pos[0]`` below ``pos[1]``), and unused error fields are 0. An error at index
``i`` is charged to lane ``pos_lane[i mod L]`` of the codeword tag. An
abandoned codeword is not decoded, and its result is marked abandoned. That
result can leave ahead of the result of the codeword before it, so results
are matched by sequence number.


Stream out
==========

Each direction's stream sends data packets cut through, as the beats are
assembled. The result of a codeword is a one-beat packet that leaves at the
first packet boundary after it is ready, which in steady traffic is after the
data of the next codeword. The stream out has a 4-beat skid buffer with one
entry kept for closing a cut codeword, a result queue of two entries, 32-bit
saturating drop counters, and the error event outputs. The block never
back-pressures the link, so back-pressure on the stream drops data. The packet
formats and the drop rules seen at the port are given in Falsterbo-LEA
Interface, section Decoded streams.


Error counters
==============

Every lane has a window counter, a count of corrected symbols and
``HIST_BINS`` bins of 24 bits. A lane takes part in a codeword when it is one
of the codeword's L lanes. Every decoded codeword advances the window of each
lane that took part and adds the corrected symbols charged to that lane to
its count, which saturates at ``HIST_BINS`` - 1. When the window reaches its
length (register ``WINDOW``, 1,024 codewords after reset), bin ``count`` is
incremented and the window restarts. Bin ``k`` thus counts windows with
exactly ``k`` corrected symbols, and the last bin counts windows with that
many or more. The bins saturate at 2^24 - 1. An uncorrectable codeword
advances the window and adds nothing. An abandoned codeword counts nowhere.
A new window length takes effect at the next codeword, so a window that has
already reached the new length closes there. The clear-histograms command
also drops the updates of results that are still in flight.

Each direction also counts decoded codewords, uncorrectable ones included and
abandoned ones not, and uncorrectable codewords in 32-bit counters. Like every
other counter of the block, they saturate.

``HIST_BINS`` is a parameter of ``falsterbo_lea`` from 8 to 20 and is set to 8.
It is the sizing parameter of the block (see Size and outline) and does not
affect throughput.


Trace and trigger
=================

Rings and windows
-----------------

Every word that leaves a lane's read side, discarded words included, becomes
a trace entry. It passes a 16-word delay line before it can be written into
the lane's ring, a ``trace_ram_256x64`` macro of 256 entries. The delay line is
a buffer of 16 entries written at a pointer that steps with every word, and
the entry at the pointer, written 16 words before, is the one that leaves. A
word therefore writes one entry, and the other 15 hold behind their local
clock gates.

.. list-table:: Trace entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 39:0
     - Word
   * - 40
     - Marker slot
   * - 41
     - Marker good
   * - 59:42
     - Timestamp
   * - 63:60
     - 0

A window starts when a good transition marker leaves the lane's read side
while the ring is not frozen. The ring then writes entries 0 to 255 in order.
Entries 0 to 15 are the 16 words before the marker, taken from the delay line,
entry 16 is the marker and entries 17 to 255 are the 239 words after it. The
window is then complete and the ring stops, so the captured transition stays
in place until the next one. A new transition marker starts a new window and
the old one is lost. Markers are 769 words apart, so a window is always
complete before the next can start. A delay-line stage that holds no word,
as after a core reset, is written into the ring as 0. A lane reset does not
clear the delay line.

Trigger and freeze
------------------

A trigger raises a freeze request for all four rings. The request reaches
the rings at these times:

.. list-table:: Trigger sources
   :header-rows: 1
   :widths: 55 45

   * - Source
     - Request at the rings
   * - Software trigger command
     - 1 cycle after the command is executed
   * - Uncorrectable codeword in either direction, with ``CONTROL[1]`` set
     - 2 cycles after the locator result
   * - Transition marker on any lane, with ``CONTROL[2]`` set
     - 2 cycles after the marker leaves its read side
   * - Stream drop in either direction, with ``CONTROL[3]`` set (from release
       2.1)
     - 1 cycle after the drop

A stream drops a beat or a result in the core cycle in which the beat or the
result reaches the stream's input and is dropped by the rules of Drops and
truncation in the interface specification: a first beat without room for two
entries, a beat of a started codeword that finds only the kept entry free, every
later beat of a codeword that was dropped whole or cut, and a result that finds
the result queue full. That cycle's event is the one that the drop
counters take, ahead of their saturation and of a clear in the same cycle. The
request is registered once in the trigger, so it reaches the rings in the next
cycle, and a drop in the cycle in which a re-arm command is executed reaches
them with the re-arm, which is taken first.

A ring that is filling when the request arrives completes its window and then
freezes. An idle ring does not freeze at once. It waits, so that the other
direction's transition, whose markers can follow the trigger by a lane's
retraining and the deskew wait, can still be captured. For a request that
reaches the rings in cycle T:

* A window that starts in cycles T to T+127 is captured, and the ring freezes
  when the window is complete.
* Otherwise the ring freezes from cycle T+128 with the data, complete and
  ready bits that it holds.
* The frozen bit reads 0 during the wait. Another request during the wait
  does not extend it.

A frozen ring ignores transition markers until the re-arm command clears the
freeze. A re-arm also cancels a wait or a pending freeze. A re-arm in the same
cycle as a request starts a new wait, and a ``COMMAND`` write that sets both
the trigger and the re-arm is taken as a re-arm followed by a request.

Error records
-------------

Each lane keeps a table of 34 error records of {8-bit ring entry, 3-bit
slot}, cleared when a window starts. A located error charged to the lane at
codeword index ``i`` lies in lane-stream symbol ``k = i div L``, in the word
with serial number ``first_serial[i mod L] + (k div 5)`` and in slot
``k mod 5``. It is recorded when that serial number lies in the current
window, against the ring entry that holds the word.

The table takes records while the ring fills, in the cycle in which the
window starts, and for 256 core cycles after the ring's last write, frozen or
not, because the last words of a window are decoded well after they are
written. The table then closes and the lane's trace is ready. A record that
finds the table full sets the lane's overflow flag.

Each lane also keeps the records of its latest 16 words, in 4 entries of
their own. When a window starts they become the records of entries 0 to 15.
At a transition these words are often decoded before the window opens,
because their marker waits at the head for the late lanes of its set. Sixteen
words of a lane meet at most two codewords, and each codeword has at most two
errors, so 4 entries are enough.

A readback of a ring entry merges the five error flags of that entry from the
table and the early records, so the single-port macro, which has no write
mask, is written once per word.

The wrapper ``trace_ram_256x64`` has its own behavioural model with a plain
write and a registered read, because the kit's model ORs every write into the
old word. ``fifo_ram_64x64`` also has its own model, because the kit's model
has other ports.


Registers
=========

The registers are an AXI4-Lite slave on ``clk_ctl`` with a 16-bit byte
address and 32-bit data. They hold the identification, control, window
length, commands, lane and trace status, drop and decode counters, the
histogram bins and the trace readback. The register map and the access rules
are given in Falsterbo-LEA Interface, section Registers. ``clk_ctl`` runs
synchronously with ``clk_core``, so the registers reach core-side state
without synchronizers. A request to the core logic is held until the core
answers. A ``HIST`` or ``TRACE`` access and every ``COMMAND`` write raise the
readback hold for the whole access, which opens the ``down``, ``up`` and
``cnt`` gates, so that commands and readback work while the link is idle.


Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 17 27 14 14 14 14

   * - Clock
     - Source
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Insertion (ps)
     - Skew (ps)
   * - ``clk_core``
     - Port ``clk_core``, north edge at the west corner, from the chip PLL
     - 888.89
     - 27 / 10
     - 350 max
     - 80 max
   * - ``clk_ctl``
     - Divide by 2 of ``clk_core``, generated at ``u_clk_div/u_ctl_buf/Y``
     - 1777.78
     - 53 / 10
     - 420 max from the ``clk_core`` port
     - 80 max
   * - ``rclk0`` to ``rclk3``
     - Ports on the west edge, one with each lane
     - 999.7 (1.0 GHz + 300 ppm)
     - 30 / 10
     - 350 max
     - 80 max

The recovered clocks are asynchronous to ``clk_core`` and to each other. Every
signal that crosses between a recovered clock and ``clk_core`` passes a
synchronizer wrapper, and the crossing is bounded by one core period.
``clk_ctl`` and ``clk_core`` are timed as a synchronous 2:1 pair. The output
``ctl_phase`` marks the ``clk_core`` cycles that begin with a rising edge of
``clk_ctl``, so that the AXI master can follow the divided clock.

Modes
-----

The block has two modes, ``func`` and ``scan_shift``. In ``scan_shift`` every
clock port runs at 5 ns, so ``clk_ctl`` runs at 10 ns, ``scan_en`` is 1 and
the regional gates are open. Timing is closed in both modes at SS (0.63 V,
100 C) with maximum RC and at FF with minimum RC, with 5% OCV on cells and
nets and 10% on the SRAM macros, whose views are typical only.

Resets
------

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously at one two-flop reset synchronizer per domain and released
synchronously. Every other register uses the synchronized reset
synchronously, because ASAP7 scan flops have no reset pin. A domain's
registers therefore take their reset at clock edges while the reset is
asserted, and the regional gates are held open meanwhile.

Outputs that offer or accept a transfer cannot wait for such an edge. The AXI
ready and valid outputs are ANDed with the control reset, and ``down_tvalid``
and ``up_tvalid`` with a copy of the core reset. Both resets assert
asynchronously, so these outputs fall without waiting for a clock edge. The
requests and commands that the registers send to the core logic are instead
ANDed with a copy of the control reset retimed to ``clk_core`` by a two-flop
synchronizer (``u_ctl_reset_core``). They fall at a ``clk_core`` edge two or
three cycles after the assertion, so a command that meets a control reset is
carried out whole or not at all, and no core register samples a mask that
falls inside its cycle. The clear of the counters reaches the stream units'
drop counters from the counters unit, in the cycle that clears the decode
counters. Through a core reset the retimed copy stays asserted.
The
copy comes from a second synchronizer on ``rst_core_n``, ``u_stream_reset``,
which drives only the two stream masks and sits in the east region beside
them, so the assertion does not pass the core reset tree. It asserts with the
core synchronizer. It releases in the same cycle, or one cycle later when the
port is released close to a clock edge, which the ports do not show, because
the stream output registers stay reset by the core reset until the lane map
has been rebuilt. The stream valid outputs
fall within 0.444 ns of the reset port at SS, which is the 888.89 ps bound of
the reset inputs less the 445 ps output delay, and the AXI outputs within
0.8 ns. That path runs through a synchronizer's set pin, which the timer does
not time. The bounds come from the timer with the set and clear arcs enabled
and from the timing simulation (see Falsterbo-LEA Interface, section Resets).
This matters most for a core reset, during which ``clk_ctl`` is stopped and
the ``clk_ctl`` registers take no reset edge at all.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Effect
   * - ``rst_core_n``
     - Resets all ``clk_core`` logic and the ``clk_ctl`` domain. Flushes the
       four FIFOs and empties the lane map. Stops ``clk_ctl``. The lane front
       ends keep their lock, and the map is rebuilt from the next markers.
   * - ``rst_ctl_n``
     - Returns the registers to their reset values and drops an AXI transfer
       in flight. Core and lane logic run on.
   * - ``rst_laneN_n``
     - Unlocks lane N's front end with the retraining flag set, clears its
       overflow count and flushes its FIFO. Lane N leaves the map, so its
       direction becomes inactive until the next complete set and the
       codeword in progress is abandoned. The other lanes run on.

The divider is stopped and restarted by a copy of the core reset that is
synchronized on both clock edges. It parks ``clk_ctl`` low while the core is
in reset and restarts it with a rising edge, so ``clk_ctl`` never has a runt
pulse. The ``clk_ctl`` domain is reset whenever ``rst_ctl_n`` or
``rst_core_n`` is low. After a core reset its reset synchronizer releases on
the first edges of the restarted ``clk_ctl``, so the registers see their reset
even though ``clk_ctl`` was stopped.

Minimum assertion width
-----------------------

Each reset synchronizer sets both of its flops through their asynchronous
pins, so the synchronized reset rises as soon as the port falls and stays high
up to and including the second rising edge of the domain's clock after the
port is released. Every register behind it is reset synchronously and
therefore takes at least two reset edges, whatever the assertion width. The
flush flags of the deskew FIFOs are set by the first of these edges and stay
set until the flush handshake ends, so they need no longer reset either. The
width is therefore bounded only by the minimum pulse width of the
synchronizer's asynchronous pins, which is far below one cycle of any of the
block's clocks, and by the need for the pin to be seen as a reset and not as
a glitch. The specified minimum is one cycle of the domain's own clock, with
that clock running.

.. list-table:: Minimum reset assertion
   :header-rows: 1
   :widths: 22 22 26 30

   * - Port
     - Clock
     - Minimum width
     - Registers reset after release
   * - ``rst_core_n``
     - ``clk_core``
     - 1 cycle (888.9 ps)
     - 2 ``clk_core`` edges, then 2 edges of the restarted ``clk_ctl``
   * - ``rst_ctl_n``
     - ``clk_ctl``
     - 1 cycle (1,777.8 ps)
     - 2 ``clk_ctl`` edges
   * - ``rst_laneN_n``
     - ``rclkN``
     - 1 cycle (1,000.3 ps at -300 ppm)
     - 2 ``rclkN`` edges

A core reset shorter than one cycle still flushes the FIFOs and empties the
lane map (the ``reset_core`` run). The ``reset_min`` run asserts each reset
alone for exactly its minimum width in mid-traffic and presents an access in
the first cycle after the release.


Clock structure
===============

``clk_core`` enters at the northwest corner into one root buffer. Beside it
sit the divider, the lane-map register and the seven regional gates
(``u_gate_lane0`` to ``u_gate_lane3``, ``u_gate_down``, ``u_gate_up`` and
``u_gate_cnt``), each an ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
wrapper. The gated nets of ``down``, ``up`` and ``cnt`` are carried to the
southeast by planned trunk buffers on M6 and M7, routed at double width and
double spacing. Below each gate the tree builder balances the leaves, and the
short western branches are padded to the same latency, so every ``clk_core``
leaf is in one skew group.

.. figure:: images/clock_structure.png
   :width: 900

   Clock structure of the final layout: the clock root at the northwest, the trunk (black) to the
   taps of ``down``, ``up`` and ``cnt``, the seven regional gates (squares) and the tree below each
   gate, with ``clk_ctl`` and the lane clocks. Thick lines join buffers, thin lines end at registers
   and macros. Drawn by ``make final-picture`` from the final DEF.

At least 85% of the ``clk_core`` registers sit behind the regional gates. The
ungated ones, about 250, are the lane map, the FIFO pointer synchronizers and
flush handshakes, the core reset synchronizer and ``ctl_phase``. The divider
register is the source of ``clk_ctl`` and is left out of the ``clk_core`` skew
group. Each recovered clock has a small local tree in its lane's front end.
The SRAM clock pins hang on the register tree.

Flops and clock buffers are LVT. Logic is RVT and LVT, and SLVT cells make up
at most 35% of all cells.

Local clock gates
-----------------

From release 2.0, registers that hold most cycles sit behind local clock gates
below the regional gates. Synthesis gives every set of 8 to 16 register bits
that share an enable one gate (``ICGx5_ASAP7_75t_L``, named ``clockgate$_N``)
in place of the hold multiplexers, on every clock but ``clk_ctl``: the trace
delay entries, the FIFO read-side queues, the error record tables, the skid
entries, configuration and status. Smaller sets keep their multiplexers, and
synthesis left the 768 histogram bins, which hold and clear under one enable,
without gates. The AXI registers on ``clk_ctl``
keep theirs too: behind gates they made the ``clk_ctl`` branch the latest one,
to which every other branch is padded, for a saving of some 30 uW. A gate's
enable is the register's own load condition, so the gate changes no value that
a register takes. Each enable is timed by the clock gating check of the gate
cell in both modes. The test pin of every local gate takes ``scan_en``, so in
``scan_shift`` every local gate is held open, as the regional ones are. The
regional gates, their enables and the share of registers behind them are
unchanged. Each local gate sits in the region of the registers that it clocks.

A local gate is a sink of its regional tree and drives its set of registers
itself, as a tree of one level: a buffer below it would add some 25 ps, more
than the budget of the local level leaves. A set spread over more than 25 um
(half perimeter) gets a tree of its own, built first, because the gate alone
gives such a set a clock edge slower than 60 ps at TT. The regional trees are
then built with the clocks propagated, so that the tree builder sees the delay
behind each gate, and the branch pads balance the regional gates as before.
The repair after the tree keeps the local gates at their size. The scan
chains keep the registers of one local gate together, which keeps the shift
hold repair small.

.. list-table:: Clock budget of ``clk_core`` at SS, without OCV derates
   :header-rows: 1
   :widths: 40 14 23 23

   * - Part
     - Budget (ps)
     - Release 1.1 (run ``release-4``)
     - Release 2.0 (run ``release-5``)
   * - Port to the clock pins of the local gates
     - 290
     - 293.0 to the registers
     - 306.8 at most
   * - Local level: gate and the net behind it, the 822 gates that drive
       their registers directly
     - 50
     - none
     - 23.3 to 43.7, mean 36.1 (run ``release-6``)
   * - Local level of the 86 gates with a tree of their own
     - 50
     - none
     - 43.6 to 101.7, mean 62.0, behind gate clock pins at 203.8 to 283.7
       (run ``release-6``)
   * - Insertion delay to any register
     - 350
     - 293.0
     - 333.9
   * - Skew of all ``clk_core`` registers
     - 80
     - 18.1
     - 37.9
   * - Skew between registers behind and beside the local gates of one
       regional gate
     - 30
     - none
     - 18.2 at most (``u_gate_cnt``)

The budget was set before the layout as the 57 ps that release 1.1 left below
the 350 ps limit, less a margin of 7 ps. In the layout the regional trees
reach the local gates later than the split assumed, because the tree builder
balances them with the registers beside the gates, and the local level stays
within its 50 ps. The limits that sign-off holds are the insertion delay and
the skew of each clock, which the own clock report measures with the registers
behind and beside the local gates shown apart.

The part from the port to the local gates is over its budget by 16.8 ps in
release 2.0, and the insertion limit still holds. The gates that drive their
registers directly are reached last, at up to 306.8 ps, and their level takes
at most 43.7 ps. The 86 gates whose registers are spread too far for the gate
alone have a tree of their own, so their level takes up to 101.7 ps, over its
50 ps, but the regional trees reach them earlier, at 203.8 to 283.7 ps. Every
register is therefore reached by 333.9 ps, within the 350 ps limit, and the
skew of 37.9 ps stays within 80 ps. The figures of the local level, for all 960
gates (908 on ``clk_core`` and 13 on each rclk, whose level takes 24.9 to
37.2 ps), are a section of the own clock report (run ``release-6``, at SS). The
gate and level columns are measured at the gate's clock pin, and the level is
taken from there to the earliest and the latest register behind the gate.

Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is high, sized for 54%
utilization at the start of placement (see Size and outline). It is fixed at
RTL freeze. The core size and the ``clk_core`` pin position are inputs of the
floorplan script and of the floorplan check, so that a changed netlist keeps
the die, the core and every pin. Releases 2.0 and 2.1 keep the outline of
release 1.0, and release 3.0 has its own, derived from its netlist. The
regions follow the data flow from west to east. The floorplan script places
them relative to the outline and sizes each region from the synthesized logic
that it holds, at a fill of 55%, and the error counters' region at 45%. The
counters' wide multiplexers and their select trees overflowed the global route
at 55% in release 2.0, on M4 above the trace macros.

.. list-table:: Regions
   :header-rows: 1
   :widths: 35 65

   * - Logic
     - Place
   * - Lane front ends (``rclkN``)
     - West band, one strip of a quarter of the height per lane in lane order,
       lane 0 at the north. The band is as wide as the largest lane's logic
       needs.
   * - Deskew FIFO macros
     - One 9 um column east of the band, one macro centred in each lane strip,
       mirrored so that the pins face east. The column divides the
       recovered-clock region from the core region.
   * - FIFO read sides
     - East of each FIFO, in its lane strip
   * - Clock root, gates, divider, lane map
     - Near the north edge, starting east of the FIFO column and its 5 um
       hold-buffer band, 34 um wide in the planned outline of 188 x 125 um and
       scaled with the outline
   * - Reassembly
     - Centre
   * - Locators and stream out
     - East centre. The stream output registers have a region of their own
       against the east edge, above the trace macros.
   * - Trace macros
     - South edge from the east corner, as two pairs whose pin edges face a
       20 um channel, 106.9 um in all
   * - Error counters
     - Above the trace macros and their bands, ending 10 um west of the
       stream output registers. The up stream's pins lie beside this region,
       and the channel lets the up stream's logic sit next to them: with the
       region reaching the output registers, that logic was placed north of
       it among the down outputs, and the global route overflowed there by 51
       tracks.
   * - Registers (``clk_ctl``)
     - South edge, between the FIFO column and the trace macros, beside the
       ``s_axi_`` pins

Each trace channel holds two 5 um hold-buffer bands and 10 um of trace logic.
The macro pins are on one long edge on M4 and need about 50 ps of hold
buffering at every corner, so every pin edge keeps a 5 um band for hold
buffers. Gaps under 14 um between macros that hold no pins, such as those
between the FIFO macros in their column, get hard placement blockages. The
trace channels hold pins and are exempt.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``rclkN``, ``rst_laneN_n``, ``laneN_data`` and ``laneN_valid``, each
       lane within its strip, in lane order from north to south
   * - North
     - ``clk_core``, above the clock root region
   * - East
     - ``down_`` stream and error events in the north half, ``up_`` between
       the trace macros and the middle of the edge
   * - South
     - ``rst_core_n``, ``rst_ctl_n``, ``ctl_phase``, ``scan_`` and ``s_axi_``,
       west of the trace macros

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clocks
     - Wrapper
   * - Deskew FIFO
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - Write ``rclkN``, read ``clk_core``
     - ``fifo_ram_64x64``
   * - Trace ring
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - ``clk_core``
     - ``trace_ram_256x64``

The macros have no GDS. The GDS merge leaves the two cells empty, and DRC and
LVS treat them as black boxes.


Power grid
==========

The standard-cell rails are on M1 and M2. Straps on M5 and M6 run over the
macros, whose supply pins are M4 stripes. The main mesh is on M8 and M9, and
its M9 straps are the supply pins of the block. Signal routing stays on M1 to
M7. Strap widths and pitches are set by the implementation.

Static IR drop is at most 3% on each rail, fed from the M9 pins. The analysis
takes 1.0 mW for each FIFO macro and 1.5 mW for each trace macro, and the
standard-cell power from the activity of the testbench workload run.

Power
=====

The power figure is that of the sign-off command: the final netlist with its
extracted parasitics at TT, with the activity of the workload run of the
testbench at the 1.125 GHz clock, plus the macro power above for each macro
instance, which the command adds to the power of the macros' own models. The
macros' share is fixed by their models and those figures, so only the
standard cells and the clock tree can save power.

Release 2.0 is held to at most 80.8 mW on the workload, 10% below release
1.1's 89.86 mW (run ``release-4``). In release 1.1 the standard cells and the
clock tree drew 47.85 mW of that, and the registers 27.84 mW of those, most of
it the clock pins of registers that hold their value. Release 2.0 stops the
clock at those registers: the trace delay lines write one entry per word, and
local clock gates stop the registers that share an enable. Leakage is about 1
mW in all, so the threshold mix is no lever.

.. list-table:: Power on the workload, sign-off figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (mW)
     - Release 1.1
     - Release 2.0
     - Change
   * - All (``power_mw``)
     - 89.86
     - 73.26 (run ``release-5``)
     - -16.60 (-18.5%)
   * - Macros (``macro_power_mw``)
     - 42.02
     - 42.04
     -
   * - Standard cells and clock tree
     - 47.85
     - 31.23
     - -16.62 (-34.7%)

The release records split the figures by unit and class (``make
power-split``).


Scan
====

Scan chains are formed per clock domain, with at most 400 registers in a
chain. The block has 56 chains, each with its own scan input and output, and
they are numbered from ``scan_in[0]`` and ``scan_out[0]`` in this order:

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 50 25 25

   * - Clock domain
     - Chains
     - Positions
   * - ``rclk0`` to ``rclk3``
     - 2 each
     - 800 each
   * - ``clk_ctl``
     - 1
     - 400
   * - ``clk_core`` with its gated branches
     - 47
     - 18,800

The first synthesis has 18,388 registers, so the 32 chains first planned
could not hold them at 400 registers each. After the floorplan every flop is
swapped for its SDFH scan twin, which has only a QN output, so the chains
invert. After a first global placement the chains are stitched by location.
The reset synchronizers, the first stages of the clock-domain synchronizers
and the divider register are left off the chains. A scan shift simulation
runs through every chain.

From release 3.0 the chains are stitched a second time after the clock tree
and before its repair. Each clock's registers are taken in the order of its
tree, so that the registers of one leaf follow each other, and a chain goes
on to the nearest group whose link needs at most 10 ps of skew, counted below
the pin where the two clock paths part. The chains keep their ports, clocks
and lengths, and a register may move to another chain of its clock. A scan
link within one leaf needs no hold buffer. In release 2.0 every hold buffer
on a scan link joined two leaves or two local gate groups (3,354 of 3,474),
or came from a ``scan_in`` port, and the skew on those links was the 5%
derate on the clock paths below the point where they part, 8 to 12 ps, more
than the order of the leaves' arrivals.


Spare cells
===========

From release 2.0 the layout holds spare cells, so that a late logic change can
be made by a metal-only ECO, without new base layers. They are inserted after
the scan stitch and global placement, and are kept through repair, the clock
tree, routing and fill. Their instance names begin with ``spare_``.

The spares stand in clusters, each of the same 16 cells and two tie cells:

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - Inversion, and the select of a multiplexer
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - Delay and drive
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - Enables and decode
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (RVT)
     - 1 each
     - Two levels of logic in one cell
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - Two-input multiplexer with a spare inverter on the select, because the
       kit has no multiplexer cell
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - Register, with a scan input for a later chain
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - Every input of the cluster is tied low by its tie-low cell; the
       tie-high output is a constant 1 for an ECO

All outputs are open. The number of clusters is 1% of the placed cells divided
by the cluster size, with at least one in each region of the floorplan, and
the regions get clusters in proportion to their cells. Within a region the
cells are halved across the longer side of their bounding box until there is
one part per cluster, and a cluster is placed at the cell nearest the median
point of its part, so that denser logic gets more spares. No cluster lies on a
macro, a hold-buffer band or a placement blockage, and a spare in a region is a
member of that region's group.

The combinational spares and the tie cells are don't-touch, so that repair
leaves them alone. The spare flops are not, because a don't-touch sink stops
the tree builder. Before the clock tree is built, each spare flop's clock pin
is connected to the clock net of the register nearest its cluster in the same
region, so it is a leaf of that register's tree, balanced like any other, and
a flop taken by an ECO needs no clock wiring and makes no new crossing. The
spare flops are left off the scan chains and out of the scan shift simulation,
and the clock report lists them apart from the registers that the insertion
and skew limits apply to.

An ECO takes the nearest cluster of the right region. A spare input is cut
from the tie net and joined to the new net on the metal layers, and the output
is routed to its load; the don't-touch mark of a combinational spare is
cleared first. ``SDFHx1`` has only a ``QN`` output, so a spare register gives
the inverted value unless a spare inverter follows it.

A spare flop loads on an edge only when every gate above its leaf is open. A
register that an ECO adds must therefore take a spare flop whose clock, with
its regional and local gate, is the one that the patched RTL gives the
register, or equivalence fails. 12,683 of the 16,054 ``clk_core`` registers
sit behind local gates, and so do the spare flops of 19 clusters. The table
gives each cluster's flops as placed in release 3.3. It is made by
``scripts/spare_clock_table.py`` from the spare flop section of the own clock
report (run ``release-14``, SS, without OCV derates), and both flops of a
cluster share the clock and the gates. The two ``clk_ctl`` flops of cluster 34
are the only ones on the AXI registers' clock, which has no local gates, and
both are free.

.. list-table:: Clocks of the spare flops (generated by scripts/spare_clock_table.py)
   :header-rows: 1
   :widths: 10 14 22 22 32

   * - Cluster
     - Clock
     - Regional gate
     - Local gate
     - Insertion delay at SS (ps)
   * - 00
     - ``clk_core``
     - ``u_gate_cnt``
     - none
     - 315.0, 315.3
   * - 01
     - ``clk_core``
     - ``u_gate_cnt``
     - none
     - 313.3, 313.1
   * - 02
     - ``clk_core``
     - ``u_gate_cnt``
     - none
     - 314.9, 314.8
   * - 03
     - ``clk_core``
     - ``u_gate_down``
     - ``clockgate$_399``
     - 308.4, 308.5
   * - 04
     - ``rclk0``
     - none
     - none
     - 112.7, 112.6
   * - 05
     - ``rclk1``
     - none
     - none
     - 117.3, 116.9
   * - 06
     - ``rclk2``
     - none
     - none
     - 115.1, 112.9
   * - 07
     - ``rclk3``
     - none
     - none
     - 109.7, 109.8
   * - 08
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_821``
     - 311.2, 311.2
   * - 09
     - ``clk_core``
     - ``u_gate_lane3``
     - ``clockgate$_284``
     - 316.7, 316.7
   * - 10
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_886``
     - 316.6, 316.4
   * - 11
     - ``clk_core``
     - ``u_gate_down``
     - none
     - 310.5, 308.3
   * - 12
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_535``
     - 321.1, 321.1
   * - 13
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_668``
     - 321.4, 321.4
   * - 14
     - ``clk_core``
     - ``u_gate_lane2``
     - ``clockgate$_230``
     - 313.9, 313.9
   * - 15
     - ``clk_core``
     - ``u_gate_lane2``
     - ``clockgate$_261``
     - 317.7, 317.8
   * - 16
     - ``clk_core``
     - ``u_gate_lane1``
     - ``clockgate$_229``
     - 323.2, 323.3
   * - 17
     - ``clk_core``
     - ``u_gate_cnt``
     - none
     - 310.8, 311.2
   * - 18
     - ``clk_core``
     - ``u_gate_cnt``
     - none
     - 315.2, 314.1
   * - 19
     - ``clk_core``
     - ``u_gate_lane0``
     - ``clockgate$_122``
     - 321.1, 321.1
   * - 20
     - ``clk_core``
     - ``u_gate_cnt``
     - none
     - 315.3, 315.4
   * - 21
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_533``
     - 314.1, 314.1
   * - 22
     - ``clk_core``
     - ``u_gate_up``
     - ``clockgate$_22``
     - 313.5, 313.4
   * - 23
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_698``
     - 319.7, 319.8
   * - 24
     - ``clk_core``
     - ``u_gate_up``
     - ``clockgate$_96``
     - 320.0, 320.4
   * - 25
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_743``
     - 316.8, 316.8
   * - 26
     - ``clk_core``
     - ``u_gate_cnt``
     - ``clockgate$_552``
     - 320.1, 319.7
   * - 27
     - ``clk_core``
     - ``u_gate_up``
     - none
     - 312.1, 312.3
   * - 28
     - ``clk_core``
     - ``u_gate_down``
     - none
     - 306.4, 306.8
   * - 29
     - ``clk_core``
     - ``u_gate_down``
     - none
     - 307.1, 307.2
   * - 30
     - ``clk_core``
     - ``u_gate_up``
     - ``clockgate$_116``
     - 313.4, 313.6
   * - 31
     - ``clk_core``
     - ``u_gate_down``
     - none
     - 305.7, 305.3
   * - 32
     - ``clk_core``
     - ``u_gate_down``
     - ``clockgate$_514``
     - 307.4, 307.4
   * - 33
     - ``clk_core``
     - ``u_gate_down``
     - ``clockgate$_516``
     - 307.9, 307.8
   * - 34
     - ``clk_ctl``
     - none
     - none
     - 313.1, 313.5
   * - 35
     - ``clk_core``
     - none
     - none
     - 317.2, 316.9

In the release 2.0 layout, release 2.1 took for each gate the free spare of its kind nearest to the cells
on its nets, whatever its region, since a metal-only change moves no cell and
the regions only group cells for placement. It takes 16 spares: the flop and
four gates of cluster 36 for ``CONTROL[3]`` and its read-back, and eleven
gates of clusters 10, 13, 14, 22, 26, 27, 32 and 35 for the drop events and
the trigger. The list is written by the ECO stage, and the clock report, the
scan checks and the size table read it. The taken flop, ``spare_36_sdfhx1_1``,
stays off the scan chains with ``SI`` and ``SE`` on its cluster's tie-low net,
so the chains and their lengths are those of release 2.0 and the register is
not scanned. No cell is left without function. After release 2.1 the layout
holds 592 free spares besides the tie cells, 29 of the 38 clusters complete:

.. list-table:: Spares left after release 2.1
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Free
     - Taken from clusters
   * - ``INVx2``
     - 74
     - 36, 10
   * - ``BUFx2``
     - 74
     - 22, 26
   * - ``NAND2x1``
     - 73
     - 13 (two), 32
   * - ``NOR2x1``
     - 73
     - 36, 35, 27
   * - ``AOI21x1``, ``OAI21x1``
     - 37 each
     - 36 and 14
   * - ``AOI22x1``, ``OAI22x1``
     - 38 each
     - none
   * - ``AO22x1``
     - 73
     - 36, 13, 35
   * - ``SDFHx1``
     - 75
     - 36, whose second flop is the last free one on ``clk_ctl``


Release 3.0 is a new layout, in which every spare is free: 37 clusters, 703
cells in all (runs ``release-8`` and ``release-9``, whose layouts are the same up to the clock tree).
Release 3.2 is again a new layout with every spare free: 38 clusters, 722 cells in all (run
``release-13``). So is release 3.3: 36 clusters, 648 cells in all (run ``release-14``).

Sizes and margins
=================

Throughput
----------

The core reads one word per lane in every core cycle, 45 Gb/s per lane. A
lane at 300 ppm above 1.0 GHz delivers 40.012 Gb/s, so the core has 12.5%
more read capacity than the link needs. A three-lane direction delivers a
codeword every 16 words per lane, and its stream sends 16 beats per codeword
(15 data beats and one result beat). The stream is therefore busy in at most
89% of the core cycles at line rate, and the locator, which takes a codeword
every 16 cycles, keeps up.

The workload run of the testbench offers the 3+1 link at line rate on all
four lanes. Its figure ``link_gbps`` counts 40 bits for every lane word that
reached a decoded stream or was consumed as a marker, per ns of a window of
at least 10 us. It must be at least 159.5 Gb/s, with no dropped word. Four
lanes at 300 ppm below 1.0 GHz offer 159.95 Gb/s.

Deskew depth
------------

The worst case is a transition at which a lane joins its direction 64 ns
after the others. The early lane's marker waits at the head of its read side,
and the early lane keeps writing words behind it until the late lane's marker
has been released and the freed space has been seen by the write side. Every
step is taken at its slowest. A core cycle is 0.889 ns and a recovered-clock
cycle 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 16

   * - Step
     - Clock
     - Cycles
     - Time (ns)
   * - Skew between the early and the late lane
     -
     -
     - 64.0
   * - Late marker written, write pointer registered
     - rclk
     - 1
     - 1.0
   * - Write pointer synchronized (two flops and the sampling phase)
     - core
     - 3
     - 2.67
   * - Macro read
     - core
     - 1
     - 0.89
   * - Marker in the head register (steering cycle 0)
     - core
     - 1
     - 0.89
   * - Request registered, set complete, markers popped (steering cycle 1)
     - core
     - 1
     - 0.89
   * - Macro read that refills the early lane's queue, read pointer
       registered
     - core
     - 1
     - 0.89
   * - Read pointer synchronized (two flops and the sampling phase)
     - rclk
     - 3
     - 3.0
   * - Total
     -
     -
     - 74.2

At 300 ppm above 1.0 GHz, at most 75 words arrive behind the early marker in
74.2 ns, so with the marker the early lane holds at most 76 entries. The
64-entry macro, the 16-word queue and the head register hold 81, which leaves
a margin of 5 words. The write side compares its pointer with the
synchronized read pointer without a further register. A read side or lane map
with more stages than the table costs about one word of margin for every
stage it adds. The skew run of the testbench, at 64 ns both at first lock and
at a transition, must drop no word.

Deskew timeout
--------------

The heads of two lanes of a set are at most 64 ns apart, plus one core cycle
of synchronizer phase, which is 73 core cycles. The release at markers allows
83 cycles, which leaves 10 cycles above that. A set that is never completed
lets the early lanes fill until the timeout pops their markers in cycle 84.
Counted as in the table above, the freed space reaches the write side 84.0 ns
after the early marker was written, so an early lane can overflow by its lead
over the latest lane of the set plus about five words. Those words would have
been discarded with the failed set, but they are counted in ``LANE_DROPPED``.

Steering latency
----------------

The cycles are counted from the cycle in which the last lane's marker is in
the head register of its read side.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Marker of the last lane in its head register, request formed
   * - 1
     - Request registered in the lane map. The set is complete and the
       markers are popped.
   * - 2
     - Lane-map register and gate enables updated. The first data word is in
       the head registers and is popped.
   * - 3
     - Registered copy of the map beside each reassembly, first data word in
       the lane word register, selects switched
   * - 4
     - First chunk of the new direction, with its tag, at the locator
       (``chunk_first``)

The first data word is steered 3 cycles after the marker reaches the head,
and its chunk leaves 4 cycles after, within the limit of 6. The steering unit
test measured at most 4 cycles to ``chunk_first`` over all the releases of
its run (73 at commit 9e14493).

Gate enables
------------

The regional gates sit early on the trunk, about 200 ps before the leaf
registers, so an enable launched by a leaf register has less than a full
cycle.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Time (ps)
   * - Clock period
     - 888.89
   * - Gate clock ahead of the leaf clock
     - -200
   * - Setup uncertainty
     - -27
   * - OCV on the clock paths that are not common (5% of their latencies)
     - about -30
   * - Left for clock-to-Q, three levels of decode and wire, less the ICG
       setup
     - about 630

The lane-map register is placed beside the gates so that the wire is short.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. The
port registers sit next to their pins and are clocked within 5% of their
clock's period of that mean arrival (44 ps on ``clk_core``). Every port is
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Clock
     - External delay (ps)
     - Budget inside the block
   * - ``laneN_data``, ``laneN_valid``
     - ``rclkN``
     - 400 max, 60 min
     - 570 ps from pin to register, less setup. The minimum leaves 50 ps
       above the hold uncertainty.
   * - ``down_*``, ``up_*``, ``ctl_phase``, in and out
     - ``clk_core``
     - 445 max, 0 min
     - 417 ps, so the stream registers are placed against the east edge
   * - ``s_axi_*``, in and out
     - ``clk_ctl``
     - 980 max, 0 min
     - 745 ps
   * - ``scan_*``
     - Their chain's clock
     - Half the period
     - The other half, less the uncertainty

The output delay on the east edge is large because the capture memory
controller is across the die. Each budget is the period less the external
delay and the setup uncertainty.

Trace records
-------------

At L = 3 a codeword spans 16 words on each lane, and the last codeword of a
frame ends at the marker. A window therefore meets at most 16 codewords: the
one in entries 0 to 15, 14 whole ones after the marker and the start of one
more. With two corrected symbols at most per codeword, a lane needs 32
records, and the table holds 34. Fewer lanes give longer codewords and fewer
records.

The last word of a window can be the first word of a one-lane codeword, whose
other 47 words take about 53 core cycles to arrive. The lane data pipeline,
the interleave, the locator and the record write add about 25 cycles, so the
last record arrives about 80 cycles after the ring's last write. The 256-cycle
grace covers this with a wide margin.

The records for entries 0 to 15 can arrive before their window starts. At a
transition the early lanes' markers wait at their heads for up to 83 cycles,
while the codewords ahead of the markers are decoded about 25 cycles after
their last chunk. These records are kept by the records of the latest 16
words, described in Error records.

Size and outline
----------------

The planned size was about 72,000 synthesized cells and 80,000 placed cells,
not the 50,000 of the requirements. Release 2.0 synthesizes to 57,454 cells
and places 68,746, 684 spare cells among them (run ``release-5``), because the
local clock gates take the place of the hold multiplexers of some 13,000
register bits and the trace delay lines no longer shift. The synthesis with ``HIST_BINS`` = 8 at
commit e188325 (run synth-8) gave 70,731 cells and 17,977 registers in
14,521.1 um2, and ``HIST_BINS`` = 16 gave 75,016 cells. A bin costs about 350
cells over the four lanes, so 8, the lowest setting and the one nearest 50,000,
still leaves the block far above it. Scan, the clock tree and timing repair
then add about 9,500 cells. No function is cut or padded to meet a size.

The plan's estimate was made before two parts of the trace were specified. The 16-word delay lines of the four trace rings (3,840 registers)
supply the words before a transition, and the error record tables keep the
error flags of codewords that finish after their words were written. Together
with the rings' control they make the trace the largest unit, with 6,658 of the
17,977 registers. The reassembly and locator of each direction are the next
largest, because of their codeword buffers and the Galois-field pipeline.

The table gives every unit of the final layout of release 2.0 as the unit map of
``make unit-sizes`` assigns it. Registers are counted by their clock and name.
A logic cell belongs to the unit whose registers and ports read it, and to the
shared row when several units read it. The clock tree cells have their own row.
The macros are not counted.

.. list-table:: Size of each unit in the final layout of release 2.0 (run ``release-5``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Registers
     - Cells
     - Area (um2)
   * - lane 0 front end and FIFO write side
     - 479
     - 2,541
     - 365
   * - lane 1 front end and FIFO write side
     - 479
     - 2,576
     - 368
   * - lane 2 front end and FIFO write side
     - 479
     - 2,549
     - 367
   * - lane 3 front end and FIFO write side
     - 479
     - 2,566
     - 367
   * - FIFO read side 0
     - 821
     - 1,669
     - 388
   * - FIFO read side 1
     - 821
     - 1,649
     - 386
   * - FIFO read side 2
     - 821
     - 1,691
     - 389
   * - FIFO read side 3
     - 821
     - 1,660
     - 387
   * - lane map, divider and gates
     - 97
     - 516
     - 73
   * - reassembly and locator, down
     - 1,525
     - 8,260
     - 1,288
   * - reassembly and locator, up
     - 1,525
     - 8,500
     - 1,305
   * - stream output, down
     - 822
     - 2,473
     - 448
   * - stream output, up
     - 822
     - 2,548
     - 456
   * - error counters
     - 1,224
     - 6,012
     - 936
   * - trace and trigger
     - 6,674
     - 17,547
     - 3,557
   * - AXI registers
     - 106
     - 1,027
     - 130
   * - logic read by several units
     - 0
     - 1,764
     - 155
   * - spare cells for metal-only ECOs
     - 76
     - 684
     - 84
   * - tie cells and scan outputs
     - 0
     - 496
     - 45
   * - clock tree buffers
     - 0
     - 2,018
     - 499
   * - total
     - 18,071
     - 68,746
     - 11,990

The outline is computed from the synthesized area with every flop counted at
the area of its scan twin (SDFHx1, 0.3645 um2, against 0.2916 um2 for
DFFHQNx1), so that placement starts at 54% after the swap. The floorplan
script repeated the computation on the netlist of every run until RTL freeze.
From release 2.0 the core is an input of the script, which reports the
starting utilization that results: 49.64% for the release 2.0 netlist, below
the 53 to 55% band, which is listed as an open item because no logic is added
to reach a size.
For the synthesis with ``HIST_BINS`` = 8:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Standard cells (14,554.0 less 3,669.2 for the macros at their Liberty
       areas)
     - 10,884.8
   * - 17,965 flops at scan-twin area
     - about 1,310
   * - Four FIFO macros, 8.36 x 28.0 um
     - 936.3
   * - Four trace macros, 16.72 x 42.0 um
     - 2,809.0
   * - Total
     - about 15,940
   * - Outline at 54% utilization
     - about 29,520

At 1.5:1 this gives a core of about 210.4 x 140.4 um, with the height on the
2.16 um macro pitch.

The RTL is frozen at commit 51cd3f1, and with it the outline. The floorplan
of the frozen RTL has a core of 210.384 x 140.4 um (2.16 um to 212.544 um in x,
2.16 um to 142.56 um in y, 29,538 um2) in a die of 214.704 x 144.72 um
(31,072 um2), and placement starts at 53.8%. After the freeze an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. A lane strip is then 35.1 um high and holds its 28 um
FIFO macro. The four trace macros and their two 20 um channels take 106.9 um
of the south edge from the east corner, which leaves 103.5 um to the west for
the FIFO column, its band and the registers.

Release 3.0 recovers the area that releases 2.0 and 2.1 left in this outline.
Its outline is computed once from the release 3.0 netlist, which is the
release 2.1 function, by the same rule: 57,641 cells and 17,982 flops, whose
area at the scan twin's is 10,948.0 um2, and 3,745.3 um2 of macros, 14,693.3
um2 in all. At 54% and 1.5:1 this gives a core of 202.03 x 134.68 um. The
height is rounded to the 0.27 um row grid and the width to the 0.054 um site,
at the pair nearest 54%, and not up to the macro pitch, which would have
given 136.08 um and 53.4%.

.. list-table:: Outline of release 3.0
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.1
     - Release 3.0
   * - Core (um)
     - 210.384 x 140.4
     - 201.96 x 134.73
   * - Die (um), with the 2.16 um margin
     - 214.704 x 144.72
     - 206.28 x 139.05
   * - Die area (um2)
     - 31,072
     - 28,683.2
   * - Start of placement
     - 49.64%
     - 54.0%
   * - ``clk_core`` pin, x (um)
     - 35.244
     - 34.8

The die is 7.7% smaller. The macros keep their place on the 2.16 um pitch from
the core's south-west corner, and the ``clk_core`` pin stays 2 um east of the
FIFO column's band. The RTL of release 3.0 is frozen with this outline.

The pins are spread evenly over the stretches of edge that the floorplan
gives them, each stretch 1 um short of its ends. For the core of release 1.0:

.. list-table:: Pins per edge
   :header-rows: 1

   * - Pins
     - Count
     - Stretch (um)
     - Mean pitch (um)
   * - Lanes, west, four strips
     - 172
     - 132.4
     - 0.77
   * - ``down_``, east, north half
     - 141
     - 68.2
     - 0.48
   * - ``up_``, east, from the trace macros to the middle
     - 141
     - 26.2
     - 0.19
   * - South, west of the trace macros
     - 230
     - 101.5
     - 0.44
   * - ``clk_core``, north
     - 1
     -
     -

In release 3.0 the same pins on the same edges, in the same order, take
these stretches:

.. list-table:: Pins per edge in release 3.0
   :header-rows: 1

   * - Pins
     - Count
     - Stretch (um)
     - Mean pitch (um)
   * - Lanes, west, four strips
     - 172
     - 126.7
     - 0.74
   * - ``down_``, east, north half
     - 141
     - 65.4
     - 0.46
   * - ``up_``, east, from the trace macros to the middle
     - 141
     - 23.4
     - 0.17
   * - South, west of the trace macros
     - 230
     - 93.0
     - 0.40
   * - ``clk_core``, north
     - 1
     -
     -


Changes after release
=====================

A change after a release is made as an ECO on the released layout, so that
the released design can still be rebuilt from its own RTL and scripts. The RTL
and testbench changes are patches, applied to a copy of the sources. The copy
is synthesized with the release's script and settings, and the fan-in cones of
the registers whose next state changes are copied from that netlist into the
routed database. A cone ends at registers, macros and ports, which keep their
names, so its inputs are found in the database by name. Gates that fed only
the old register inputs are removed. The new cells are placed with every
other cell locked and repaired for timing with every other cell held as it
is, and only the nets whose pins changed are routed again.

Before the patch, the change is reviewed by a reviewer who had no part in it,
given the requirements, this specification, the interface and the change. A
test that covers the change fails on the release and passes on the patched
RTL. The ECO is signed off by a configuration of its own, with the release's
limits and a frozen table that holds ports, pins, pin order, outline,
placement and the clock tree to the released layout. Equivalence proves the
ECO's netlist against the synthesis of the patched RTL.

Release 1.1
-----------

Release 1.1 makes two changes to each direction's stream out. The closing beat
carries the sequence number of the codeword that it closes (Falsterbo-LEA
Interface, section Drops and truncation), and the number of the last whole
codeword is forgotten once its result has passed, so that a sequence number
that wraps around cannot clear ``truncated`` for a codeword that did not leave
whole. Both come from the review of the change. The ports, registers and
timing are otherwise those of release 1.0.

.. list-table:: Registers changed in each direction
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Change
   * - ``out_entry[15:0]``
     - A closing beat loads the sequence number instead of 0
   * - Bits 15:0 of each of the three ``skid`` entries
     - As ``out_entry``
   * - ``complete_valid``
     - Cleared by the result whose number it holds

Release 2.0
-----------

Release 2.0 is a new layout of the release 1.1 function for lower power, in
the same die, core and pins, so the chip takes it without change. Its ports,
registers, testbench and timing at the ports are those of release 1.1. Inside,
three things change:

.. list-table:: Changes of release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Trace delay lines
     - Each lane's 16 entries are a buffer written at one entry per word and
       read at the same pointer, in place of a line that shifted on every
       word (see Trace and trigger). The oldest word, its valid flag and the
       zero for words never delivered are those of the shift line.
   * - Local clock gates
     - Registers that share an enable sit behind a local gate below their
       regional gate (see Local clock gates).
   * - Stream valid masks
     - A reset synchronizer of their own beside the east edge (see Resets).

The layout also gains spare cells (see Spare cells). A later change on
release 2.0 is made as an ECO on its routed database, in the same way as
release 1.1 was made on release 1.0.

Release 3.0
-----------

Release 3.0 is a new layout of the release 2.1 function in a smaller outline
(see Size and outline), with the same pins on the same edges in the same
order. Its ports, registers, testbench and timing at the ports are those of
release 2.1. ``CONTROL[3]`` is an ordinary register of the RTL and is on a scan
chain. The equivalence checker proves the synthesized netlist equal to the
synthesis of release 2.1's patched RTL, register by register.

The layout changes where release 2.0 left area, hold buffers and routing
tracks:

.. list-table:: Changes of release 3.0
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Outline
     - 201.96 x 134.73 um of core, 54.0% at the start of placement, 7.7%
       less die area
   * - Error counters
     - Their region is drawn at a 45% fill, since their multiplexer selects
       overflowed the global route of release 2.0
   * - Scan enable and core reset
     - One buffer for each region's loads at their middle, with the tree of
       each region built below it. The core reset is planned at the
       synchronizer's output only: planned through every inverter behind it,
       the region buffers stood in series across the die.
   * - Scan chains
     - Stitched again after the clock tree (see Scan)
   * - Hold repair
     - Pads only the ends below its 5 ps margin, in the repair after the
       tree, at global route and in the ECO stage
   * - Clock balance
     - The last pad of a branch takes the buffer size that brings the branch
       nearest its target, and a local gate whose clock pin is reached after
       290 ps, and more than 15 ps after the mean of its clock's local gates,
       moves up its tree

The hold buffers of release 2.0 were counted by ``make hold-buffers`` on the
database of run ``release-7``: 5,493 in all, 3,415 in the repair after the
tree, 1,149 at global route and 929 in the ECO stage. They feed 2,951 scan
inputs, 802 data inputs, 481 macro inputs and 3 clock gate enables.

.. list-table:: Hold buffers of release 2.0 by cause (run ``release-7``)
   :header-rows: 1
   :widths: 55 15 15 15

   * - Cause
     - Links
     - With buffers
     - Hold buffers
   * - Scan link within one leaf net or one local gate
     - 12,008
     - 0
     - 0
   * - Scan link between leaves or local gate groups
     - 5,821
     - 2,900
     - 3,354
   * - Scan link from a ``scan_in`` port
     - 56
     - 51
     - 120
   * - Functional paths, and paths that are both
     - \-
     - \-
     - 2,019

The script also estimated on that database what each fix removes, by taking
a buffer's delay off every path through it, one buffer at a time, at FF, SS
and TT, with loads and wires as they were. Without padding past the 5 ps
margin at global route and in the ECO stage, 1,985 of the 2,078 buffers of
those stages go. Without such padding after the tree, a further 1,429 go.
A second stitch that keeps each leaf's registers together on the chains of
release 2.0 removes about 1,700 alone, from the count of joins between leaves
that goes and the 0.48 buffers that a remaining join carries. The goal of
release 3.0 is at most 2,746 hold buffers, half of release 2.0's.
