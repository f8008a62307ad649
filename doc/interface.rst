=======================
Falsterbo-LEA Interface
=======================

The block takes the four lanes of one USB4 v2 port on its west edge and
delivers one stream of decoded codewords and one set of error events per
direction on its east edge. Software reaches it through an AXI4-Lite slave on
the south edge. This document gives what is seen at these ports and
registers. The behaviour behind them is given in Falsterbo-LEA Specification.


Ports
=====

``N`` stands for a lane (0 to 3). ``D`` stands for a direction, ``down`` or
``up`` in port names and ``DOWN`` or ``UP`` in register names.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.125 GHz, from the chip PLL
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_ctl_n``
     - in
     - 1
     - async
     - Control reset, active low
   * - ``rclkN``
     - in
     - 1
     -
     - Recovered clock of lane N
   * - ``rst_laneN_n``
     - in
     - 1
     - async
     - Reset of lane N, active low
   * - ``laneN_data``
     - in
     - 40
     - ``rclkN``
     - Deserialized word of lane N
   * - ``laneN_valid``
     - in
     - 1
     - ``rclkN``
     - ``laneN_data`` holds a word. Low while the PHY retrains the lane.
   * - ``D_tdata``
     - out
     - 128
     - ``clk_core``
     - Beat of a data or result packet
   * - ``D_tvalid``
     - out
     - 1
     - ``clk_core``
     - Beat valid
   * - ``D_tready``
     - in
     - 1
     - ``clk_core``
     - Beat accepted by the receiver
   * - ``D_tlast``
     - out
     - 1
     - ``clk_core``
     - Last beat of a packet
   * - ``D_tuser``
     - out
     - 2
     - ``clk_core``
     - Bit 0 marks a result packet, bit 1 a closing beat
   * - ``D_err_valid``
     - out
     - 1
     - ``clk_core``
     - Error event, one cycle
   * - ``D_err_lanes``
     - out
     - 4
     - ``clk_core``
     - Lanes charged, bit N for lane N
   * - ``D_err_count``
     - out
     - 2
     - ``clk_core``
     - Corrected symbols, 0 to 2
   * - ``D_err_uncorrectable``
     - out
     - 1
     - ``clk_core``
     - Codeword uncorrectable
   * - ``ctl_phase``
     - out
     - 1
     - ``clk_core``
     - High in the ``clk_core`` cycle that begins with a rising edge of
       ``clk_ctl``
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``clk_ctl``
     - Write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``clk_ctl``
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_ctl``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_ctl``
     - Write byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``clk_ctl``
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_ctl``
     - Write response, always OKAY
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``clk_ctl``
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``clk_ctl``
     - Read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``clk_ctl``
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_ctl``
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_ctl``
     - Read response, always OKAY
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``clk_ctl``
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable. Also holds the regional clock gates open.
   * - ``scan_in``
     - in
     - 56
     - chain clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 56
     - chain clock
     - Scan chain outputs

``clk_ctl`` is made inside the block and has no pin. The AXI ports are timed
on it, and a master on ``clk_core`` follows it through ``ctl_phase``. A
registered copy of ``ctl_phase`` is high in the ``clk_core`` cycle that ends
with a rising edge of ``clk_ctl``, so the master launches and captures the AXI
signals only at the edges that end such a cycle. ``ctl_phase`` stays low
while ``clk_ctl`` is stopped by the core reset.


Lane inputs
===========

A word is taken at every rising edge of ``rclkN`` at which ``laneN_valid`` is
high. The framing of the words and the behaviour that the block assumes of the
link and the PHY are given in Falsterbo-LEA Specification, section Link
framing. The block never back-pressures a lane. A low ``laneN_valid`` unlocks
a locked lane and marks the lane as retraining.


Decoded streams
===============

Each direction has one AXI4-Stream source with two kinds of packet, a data
packet for every codeword and a one-beat result packet. Once ``D_tvalid`` is
high, ``D_tdata``, ``D_tlast`` and ``D_tuser`` hold until ``D_tready`` is
high. All 16 bytes of every beat are valid. ``D_tvalid`` can be low between
the beats of a packet.

Data packets
------------

A data packet has 15 beats. Beat ``b`` (0 to 14) holds codeword symbols
``16b`` to ``16b+15``, with codeword symbol ``16b+m`` in bits ``8m+7`` to
``8m`` of ``D_tdata``. The symbols are those received, before correction.
``D_tlast`` is high on beat 14 and ``D_tuser`` is 0 on every beat. Data
packets are sent cut through, as the beats are assembled.

Result packets
--------------

A result packet is one beat with ``D_tlast`` high and ``D_tuser`` = 2'b01.
It is sent at the first packet boundary after the result is ready, and never
inside a data packet. In steady traffic it follows the data of the next
codeword. Results leave in sequence order, except that the result of an
abandoned codeword can leave ahead of the result of the codeword before it.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Content
   * - 15:0
     - ``seq``
     - Sequence number of the codeword in its direction, from 0 after the
       core reset
   * - 17:16
     - ``count``
     - Corrected symbols, 0 to 2
   * - 18
     - ``uncorrectable``
     - The codeword could not be corrected
   * - 19
     - ``truncated``
     - The codeword's data packet did not leave whole. It was cut, closed
       because the codeword was abandoned, or dropped whole.
   * - 20
     - ``abandoned``
     - The direction stopped during the codeword, which was not decoded
   * - 22:21
     - ``L``
     - Lane count of the codeword
   * - 23
     -
     - 0
   * - 31:24
     - ``pos0``
     - Codeword index of the first error
   * - 39:32
     - ``value0``
     - Magnitude of the first error. The corrected symbol is the received
       symbol XOR this value.
   * - 41:40
     - ``lane0``
     - Lane charged with the first error
   * - 49:42
     - ``pos1``
     - Codeword index of the second error
   * - 57:50
     - ``value1``
     - Magnitude of the second error
   * - 59:58
     - ``lane1``
     - Lane charged with the second error
   * - 61:60
     - ``err_valid``
     - Bit 0 when the first error fields are valid, bit 1 for the second
   * - 63:62
     -
     - 0
   * - 81:64
     - ``timestamp``
     - Core-cycle timestamp of the cycle in which the codeword's first word
       left the deskew FIFOs
   * - 127:82
     -
     - 0

Two errors are given in increasing index order, so ``pos0`` is below
``pos1``. Error fields that ``err_valid`` does not mark are 0. When
``uncorrectable`` or ``abandoned`` is 1, ``count`` and ``err_valid`` are 0. An
abandoned codeword also has ``truncated`` set.

Drops and truncation
--------------------

The stream has a skid buffer of four beats, one of which is kept for closing
a cut codeword, and a result queue of two entries. A result moves from its
queue into the skid buffer at a packet boundary when an entry is free, and
holds that entry until it is sent. Back-pressure is handled as follows:

* A codeword whose first beat finds fewer than two free skid entries is
  dropped whole. None of its beats is sent, ``D_DROPPED_CODEWORDS`` counts
  it, ``D_DROPPED_BEATS`` counts its beats, and its result has ``truncated``
  set.
* A started codeword whose next beat finds only the kept entry free is closed
  by a closing beat in the kept entry, with ``D_tlast`` high and ``D_tuser``
  = 2'b10. That beat and the rest of the codeword are dropped and counted in
  ``D_DROPPED_BEATS``, and the result has ``truncated`` set. The last beat of
  a codeword can use the kept entry itself.
* A started codeword whose direction stops is closed by a closing beat in the
  same way, and its result has ``abandoned`` set. If the direction stops after
  the codeword's first chunk but before its first beat, no data packet and no
  closing beat are sent, and the codeword leaves only its result, with
  ``abandoned`` and ``truncated`` set. Its sequence number is used up.
* A result that finds the result queue full is dropped and counted in
  ``D_DROPPED_RESULTS``.

``D_DROPPED_BEATS`` thus counts every data beat that reaches the stream and is
not sent. The beats that an abandoned codeword never received, and its closing
beat, are not counted. ``D_DROPPED_CODEWORDS`` counts only whole drops.

From release 2.1, ``CONTROL[3]`` makes every such drop a trace trigger: a beat
that ``D_DROPPED_BEATS`` counts, and a result that ``D_DROPPED_RESULTS``
counts, in either direction. The event is taken before the counter, so a
saturated or just cleared counter still triggers. A trigger from a drop follows
the freeze, wait and re-arm rules of the other trigger sources. Release 2.0
has no such trigger, and its ``CONTROL[3]`` is not stored and reads as 0, so
software finds the feature by writing the bit and reading it back. ``ID`` is
the same in both releases.

.. list-table:: Closing beat
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Content
   * - 15:0
     - ``seq``
     - Sequence number of the codeword that the beat closes, as in its result
   * - 127:16
     -
     - 0

The closing beat holds no symbols. It carries ``seq`` in both cases above,
whether back-pressure cut the codeword or its direction stopped, and ``seq``
wraps from 65535 to 0 as the results' does.

Release 1.0 differs in two points. The ``D_tdata`` of its closing beat is 0,
and it clears ``truncated`` wrongly in one case: after 65,536 codewords in a
row of which none left whole, the result whose ``seq`` is that of the last
whole packet shows ``truncated`` clear.

A receiver matches packets to results by sequence number. A closed packet
names its codeword, and a result with ``truncated`` set belongs either to the
closed packet with the same ``seq`` or to a codeword that sent no beat. A data
packet that leaves whole carries no sequence number, and the results with
``truncated`` clear belong to the whole packets in their order. A gap in the
sequence numbers of the results shows a dropped result. While no result is
dropped, every packet is matched to its result.

Once results are dropped, closed packets stay matched, but whole packets may
not be. A whole packet is then placed only between the closed packets and the
results with ``truncated`` clear on either side of it. A result can leave after
the next packet has started, so a result bounds only the packets that leave
after it. When the dropped results in such a stretch include that of a whole
packet and that of a codeword that sent no beat, the receiver cannot tell which
whole packet holds which of those sequence numbers, and it can pair a result
that did arrive with the wrong whole packet. A codeword dropped whole and one
whose direction stopped before its first beat look alike at the port. The
symbols of each whole packet are intact, and a nonzero ``D_DROPPED_RESULTS``
shows that this may have occurred.

Error events
------------

``D_err_valid`` is high for one cycle for every result with at least one
corrected symbol or with ``uncorrectable`` set. An abandoned codeword raises
no event. ``D_err_lanes``, ``D_err_count`` and ``D_err_uncorrectable`` are
valid in that cycle and 0 in every other. The events leave in sequence order,
are not held by ``D_tready``, and are not lost when the result queue drops the
result. When ``D_err_uncorrectable`` is 1, ``D_err_lanes`` and
``D_err_count`` are 0.


Registers
=========

The registers are an AXI4-Lite slave with a 16-bit byte address and 32-bit
data. Fields not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 22 22 9 13 34

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C45_4101
     - Block identification
   * - 0x0004
     - ``PARAMS``
     - RO
     - 0x0010_0408 at 8 bins
     - [7:0] ``HIST_BINS``, [15:8] lanes (4), [23:16] trace entries / 16
       (16)
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0
     - [0] hold all regional gates open, [1] trigger on an uncorrectable
       codeword, [2] trigger on a transition, [3] trigger on stream drops
       (from release 2.1)
   * - 0x000C
     - ``WINDOW``
     - RW
     - 1024
     - [10:0] window length in codewords. 0 acts as 1024.
   * - 0x0010
     - ``COMMAND``
     - WO
     - 0
     - [0] software trigger, [1] re-arm trace, [2] clear histograms and
       windows, [3] clear drop and decode counters, [4] clear lane map
   * - 0x0014
     - ``LANE_STATUS``
     - RO
     - 0
     - Lane map and lock, see below
   * - 0x0018
     - ``TRACE_STATUS``
     - RO
     - 0
     - Trace state per lane, see below
   * - 0x0020 + 4N
     - ``LANE_DROPPED`` (N = 0 to 3)
     - RO
     - 0
     - [15:0] words of lane N lost to a full FIFO, saturating
   * - 0x0030, 0x0034
     - ``DOWN_CODEWORDS``, ``UP_CODEWORDS``
     - RO
     - 0
     - Codewords decoded, uncorrectable ones included and abandoned ones
       not, saturating
   * - 0x0038, 0x003C
     - ``DOWN_UNCORRECTABLE``, ``UP_UNCORRECTABLE``
     - RO
     - 0
     - Uncorrectable codewords, saturating
   * - 0x0040, 0x0044
     - ``DOWN_DROPPED_BEATS``, ``UP_DROPPED_BEATS``
     - RO
     - 0
     - Codeword beats not sent, saturating
   * - 0x0048, 0x004C
     - ``DOWN_DROPPED_CODEWORDS``, ``UP_DROPPED_CODEWORDS``
     - RO
     - 0
     - Codewords dropped whole, saturating
   * - 0x0050, 0x0054
     - ``DOWN_DROPPED_RESULTS``, ``UP_DROPPED_RESULTS``
     - RO
     - 0
     - Results dropped, saturating
   * - 0x0100 + 0x80 N + 4k
     - ``HIST`` lane N, bin k
     - RW
     - 0
     - [23:0] bin k of lane N, for k below ``HIST_BINS``
   * - 0x8000 + 0x1000 N + 0x10 e + 4w
     - ``TRACE`` lane N, entry e, word w
     - RO
     - undefined
     - Word w (0 to 3) of ring entry e (0 to 255) of lane N, see below

A 1 written to a ``COMMAND`` bit carries out that command once, and the
register reads as 0. A command takes effect whether or not a lane is locked.
The clear commands set their counters, bins and windows to 0, and the clear of
the histograms also drops the updates of results still in flight. The clear of
the counters sets the drop and decode counters of both directions to 0 in one
core cycle.
``LANE_DROPPED`` is cleared only by the lane reset. ``CONTROL`` and
``WINDOW`` take their reset values whenever the ``clk_ctl`` domain is reset.
The counters, bins and status take theirs with the core reset. A change of
``WINDOW`` takes effect at the next codeword, so a window that has already
reached the new length closes there. Software clears the histograms after
changing ``WINDOW``.

.. list-table:: LANE_STATUS
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 4N+1:4N
     - Position of lane N in its direction
   * - 4N+2
     - Direction of lane N (0 for down, 1 for up)
   * - 4N+3
     - Lane N is in the map
   * - 16+N
     - Lane N is locked
   * - 22:20
     - Lane count of the down direction (0 when inactive)
   * - 26:24
     - Lane count of the up direction (0 when inactive)

.. list-table:: TRACE_STATUS
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 4N
     - Lane N's window is complete
   * - 4N+1
     - Lane N's ring is frozen. The bit reads 0 while the ring waits for a
       window after a trigger.
   * - 4N+2
     - Lane N's trace is ready (record table closed)
   * - 4N+3
     - Lane N's record table overflowed

.. list-table:: TRACE words
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [31:0] bits 31:0 of the lane word
   * - 1
     - [7:0] bits 39:32 of the lane word, [8] marker slot, [9] marker good
   * - 2
     - [17:0] timestamp
   * - 3
     - [4:0] error flags, bit s set when slot s of the word held a corrected
       symbol

Entries 0 to 15 of a window hold the 16 words before the transition marker,
entry 16 the marker and entries 17 to 255 the words after it. An entry that
no window has written since power-up reads an undefined value.

Access rules
------------

The slave handles one transaction at a time, and every response is OKAY. A
read of an unmapped address, including a ``HIST`` bin at or above
``HIST_BINS``, returns 0. A write to a read-only or unmapped address is
ignored. Reads of ``HIST`` and ``TRACE`` reach core logic and return
``s_axi_rvalid`` several cycles later, and writes of ``HIST`` and
``COMMAND`` return ``s_axi_bvalid`` once the core logic has taken them. A
write changes only the bytes whose strobes are set, and a ``COMMAND`` write
acts only when the strobe of byte 0 is set. Address bits 1:0 are ignored.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI write and read of one register presented in the same cycle
     - The write is taken first, and the read returns the written value.
   * - AXI read of a counter or status field that hardware changes in the
       same cycle
     - The order is free. The read returns the value before or after the
       change.
   * - ``COMMAND`` clear lane map and a hardware map update in the same cycle
     - The clear wins. The map is empty after that cycle and is rebuilt from
       the markers, at the latest from those of the next frame.
   * - ``COMMAND`` clear histograms and a window end or bin increment in the
       same cycle
     - The clear wins. Bins, counts and windows are 0 afterwards.
   * - ``COMMAND`` clear counters and an increment of a drop or decode
       counter in the same cycle
     - The clear wins. The counter is 0 afterwards.
   * - ``COMMAND`` clear counters and a stream drop in the same cycle, with
       ``CONTROL[3]`` set
     - The clear wins at the counter, and the drop still triggers the trace.
   * - Stream drop with ``CONTROL[3]`` set and an executed re-arm command in
       the same core cycle
     - Taken as a re-arm followed by a trigger, as a ``COMMAND`` write that
       sets both: an idle or frozen ring starts a new wait, and a filling ring
       completes its window and freezes.
   * - Stream drop and a ``CONTROL`` write that changes bit 3
     - The drop triggers when bit 3 holds 1 in the core cycle of the drop. A
       write takes effect from the ``clk_ctl`` edge that stores it.
   * - AXI write of a ``HIST`` bin and an increment of that bin in the same
       cycle
     - The write wins. The bin holds the written value.
   * - ``TRACE`` read and a ring write to the same macro in the same cycle
     - The write is taken and the read waits. A ring stops after its window,
       so the wait is bounded. A read of the entry being written returns the
       new entry.
   * - ``TRACE`` read of an entry and an error record for it in the same
       cycle
     - The order is free. The flags are those before or after the record.
   * - Trigger while a ring fills its window
     - The ring completes the window and then freezes. A trigger while frozen
       has no effect.
   * - Trigger while a ring is idle
     - The ring waits 128 cycles for a window to start. It captures a window
       that starts in that time and freezes when the window is complete, and
       otherwise freezes when the wait ends.
   * - Trigger while a ring waits
     - No effect. The wait is not extended.
   * - Transition trigger from the marker that starts a window
     - The ring captures that window and freezes when it is complete.
   * - Re-arm while a ring waits, or while a freeze is pending or in force
     - The wait, the pending freeze and the freeze are cleared.
   * - Re-arm and a trigger in the same cycle, including both in one
       ``COMMAND`` write
     - The re-arm is taken first and then the trigger. An idle or frozen ring
       starts a new wait, and a filling ring completes its window and
       freezes.


Resets
======

No port accepts a transfer while the logic behind it is in reset. Each reset
port can be asserted alone, at any time, and with the other domains in
traffic. A core reset shorter than one clock period still flushes the deskew
FIFOs and empties the lane map.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Reset
     - Lane inputs
     - Streams and events
     - AXI
     - ``ctl_phase``
   * - ``rst_core_n``
     - Front ends keep their lock. Words that meet a flushed FIFO are
       discarded without being counted.
     - ``D_tvalid`` falls within 0.4438 ns of the assertion.
       ``D_err_valid`` low from the second ``clk_core`` edge, ``D_tready``
       ignored.
     - Ready and valid outputs fall within 0.8 ns of the assertion.
       ``clk_ctl`` is stopped and its domain is in reset.
     - Low from the third ``clk_core`` edge, when ``clk_ctl`` stops
   * - ``rst_ctl_n``
     - Run on
     - Run on
     - Ready and valid outputs fall within 0.8 ns of the assertion. A
       transfer in flight is dropped without a response. A ``HIST`` or
       ``COMMAND`` write that meets the reset is carried out whole or not at
       all.
     - Runs on
   * - ``rst_laneN_n``
     - Lane N's words are ignored. The other lanes run on.
     - The direction that held lane N closes a started codeword and stops
       until its next complete marker set. The other direction runs on.
     - Runs on
     - Runs on

The ready and valid outputs are gated by the reset asynchronously, through the
set pin of a reset synchronizer. At SS ``D_tvalid`` falls within 0.4438 ns of
the assertion of ``rst_core_n``, which is the reset inputs' bound of 888.89 ps
less the 445 ps output delay of the stream ports, and the AXI ready and valid
outputs within 0.8 ns of the assertion of a reset port that gates them. A
transfer at a clock edge within that time is a normal transfer, and the last
one before the reset.

A lane reset reaches ``LANE_STATUS`` through the lane clock and a
synchronizer into ``clk_core``. A ``LANE_STATUS`` read whose data are taken
(at the ``clk_ctl`` edge that raises ``s_axi_rvalid``) 2 ``rclkN`` cycles and
8 ``clk_core`` cycles (9.2 ns) or more after ``rst_laneN_n`` is asserted
shows lane N unlocked and unmapped, with its direction's lane count at 0. An
earlier read can return the status from before the reset, and, because the
lock bit changes 4 ``clk_core`` cycles before the map, it can show lane N
unlocked while it is still mapped.

``LANE_DROPPED`` is counted on the lane side and keeps its count through a
core reset. The core-side copy that the register reads is cleared by the core
reset, so the register reads 0 for about 6 core cycles after the core reset
ends and then returns to the count.

First transfer after a reset
----------------------------

A request can be presented in the first cycle after its reset port is
deasserted. The AXI slave raises its ready signals once the ``clk_ctl``
reset synchronizer has released, a few ``clk_ctl`` cycles later, and then
completes the request normally with the reset values. After a core reset
these cycles are counted from the restart of ``clk_ctl``, which ``ctl_phase``
shows. A stream can be ready in the first cycle after the core reset, but it
sends nothing before a complete set of markers has rebuilt its direction's
map. The first sequence number is then 0. A lane is taken from the first
``rclkN`` edge after its reset synchronizer has released, and it locks by
the rules for a retraining lane.
