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
core cycle. The FIFO holds 8 words besides the one that the core has read out (the core reads a
word one cycle before it takes the word's first sample), and an entry read out takes a new word
from the third ``adc_clk`` edge after the read, or the fourth when the synchronizer's first flop
resolves late. A sustained 64 MHz word rate (128 MS/s) needs 128 of every 144 core cycles. A
word that arrives while the FIFO is full is dropped and sets the sticky STATUS bit
adc_overflow, which only an ADC or core reset clears. While the crossing is not linked (during
and just after a reset of either side) words are dropped without setting adc_overflow.

Frames and restarts
~~~~~~~~~~~~~~~~~~~

Every 128 consecutive samples form one 1 us frame, and every frame gives one visit to each
of the 79 channels. The first sample after a restart is sample 0 of a frame, and it is always
the first sample of a word. A restart happens on a core reset, on an ADC reset (when the core
sees the ADC side in reset), and on a gap, which is 144 consecutive core cycles without a sample
while the crossing is linked, counted only after at least one sample since the last restart.
An idle ADC therefore gives one restart and no more.

The gap is counted in core cycles, so where it falls at the port depends on the crossing. With
words in every ``adc_clk`` cycle before and after a pause, a pause of up to 63 cycles with
``adc_valid`` low never restarts, and a pause of 65 cycles or more always does. A pause of 64
cycles restarts in RTL simulation, but in silicon a synchronizer that resolves late can keep it
from doing so.

A restart voids everything on the sample path from before it, which is the partial frame,
the DC removal accumulators and the frames still inside the FFT. Bins of a frame that did not wholly
follow the restart never reach the channels, so the frame that was being output when the
restart came is cut at that point and gets no decision record. The FFT emits a frame while the
next frame's samples arrive, so the last frame before a gap is cut too. A restart also clears
every channel's second valid bit, so each channel's next visit starts from cleared history and
closes an open packet with an END record of reason TRUNC (or LOST).

The restart is a pulse of one core cycle. A bin that is in the FFT's output register in the
pulse's cycle or earlier has read both valid bits of its channel there, and its visit completes
with them, so it writes its history and window, queues its packet records and counts in its
frame as usual. The FFT emits no bin after the pulse until position 0 of the first whole frame
after the restart, which comes with sample 142, and every visit from then on sees the cleared
second valid bits. The pulse of an ADC reset is in the cycle that begins at the second
``core_clk`` edge after the one at which the core side sees the ADC side's hold, and a word that
the core read out before that edge can still hand on a sample until then.

GAP_COUNT adds 1 for each restart by an ADC reset or a gap. A gap is detected only while the
crossing is linked, and an ADC reset restarts when the core side first sees the ADC side held,
so the two never fall in one cycle, and a gap followed by an ADC reset counts 2 however close
they are. A core reset counts nothing. Neither does an ADC reset that the core side sees while
its own hold is still up, as at power-up or when both resets come together, because the core
reset restarts the sample path anyway.

Record port
-----------

A word moves in a ``core_clk`` cycle in which both ``rec_valid`` and ``rec_ready`` are high.
Once ``rec_valid`` is high it stays high, and ``rec_data`` stays stable, until the word has
moved. The port runs at one word per cycle. ``rec_valid`` is 0 while the core is in reset.

Record formats
~~~~~~~~~~~~~~

Bits [31:29] give the type. Bit [28] is the loss flag, which says that a record or packet was
dropped before this record (see Order and loss). The words that follow a START or DECISION
header are raw and carry neither.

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
edge that follows the rise of core_rst_n.

The bin at output position p of a frame leaves the FFT as the FFT takes the sample 142 + p
samples after the frame's first sample, which is sample 14 + p of the next frame for p up to
113 and sample p - 114 of the frame after that otherwise. If T is the timestamp of the cycle in
which the FFT takes that sample, the bin is in the FFT's output register in cycle T + 1, the
correlator's flag register loads at the end of cycle T + 13, and the START's timestamp is
T + 14, the value in the cycle after the flag register loads.

The FFT takes the first sample of a word in the cycle that begins at the fourth ``core_clk``
edge after the ``adc_clk`` edge that writes the word into the FIFO, which is the edge after the
one at which the port registers the word. A ``core_clk`` edge that coincides with that
``adc_clk`` edge is not counted. The FFT takes the second sample one cycle later. In silicon a
synchronizer that resolves late, or a word that waits while the previous word's first sample
is handed on, moves this to the fifth or sixth edge. With a word in every ``adc_clk`` cycle, the
timestamp therefore follows the cycle in which the FFT took the frame's last sample by
31 + 1.125 p core cycles, within 1.2 cycles in RTL simulation and 3.2 cycles in silicon. You
subtract that, and the crossing latency back to the port, to get the time of the sync word's
end.

One DECISION record is queued per frame when CTRL.DEC_EN is 1, after the frame's position 127
has left the tracker. Its decision bit for a channel is the hard bit of a valid visit, and 0
for a masked visit or one without energy or with cleared history. The frame number counts the
frames that left the FFT whole since the core reset, modulo 2^21, whether DEC_EN is set or not.
The first whole frame after a core reset is frame 0. A frame is counted 13 ``core_clk`` edges
after its position 127 leaves the FFT's output register, and a frame cut by a restart is never
counted. FRAME reads the number of frames counted so far, which is the number of the next
DECISION record.

Order and loss
~~~~~~~~~~~~~~

The records of one channel keep their visit order, and DECISION records keep frame order. How
the packet records of frame f + 1 interleave with the DECISION record of frame f is free.

Records wait in a 256-word buffer behind a 4-word staging queue, so the pipeline never waits
for the port. The staging queue takes up to two words a cycle from the channel visits and
passes one word a cycle to the buffer. Words read from the buffer wait at the port side, in the
``rec_data`` register and a read-ahead queue, until the port takes them.

The packer keeps an occupancy count N of the words that it has taken in and not yet started to
read out of the buffer. N is the sum of the words in the staging queue, the words of a DECISION
record that has been taken and not yet written to the buffer, and the buffer words whose read
has not been issued. N is 0 after a core reset. A read is issued in a cycle in which a word that
passed to the buffer in an earlier cycle is still unread and fewer than 5 words wait at the port
side (a word counts there from its read until the port takes it). With ``rec_ready`` held low
the packer therefore holds at most 261 words, 256 counted in N and 5 at the port side.

In every cycle the packer decides on the DECISION record first and on the packet event second,
with N and the staging queue's word count S as they stand at the start of the cycle. A packet
event is decided in cycle T + 15 of its visit, and a frame's DECISION record in cycle T + 16 of
its position 127, with T as in Record formats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Taken when
   * - DECISION record (4 words)
     - N <= 252
   * - Packet event of n words (2 for START with its timestamp, 1 for DATA or END)
     - N + n <= 256 and S + n <= 4, or N + 4 + n <= 256 and S + n <= 4 when a DECISION record
       is taken in the same cycle

N then grows by the words taken in the cycle and falls by 1 if a read was issued in it, so a
read issued in a cycle makes room only from the next cycle, and a word taken at the port lets a
read be issued from the next cycle. S grows by the event's words and falls by 1 when a staging
word is written to the buffer, also from the next cycle. Writing a staging word to the buffer
does not change N. A DECISION record's words therefore count against the 256 from the cycle it
is taken until their reads are issued, although they reach the buffer only later.

A DECISION record waits in its own holding registers and needs no staging room. It is written to
the buffer after the staging words that were queued before its cycle, and the staging queue
writes no word during the four cycles of the record's write. A packet event of the same cycle
follows the record.

A refused event or DECISION record leaves the loss flag pending, and the first record queued in
a later cycle carries it in bit [28] and clears it. Within one cycle the DECISION record comes
first, so a DECISION record taken in the cycle of a packet event carries a pending flag and the
event's word carries 0. A DECISION record refused in the cycle in which a packet event is queued
gives its flag to that event, and leaves no flag pending. The reference model, which has no
cycles, puts the flag on the same record when the event follows the refused DECISION record in
its own order, which is the case in the same cycle. Within the window in which frame f + 1's
packet records and frame f's DECISION record interleave freely, the model's order can differ
from the port's, so the flag is checked against the port's order. The refusals have these
outcomes.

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
edge that sampled input bit k. The next node samples it one edge later, so each node adds 9
cycles to the ring. A node acts on a frame whose hop count is 0 and forwards it with hop count
15. It forwards any other frame with the hop count less 1 and everything else unchanged. To
reach the node at place n of the ring (0 next to the host), you send hop count n. The ring
holds at most 16 nodes, because the hop count 15 left by the acting node must not come down to
0 at another node. A frame returns with hop count n + 16 - N on a ring of N nodes.

A host that drives ``ring_in`` from a register and samples the last node's ``ring_out`` in a
register sees bit k of a frame come back 9N + 1 edges after the edge that drove it, so the whole
frame is back 9N + 45 edges after its start bit was driven. A frame that has not come back by
then was dropped by a node in reset or waiting for its idle bits (see below), and you send 45
zero bits before the next frame.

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
     - Data unchanged, status 1. A frame is refused when a request of the node is still open
       in the cycle after it samples the frame's last hop-count bit (input bit 5), when the
       core-side link is down in the cycle after it samples input bit 11 of a read or bit 43
       of a write, or when the core's acknowledge is not back before the node outputs data bit
       12 (read) or the status bit (write). A request closes at the third ``ring_clk`` edge
       after the core toggles its acknowledge (the fourth when the synchronizer's first flop
       resolves late), so a frame whose bit 5 is sampled at that edge or later is not refused
       for it.

The node issues its request to the core at the edge that samples input bit 12 of a read or bit
44 of a write, once the address or the write data is complete. The core's acknowledge must
reach the node's synchronizer before the fifth ``ring_clk`` edge after that, about 250 ns, and
the core normally returns it at the fifth or sixth ``core_clk`` edge after the request, about
40 ns. A request
stays open until its acknowledge comes back, however late, or until the link drops, and the
node refuses every frame addressed to it while one is open. A late acknowledge only closes the
request. It is never credited to a later frame, because every frame that the node takes issues
its own request before its outcome is decided. A write refused because its acknowledge came
back late has still been passed to the core and may take effect. The acknowledge is that late
only when the core clock is stopped or much slower than 144 MHz, or around a core reset, and
you then read the register back to see whether the write took effect.

After a ring reset the node drives ``ring_out`` 0 and ignores ``ring_in`` until it has seen 45
consecutive 0 bits, so a frame in flight is never misread. Frames that arrive before that are
not forwarded. The node counts from the bit that it samples at the second ``ring_clk`` edge
after ``ring_rst_n`` rises, the edge that releases its reset, so bits sampled during the reset
and at the first edge do not count, and any 1 starts the count again. The earliest start bit
that it takes is the one sampled at the 47th edge after the rise.

``ring_rst_n`` must be one reset shared by every node of the ring, or be asserted only while no
frame is in the ring. A node in reset drives ``ring_out`` 0 at once, so a reset of one node
alone while a frame passes through it cuts the frame, and the next node receives the bits
already sent followed by zeros. That node reads them as a whole frame, and the node at which
its hop count comes down to 0 acts on it, so a write can store wrong data there, or zeros at a
wrong address. The frame carries no check that could catch this, so a reset of one node alone
during traffic is not supported.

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
     - [20:0] frames counted since the core reset, the number of the next DECISION record
   * - 0x0E
     - GAP_COUNT
     - RO
     - 0
     - [15:0] restarts by ADC reset or gap, saturating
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
the first valid bit after every clear. A masked visit sets neither valid bit, so a channel
that has been masked since the core reset reads 0 in VALID1 and VALID2, and its first unmasked
visit is a first visit in both. NUM_HYP is 4, so ID reads 0x5352_0004, sync words exist for
h = 0 to 3, and HYP_EN is CORR[19:16].

Resets
------

Each domain has its own asynchronous reset, released at the second edge of its own clock after
the reset pin rises. A crossing between two domains is cleared by a handshake. The side in
reset holds the crossing, the other side stops using it, clears its own crossing registers
synchronously and acknowledges, and neither side uses the crossing again before both are clear
and the held side has left reset. No crossing register is ever cleared asynchronously while
the other side runs.

Each side sees the other's hold and acknowledge through a two-flop synchronizer, so it sees a
change at its second edge after the change, or at its third when the first flop resolves late.
Counted in edges of each side's own clock, the handshake for a reset of side S runs as follows,
with O the other side.

1. The reset of S sets its hold at once. While S is in reset, its acknowledge and its view of
   O stay 0, so a side in reset acknowledges nothing.
2. O stops using the crossing from the edge at which it sees the hold. It clears its crossing
   registers at the next edge and at every edge while it sees the hold, and it raises its
   acknowledge at that next edge.
3. S leaves reset at its second edge after its reset pin rises and sees O's acknowledge two
   edges later at the earliest. It clears its crossing registers at the next two edges and drops
   its hold at the second of them, one cycle after the first clear, so its cleared registers
   reach O's synchronizers no later than the fall of the hold.
4. O drops its acknowledge at the edge after the one at which it sees the hold fall, and runs
   again from that edge. Its view of S's registers then comes from samples taken at least one
   O cycle and one S cycle after S cleared them.
5. S runs again from the edge at which it sees O's acknowledge fall.

When both sides are in reset, neither acknowledges. The side released first sees the other's
hold, clears its registers and acknowledges, and keeps its own hold. The side released second
finds the acknowledge already up, clears, drops its hold one cycle later and acknowledges the
other's hold in turn, and the first side then finishes step 3. Neither side waits for the
other in a loop, and both run once both holds and both acknowledges have fallen.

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
frame is served only after the 45 zero bits and once the core link is up. The table gives when
each port works again, counted in edges of the named clock after the reset pin rises. It
assumes that the reset lasted long enough for the other side to acknowledge it, which takes up
to four cycles of the other side's clock, and a shorter pulse delays the link by the rest of
that time. The first figure is what RTL simulation shows, and the range allows for
synchronizers that resolve late.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - What works again
     - From
   * - core_rst_n
     - Timestamp counting from 0, registers, record port
     - ``core_clk`` edge 2 (the cycle after it is timestamp 0)
   * - core_rst_n
     - ADC words taken (``adc_valid`` sampled at or after the edge)
     - ``adc_clk`` edge 5 or 6, 7 at most
   * - core_rst_n
     - STATUS.adc_link_up reads 1
     - ``core_clk`` edge 13 to 15, 19 at most
   * - core_rst_n
     - Ring frames served (input bit 11 of a read, or bit 43 of a write, sampled at or after
       the edge)
     - ``ring_clk`` edge 3 or 4, 5 at most
   * - adc_rst_n
     - ADC words taken (``adc_valid`` sampled at or after the edge)
     - ``adc_clk`` edge 8 or 9, 10 at most
   * - adc_rst_n
     - STATUS.adc_link_up reads 1
     - ``core_clk`` edge 4 after the ADC side drops its hold at its ``adc_clk`` edge 6, 5 at most
   * - ring_rst_n
     - Start bit taken (45 zero bits sampled at edges 2 to 46)
     - ``ring_clk`` edge 47, exactly
   * - ring_rst_n
     - Ring side of the core link running
     - ``ring_clk`` edge 8, 9 at most, hidden by the 45 zero bits

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring access during or right after a core reset
     - Refused with status 1 when its request would be issued before the ring side of the link
       runs again (see Resets). A write acknowledged before the core reset is then reset with
       the rest of the registers.
   * - Ring access during or right after a ring reset
     - The frame is not forwarded (ring_out stays 0) until 45 zero bits have been seen.
   * - Ring reset of one node while frames pass through it
     - Not supported. The next node can act on the cut frame (see Register ring).
   * - Ring write whose acknowledge comes back late
     - Returned with status 1, but the register may still be written. Every frame addressed to
       the node is refused until the acknowledge is back, and the acknowledge is credited to
       no other frame. Only a stopped or slowed core clock or a core reset delays it that much.
   * - Restart while bins are in the channel pipeline
     - Bins that reached the FFT's output register by the restart's cycle complete their visits
       with the valid bits from before the restart. The cut frame gets no DECISION record.
   * - Gap and ADC reset close together
     - They never fall in one cycle, and GAP_COUNT counts 2.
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
       configuration between packets. The two fields of SLICER can reach different visits:
       FB_WEIGHT is used in stage 4 and CFO_SHIFT in stage 9, so up to five visits can use the
       new CFO_SHIFT with the old FB_WEIGHT.
   * - Clearing a MASK bit
     - The channel's next visit clears its second valid bit, makes no decision (its bit is 0
       and it is not counted) and does not touch its packet state. When the bit is set again,
       the first visit clears the history and ends an open packet with END(TRUNC).
   * - DECISION record of frame f against packet records of frame f + 1
     - Their order on the port is free. Records of one channel and DECISION records each keep
       their own order. In the buffer the DECISION record follows the staging words queued
       before it was taken.
   * - DECISION record and packet event in one cycle
     - The record is taken first and the event needs room on top of its 4 words. A pending
       loss flag goes to the record.
   * - Two channels flagging in one frame
     - Each gets its own START in visit order, which is the FFT output order
       (bit-reversed bins). STARTs in adjacent output positions can fill the staging queue
       and have a following START or DATA refused (see Order and loss).
