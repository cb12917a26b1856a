savona_rx interface
===================

savona_rx takes complex baseband words of the 2.402 to 2.480 GHz band from the ADC
interface on ``adc_clk``, demodulates all 79 Classic Bluetooth channels on ``core_clk``, and
hands packets and per-frame decisions to the capture-memory controller as 32-bit records on a
valid/ready port. You configure it through a serial register ring on ``ring_clk``. This
document gives everything that you can see at the ports and registers, which is enough to
verify the block from. The arithmetic behind the records is in the savona_rx specification,
and the reference model (``model/savona_rx_model.py``) computes it bit for bit.

Ports
-----

Every output comes straight from a flop. ``adc_data`` and ``adc_valid`` are registered on the
first ``adc_clk`` edge, and ``ring_in`` on the first ``ring_clk`` edge. All flops are
rising-edge.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 14 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - north
     - Core clock, 144 MHz (6.944 ns)
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - scan_en
     - in
     - 1
     -
     - north
     - Scan shift enable
   * - scan_mode
     - in
     - 1
     -
     - north
     - Scan mode, passes the pin resets straight to the flops
   * - scan_in
     - in
     - 8
     -
     - north
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - north
     - Scan chain outputs, 0 until the chains are stitched
   * - adc_clk
     - in
     - 1
     -
     - west
     - ADC clock, 64 MHz (15.625 ns), asynchronous to core_clk
   * - adc_rst_n
     - in
     - 1
     - async
     - west
     - ADC-side reset, active low
   * - adc_data
     - in
     - 32
     - adc_clk
     - west
     - Two complex samples (see ADC words)
   * - adc_valid
     - in
     - 1
     - adc_clk
     - west
     - adc_data holds a word in this cycle
   * - rec_data
     - out
     - 32
     - core_clk
     - east
     - Record word
   * - rec_valid
     - out
     - 1
     - core_clk
     - east
     - rec_data holds a word
   * - rec_ready
     - in
     - 1
     - core_clk
     - east
     - The receiver takes the word
   * - ring_clk
     - in
     - 1
     -
     - south
     - Ring clock, 20 MHz (50 ns), asynchronous
   * - ring_rst_n
     - in
     - 1
     - async
     - south
     - Ring-side reset, active low
   * - ring_in
     - in
     - 1
     - ring_clk
     - south
     - Serial ring input
   * - ring_out
     - out
     - 1
     - ring_clk
     - south
     - Serial ring output

In the shift mode all three clock ports carry the 25 MHz (40 ns) scan clock, and scan_en and
scan_mode are both 1.

The port budgets are the following. The ADC and ring inputs are timed against their own clock
at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - adc_data, adc_valid
     - adc_clk
     - input delay 6.0 ns of 15.625 ns
   * - rec_data, rec_valid
     - core_clk
     - output delay 3.1 ns
   * - rec_ready
     - core_clk
     - input delay 3.5 ns
   * - ring_in, ring_out
     - ring_clk
     - 20 ns each

ADC words
---------

A word is taken in every ``adc_clk`` cycle with ``adc_valid`` high. It carries two complex
samples in two's complement, and the sample in the low half comes first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - I0, first sample
   * - [15:8]
     - Q0, first sample
   * - [23:16]
     - I1, second sample
   * - [31:24]
     - Q1, second sample

The samples are 128 MS/s complex baseband with the local oscillator on channel 39
(2.441 GHz). Channel k (0 to 78) at 2402 + k MHz is FFT bin (k - 39) mod 128, so channel 39
is the DC bin.

Words cross into the core through an 8-word FIFO, and the core takes at most one sample per
core cycle. A sustained 64 MHz word rate (128 MS/s) needs 128 of every 144 core cycles. A word
that arrives while the FIFO is full is dropped and sets the sticky STATUS bit adc_overflow,
which only an ADC or core reset clears. While the crossing is not linked (during and just
after a reset of either side) words are dropped without setting adc_overflow.

Frames and restarts
~~~~~~~~~~~~~~~~~~~

Every 128 consecutive samples form one 1 us frame, and every frame gives one visit to each
of the 79 channels. The first sample after a
restart is sample 0 of a frame. A restart happens on a core reset, on an ADC reset (when the core sees
the ADC side in reset), and on a gap, which is 144 consecutive core cycles without a sample
while the crossing is linked, counted only after at least one sample since the last restart.
An idle ADC therefore gives one restart and no more.

A restart voids everything on the sample path from before it, which is the partial frame,
the DC removal accumulators and the frames still inside the FFT. Bins of a frame that did not wholly
follow the restart never reach the channels, so the frame that was being output when the
restart came is cut at that point and gets no decision record. The FFT emits a frame while the
next frame's samples arrive, so the last frame before a gap is cut too. Every ADC or gap
restart adds 1 to GAP_COUNT. A restart also clears every channel's second valid bit, so each
channel's next visit starts from cleared history and closes an open packet with an END record
of reason TRUNC (or LOST).

Record port
-----------

A word moves in a ``core_clk`` cycle in which both ``rec_valid`` and ``rec_ready`` are high.
Once ``rec_valid`` is high it stays high, and ``rec_data`` stays stable, until the word has
moved. The port runs at one word per cycle. ``rec_valid`` is 0 while the core is in reset.

Record formats
~~~~~~~~~~~~~~

Bits [31:29] give the type. Bit [28] is the loss flag, which is 1 when any record or packet
was dropped since the last queued record, and is then cleared. The words that follow a START
or DECISION header are raw and carry neither.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Record
     - Type
     - Fields
   * - START
     - 1
     - [27:21] channel, [20:17] hypothesis, [16:0] 0. The next word is the raw 32-bit timestamp.
   * - DATA
     - 2
     - [27:21] channel, [20:16] 0, [15:0] 16 bits, first received in [15]
   * - END
     - 3
     - [27:21] channel, [20:19] reason, [18:15] npartial (0 to 15), [14:0] the npartial bits
       left over, first received in [14], unused low bits 0
   * - DECISION
     - 4
     - [27:21] number of decisions in the frame (unmasked visits, 0 to 79), [20:0] frame
       number. Three raw words follow with the decision bits of channels 0 to 31, 32 to 63 and
       64 to 78 (bit i of a word is channel 32w + i; the third word uses [14:0]).

.. list-table::
   :header-rows: 1

   * - END reason
     - Code
     - Meaning
   * - ENERGY
     - 0
     - The channel lost energy. npartial = bit count mod 16.
   * - LENGTH
     - 1
     - The packet reached MAX_BITS bits. npartial = bit count mod 16.
   * - TRUNC
     - 2
     - A restart or a mask cut the packet. npartial = bit count mod 16.
   * - LOST
     - 3
     - Part of the packet was dropped. npartial = 0.

A packet begins at the visit that raises the sync-match flag (the last sync word bit). Its
bits are the decision bits of the channel's following visits, in order, one per frame. The
timestamp is the count of core cycles since the core reset was released, wrapping at 2^32. It
is 0 in the first cycle after the release, which is the cycle after the second ``core_clk``
edge that follows the rise of core_rst_n. It is taken in the cycle after the correlator's flag
register loads, and that cycle begins exactly 12 core cycles after the flagged bin left the
FFT's output register. You subtract the constant FFT and pipeline latency to get the time of
the sync word's end.

One DECISION record is queued per frame when CTRL.DEC_EN is 1, after the frame's position 127
has left the tracker. Its decision bit for a channel is the hard bit of a valid visit, and 0
for a masked visit or one without energy or with cleared history. The frame number counts the
frames that left the FFT whole since the core reset, modulo 2^21, whether DEC_EN is set or not.

Order and loss
~~~~~~~~~~~~~~

The records of one channel keep their visit order, and DECISION records keep frame order. How
the packet records of frame f + 1 interleave with the DECISION record of frame f is free.

Records wait in a 256-word buffer behind a 4-word staging queue, so the pipeline never waits
for the port. The staging queue takes up to two words a cycle from the channel visits and
passes one word a cycle to the buffer. A packet event of n words is queued only while the
buffer and the staging queue together hold at most 256 - n words and the staging queue holds
at most 4 - n. Otherwise it is refused as the table below gives, and the next queued record
carries the loss flag.

A DECISION record waits in its own holding registers, so it needs room in the buffer alone.
It is queued while the buffer and the staging queue together hold at most 252 words. It is
written to the buffer after the staging words already queued when it is taken, and the staging
queue passes no word on during the four cycles of that write. A packet event in the cycle that
a DECISION record is taken comes after the record, needs its n words of room on top of the
record's 4, and leaves a pending loss flag to the record.

.. list-table::
   :header-rows: 1

   * - Refused event
     - Words
     - Outcome
   * - START with its timestamp
     - 2
     - The packet is not started. PKT_DROP counts 1.
   * - DATA
     - 1
     - The packet goes on in the dropping state and ends with END(LOST). PKT_DROP counts 1.
   * - END
     - 1
     - The channel goes idle all the same.
   * - DECISION
     - 4, in the buffer only
     - The frame's record is lost. DEC_DROP counts 1. The frame number still advances.

The host sees a gap in the DECISION frame numbers, a packet that ends with END(LOST), or a
START of a channel while that channel's previous packet is still open, and the loss flag tells
it where records are missing.

A START brings two words, and the staging queue stops passing words on while a DECISION record
is written. STARTs of channels in adjacent output positions can therefore fill the staging
queue, and a START or DATA that follows them closely is refused under the rules above although
the buffer has room. The reference model does not predict such a refusal, so the testbench
keeps the packet events of every frame sparse enough that the staging queue never fills.

Register ring
-------------

The ring carries 45-bit frames, one bit per ``ring_clk`` cycle and each field MSB first. The
idle line is 0, and frames may follow each other with no idle bit between them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - start, 1
   * - 1
     - rw, 1 for a write, 0 for a read
   * - 2 to 5
     - hop count
   * - 6 to 11
     - register address
   * - 12 to 43
     - data
   * - 44
     - status, sent as 0

Output bit k of a frame is driven from the rising edge exactly 8 ``ring_clk`` cycles after the
edge that sampled input bit k, so the node delays the ring by 8 bits. A node acts on a frame
whose hop count is 0 and forwards it with hop count 15. It forwards any other frame with the
hop count less 1 and everything else unchanged. To reach the node at place n of the ring
(0 next to the host), you send hop count n. The ring holds at most 16 nodes, because the hop
count 15 left by the acting node must not come down to 0 at another node. A frame returns
with hop count n + 16 - N on a ring of N nodes.

An acting node does the following.

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
   * - read
     - The data field is replaced by the register value, status 0.
   * - write
     - The register is written, the data goes on unchanged, status 0.
   * - refused
     - Data unchanged, status 1. A frame is refused when the core-side link is not up, or when
       the core's acknowledge is not back before the node outputs data bit 12 (read) or the
       status bit (write).

The node waits for the core's acknowledge, which normally takes a few core cycles against the 9
ring cycles available. A write refused because its acknowledge came back late has still been
passed to the core and may take effect. The acknowledge is that late only when the core clock is
stopped or much slower than 144 MHz, or around a core reset, and you then read the register back
to see whether the write took effect. After a ring reset the node drives ``ring_out`` 0 and
ignores ``ring_in`` until it has seen 45 consecutive 0 bits, so a frame in flight is never
misread. Frames that arrive before that are not forwarded.

Registers
---------

Addresses are 6 bits and registers 32 bits. An unlisted address reads 0 and ignores a write.
Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5352_00NN
     - [7:0] NUM_HYP
   * - 0x01
     - CTRL
     - RW
     - 0x0000_0003
     - [0] DC_EN, [1] DEC_EN
   * - 0x02
     - STATUS
     - RO
     -
     - [0] adc_link_up, [1] adc_overflow
   * - 0x03
     - ENERGY_THRESH
     - RW
     - 0x0010_0000
     - [30:0] bin energy threshold
   * - 0x04
     - GUARD
     - RW
     - 32
     - [7:0] idle frames before energy clears history
   * - 0x05
     - SLICER
     - RW
     - 0x0000_0054
     - [3:0] FB_WEIGHT, [6:4] CFO_SHIFT
   * - 0x06
     - CORR
     - RW
     - 0x0000_0004
     - [6:0] CORR_THRESH, [27:16] HYP_EN (bits at and above NUM_HYP read 0)
   * - 0x07
     - MAX_BITS
     - RW
     - 2880
     - [11:0] packet length limit in bits
   * - 0x08
     - MASK0
     - RW
     - 0xFFFF_FFFF
     - channels 0 to 31, 1 enables
   * - 0x09
     - MASK1
     - RW
     - 0xFFFF_FFFF
     - channels 32 to 63
   * - 0x0A
     - MASK2
     - RW
     - 0x0000_7FFF
     - channels 64 to 78
   * - 0x0B
     - PKT_DROP
     - RO
     - 0
     - [15:0] packets dropped, saturating
   * - 0x0C
     - DEC_DROP
     - RO
     - 0
     - [15:0] decision records dropped, saturating
   * - 0x0D
     - FRAME
     - RO
     - 0
     - [20:0] number of the next frame to leave the FFT
   * - 0x0E
     - GAP_COUNT
     - RO
     - 0
     - [15:0] ADC and gap restarts, saturating
   * - 0x10 + 2h
     - SYNC_LO[h]
     - RW
     - 0
     - bits 31:0 of sync word h, for h below NUM_HYP
   * - 0x11 + 2h
     - SYNC_HI[h]
     - RW
     - 0
     - bits 63:32 of sync word h (bit 63 is sent first)
   * - 0x30 to 0x32
     - VALID1_0 to 2
     - RO
     - 0
     - first valid bit of channels 0 to 31, 32 to 63, 64 to 78
   * - 0x34 to 0x36
     - VALID2_0 to 2
     - RO
     - 0
     - second valid bit, likewise

HYP_EN resets to 0, so no sync word is matched until you load the words and enable them. A
cleared bit window holds zeros, so an enabled sync word with at most CORR_THRESH ones matches
the first valid bit after every clear. A core reset does not count in GAP_COUNT. NUM_HYP is 4,
so ID reads 0x5352_0004, sync words exist for h = 0 to 3, and HYP_EN is CORR[19:16].

Resets
------

Each domain has its own asynchronous reset, released after two edges of its own clock. A
crossing between two domains is cleared by a handshake. The side in reset holds the crossing,
the other side stops using it, clears its own crossing registers synchronously and
acknowledges, and neither side uses the crossing again before both are clear and the held side
has left reset. No crossing register is ever cleared asynchronously while the other side runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What you see
   * - core_rst_n
     - rec_valid goes 0 and words still in the record buffer are lost. Registers return to
       their reset values, counters and the frame number to 0, and the timestamp restarts from
       0. Both valid vectors clear, so no channel's history or packet survives. The ADC crossing
       drops words until it is linked again, and the ring node refuses accesses (status 1).
       The sample path restarts, which GAP_COUNT does not count.
   * - adc_rst_n
     - The core sees the ADC side held, STATUS.adc_link_up goes 0, adc_overflow clears, and
       the sample path restarts (GAP_COUNT counts 1). Registers, records and packets already
       queued are kept. Each channel's next visit ends its open packet with END(TRUNC), or
       END(LOST) if it was dropping. Words are taken again once the link is back up, and the
       first of them starts frame alignment.
   * - ring_rst_n
     - ring_out goes 0, and the node ignores ring_in until it has seen 45 zero bits. The core
       side of the ring crossing clears its handshake state. Registers keep their values. A
       write that had reached the core before the reset may or may not have taken effect, so
       you read it back.

An access in the first cycle after a reset ends follows the same rules. A record port word is
offered only from logic out of reset, an ADC word is taken only once the link is up, and a ring
frame is served only after the 45 zero bits and once the core link is up.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring access during or right after a core reset
     - Refused with status 1 until the core-side link is up. A write acknowledged before the
       core reset is then reset with the rest of the registers.
   * - Ring access during or right after a ring reset
     - The frame is not forwarded (ring_out stays 0) until 45 zero bits have been seen.
   * - Ring write whose acknowledge comes back late
     - Returned with status 1, but the register may still be written. Only a stopped or slowed
       core clock or a core reset delays the acknowledge that much.
   * - Record buffer full
     - The loss rules of Order and loss. The pipeline never stops.
   * - ADC word with the FIFO full
     - The word is dropped and adc_overflow is set.
   * - Read and write of one macro address in one cycle
     - Never happens. A channel is visited once a frame, at least 135 cycles after its last
       write, and the record buffer never reads the entry it writes in the same cycle.
   * - Register write while visits are in flight
     - The new value is used within a few core cycles. Which visit first uses it is free, and
       a 64-bit sync word written in two halves can be seen half written, so you change
       configuration between packets.
   * - Clearing a MASK bit
     - The channel's next visit clears its second valid bit, makes no decision (its bit is 0
       and it is not counted) and does not touch its packet state. When the bit is set again,
       the first visit clears the history and ends an open packet with END(TRUNC).
   * - DECISION record of frame f against packet records of frame f + 1
     - Their order on the port is free. Records of one channel and DECISION records each keep
       their own order. In the buffer the DECISION record follows the staging words queued
       before it was taken.
   * - Two channels flagging in one frame
     - Each gets its own START in visit order, which is the FFT output order
       (bit-reversed bins). STARTs in adjacent output positions can fill the staging queue
       and have a following START or DATA refused (see Order and loss).
