savona_rx specification
=======================

savona_rx is the demodulation block of a protocol-analyzer capture ASIC. It takes complex
baseband samples of the whole 2.402 to 2.480 GHz band from the ADC interface, cuts them into
1 us frames of 128 samples, and turns every frame into 128 frequency bins with a streaming
FFT. Each of the 79 Classic Bluetooth channels owns one bin. For every channel the block
multiplies the bin by the conjugate of the same bin one frame earlier. This lag product is the
autocorrelation detector of *Implementation and Evaluation of a Multiband OFDM Ultra Wide Band
System*, section 4.2.1, applied to one bin, and its phase is the frequency of the channel over
the last microsecond. The phase gives one hard bit and one soft value per channel per frame.
The last 64 bits of every channel are matched against up to NUM_HYP loaded sync words. A
channel that matches is followed by a packet tracker, and its bits leave the block as
timestamped 32-bit records on a valid/ready port. Thresholds, sync words and the channel mask
are written through a serial register ring.

The block is written in SystemVerilog for IHP SG13G2 at 144 MHz. It accepts 128 samples and
makes 79 channel decisions in every 144 core cycles, continuously. savona_rx is implemented as
one flat level, because the clock skew schedule needs the seven macros and the registers around
them in one clock tree. What you see at the ports and registers, with every record format, is
in *savona_rx interface*.

Data flow
---------

Samples enter on ``adc_clk`` as 32-bit words of two complex 8-bit samples. ``adc_if`` crosses
them into the core through an 8-word FIFO, removes DC, and hands ``fft128`` one 9-bit complex
sample per core cycle at most. ``fft128`` emits the 128 bins of each frame in bit-reversed
order, one per sample cycle, 16 bits each for I and Q. ``disc`` maps each bin to its channel,
skips the 49 bins that are not channels, and computes the energy, the lag product, its phase
and the bit. ``corr`` shifts the bit into the channel's 64-bit window and compares the window
with the sync words. ``tracker`` follows matched channels and asks ``packer`` to queue records,
and ``packer`` drives the record port. ``ring_if`` runs the ring node on ``ring_clk`` and passes
reads and writes to ``cfg_regs``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 12 12

   * - Unit
     - Clock
     - Function
     - Cells, NUM_HYP 8
     - Cells, NUM_HYP 4
   * - adc_if
     - adc_clk, core_clk
     - ADC registers, 8-word asynchronous FIFO (Gray pointers), restart and gap detection, DC
       removal
     - 2,000
     - 2,000
   * - fft128
     - core_clk
     - Radix-2^2 single-path delay feedback FFT, 128 points, stage 1 delay in ``u_fft_dly``
     - 21,900
     - 22,000
   * - disc
     - core_clk
     - Channel map, mask, energy, lag product, guard-time clear, CORDIC phase, carrier offset,
       decision feedback, slicer
     - 18,200
     - 18,200
   * - corr
     - core_clk
     - Bit windows in ``u_win_lo`` and ``u_win_hi``, NUM_HYP Hamming-distance compares, flag
     - 5,730
     - 3,190
   * - tracker
     - core_clk
     - Packet state per channel in ``u_pkt_state``, timestamp counter
     - 660
     - 660
   * - packer
     - core_clk
     - Staging queue, record buffer ``u_rec_buf``, record port, frame number
     - 3,230
     - 3,230
   * - ring_if
     - ring_clk, core_clk
     - Ring node and its request/acknowledge crossing
     - 800
     - 800
   * - cfg_regs
     - core_clk
     - Registers, sync words, counters, channel valid vectors for read-back
     - 2,630
     - 2,340
   * - Total
     -
     - Including the SRAM wrappers, clock gates, synchronizers and reset synchronizers
     - 55,100
     - 52,500

Both columns are syntheses of the whole design (``make synth`` lists the cells by unit), the
first at NUM_HYP 8 for the placement run top-1 (55,118 cells) and the second at NUM_HYP 4 for
the placement run top-3 (52,471 cells, of which 2,689 are buffers). The unit figures are rounded
and leave out the 22 cells of the reset synchronizers and the top level, so they add up to the
totals within 60 cells. The plan had estimated 31,000 cells, but ``fft128`` and ``disc`` came
out at about twice their estimates of 11,000 and 8,500. The planned size is therefore about
52,500 synthesized cells, not the requirement's 32,000 placed cells (see Sizing NUM_HYP). The
floorplan of top-3 removes the 2,689 synthesis buffers, leaving 49,673 cells, and adds 6,959 tie
cells, and placement and repair bring it to 60,575 cells (see Sizes and results).

Units and numbers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - ADC sample
     - 8-bit two's complement I and Q
     - LSB
   * - FFT input
     - 9-bit, symmetric range +-255
     - LSB
   * - FFT bin
     - 16-bit I and Q, symmetric range
     - sum over 128 samples (a full-scale tone gives 32,640)
   * - Bin energy E
     - 31-bit unsigned
     - LSB^2
   * - Phase, error, corrected phase
     - 10-bit two's complement
     - 2 pi / 1024 (512 is pi)
   * - Carrier offset estimate
     - 14-bit two's complement
     - 1/16 of a phase unit per frame (+-500 kHz range)
   * - Soft value
     - 6-bit, -31 to 31
     - 8 phase units
   * - Time
     - frames of 1 us, core cycles of 6.944 ns
     -

A symbol of 1 Msym/s GFSK with modulation index 0.32 turns the phase by 0.32 pi, which is
164 phase units or a soft value of about 20.

Exact arithmetic
----------------

The reference model ``model/savona_rx_model.py`` implements every rule in this section bit
for bit, and the RTL must give identical results.

DC removal
~~~~~~~~~~

Each component c of every sample x (I and Q separately) passes a running mean in a 21-bit
signed accumulator:

.. code-block:: text

   m     = acc_c >>> 12                          (arithmetic shift, floor)
   y     = DC_EN ? sat(x - m, -255, 255) : x     (9 bits, never -256)
   acc_c = acc_c + x - m                         (always, wraps at 21 bits)

The time constant is 4,096 samples (32 us), so the notch around DC is about 5 kHz wide. The
accumulators clear at a core reset and at every restart.

FFT
~~~

The FFT is a decimation-in-frequency radix-2^2 transform on the array a[0..127] of one frame.
For stages s = 1 to 7 with span L = 128 >> s:

1. Butterflies, exact: for every block start b (a multiple of 2L) and n below L,
   a[b+n] = u + v and a[b+n+L] = u - v with u = a[b+n] and v = a[b+n+L].
2. In stages 1, 3 and 5 the elements at offsets 3L/2 to 2L - 1 of every block of 2L are
   multiplied by -j, so (re, im) becomes (im, -re).
3. In stages 2, 4 and 6 the array splits into blocks of 4L (128, 32, 8) of four quarters of L
   elements, and M = 128 / (4L). The element at offset o of its block, with q = o // L,
   n3 = o % L and k = (0, 2, 1, 3)[q], is rotated by the twiddle e = (k n3 M) mod 128.
   A twiddle of 0 leaves the value untouched.

The twiddle coefficients are C[e] = floor(16384 cos(2 pi e / 128) + 0.5) and
S[e] = floor(16384 sin(2 pi e / 128) + 0.5), and a rotation is

.. code-block:: text

   re = (a*C + b*S + 8192) >> 14
   im = (b*C - a*S + 8192) >> 14

with each result saturated to +-(2^(w-1) - 1), where w = 9 + s is the width after stage s
(11, 13 and 15 bits). The hardware forms a rotation from three real products, which gives the
same integers. Butterflies never overflow, and the output is 16 bits. After stage 7 the output
at position p is X[bitrev7(p)], and the bins leave in position order.

Inputs within +-180 never saturate a rotation, and against a floating-point FFT the output then
differs by 2.2 LSB rms. The largest difference in 50,000 random frames with I and Q uniform in
-180 to 180 is 11.1 LSB (8.9 LSB in one component, ``python3 model/check_model.py --fft-frames
50000``). It is the largest of that sample and not a bound. Full-scale random input
saturates a few values in 100,000, at the stage 2 rotation.

Channel map
~~~~~~~~~~~

Channel k at 2402 + k MHz is bin (k - 39) mod 128, so channels 39 to 78 are bins 0 to 39 and
channels 0 to 38 are bins 89 to 127. The other 49 bins make no visit. Position p carries bin
bitrev7(p), so neighbouring channels are far apart in time and channel 39 (bin 0) comes first
in every frame.

Discriminator
~~~~~~~~~~~~~

A channel with its MASK bit at 0 gets no decision. Its visit clears the channel's second valid
bit, leaves the tracker alone, and gives decision bit 0. Every other visit of bin X = (xi, xq)
computes the following, where P is the channel's bin of the previous frame from
``u_prev_bin`` and hist is its word in ``u_soft_hist``.

.. code-block:: text

   first1 = !v1[k]; first2 = !v2[k]; first = first1 | first2
   hist   = first ? {cfo 0, idle 255, epres 0, soft 0} : u_soft_hist[k]
   E      = xi*xi + xq*xq
   epres  = E > ENERGY_THRESH
   clear  = first | (epres & !hist.epres & hist.idle >= GUARD)
   Lr     = xi*pi + xq*pq ;  Li = xq*pi - xi*pq          (32-bit, exact)
   sh     = max(0, bit_length(|Lr| | |Li|) - 14)
   x0     = Lr >>> sh ; y0 = Li >>> sh

The CORDIC then finds the angle of (x0, y0) in units of 2 pi / 1024:

.. code-block:: text

   if x0 < 0 and y0 >= 0:  x, y, z = y0, -x0, 256
   elif x0 < 0:            x, y, z = -y0, x0, -256
   else:                   x, y, z = x0, y0, 0
   for i in 0..7, ATAN = (128, 76, 40, 20, 10, 5, 3, 1):
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   phi  = wrap10(z)
   e    = wrap10(phi - (hist.cfo >>> 4))
   fb   = (FB_WEIGHT * hist.soft) >>> 1
   c    = wrap10(e - fb)
   bit  = c >= 0
   soft = sat(c >>> 3, -31, 31)
   valid = epres & !clear

Note that a zero lag product gives phi = 283, which matters only for visits that are not
valid. The history is written back as

.. code-block:: text

   cfo   = clear ? 0 : valid ? wrap14(hist.cfo + ((e << 4) >>> CFO_SHIFT)) : hist.cfo
   soft  = valid ? soft : 0
   idle  = epres ? 0 : min(hist.idle + 1, 255)
   epres = epres

and X is written to ``u_prev_bin``. The decision bit is ``valid ? bit : 0``. The carrier loop
moves the estimate by e / 2^CFO_SHIFT phase units per valid frame. The guard-time clear makes
a packet that starts after at least GUARD empty frames begin from fresh history, so it never
references the previous transmitter on that channel.

Correlator
~~~~~~~~~~

The window is 64 bits with bit 0 newest. The old window is 0 on a first visit, and the new
window is 0 when the visit clears, and otherwise the old window shifted left with the decision
bit in bit 0. On a valid visit each hypothesis h below NUM_HYP with HYP_EN[h] set gives
d[h] = popcount(window ^ SYNC[h]), where SYNC[h] = {SYNC_HI[h], SYNC_LO[h]} and bit 63 is sent
first. The best hypothesis has the lowest distance, ties going to the lowest h, and the flag is
raised when the best distance is at most CORR_THRESH. The flag carries the channel and the
hypothesis, and the tracker adds the timestamp (see Channel pipeline).

Two random 64-bit words lie within 4 bits of each other with probability 3.7e-14, so a
threshold of 4 gives no false match in practice. A burst is found when its sync word has at
most 4 bit errors, which the model shows for at least 99.8% of bursts up to 75 kHz carrier
offset at the reset CFO_SHIFT of 5 (see Demodulation limits).

Channel pipeline
----------------

``disc`` and ``corr`` form one pipeline that never stalls. A bin enters when the FFT presents it,
and its flag is registered exactly 12 core cycles later whatever bubbles surround it. Stage 0 is
the cycle in which the bin is in the FFT output register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - Bin to channel (constant table) and mask. Valid vectors read for the first-visit flags
       and updated at the end of the stage. Read address of ``u_prev_bin`` and
       ``u_soft_hist`` registered.
   * - 1
     - Macro read. Squares of the bin in carry-save form.
   * - 2
     - Read data registered in the wrapper. Energy summed and compared with ENERGY_THRESH.
   * - 3
     - History taken, or cleared on a first visit. Guard-time test and clear decision. Lag
       products (three multiplies) in carry-save form.
   * - 4
     - Lag product resolved, carrier offset and feedback term formed
   * - 5
     - Normalization
   * - 6 to 9
     - Quadrant turn and CORDIC, two iterations a stage. Read address of ``u_win_lo`` and
       ``u_win_hi`` registered in stage 7. In stage 9 the phase is sliced into the bit and the
       soft value, and the write data of ``u_prev_bin`` and ``u_soft_hist`` is registered.
   * - 10
     - History written. Window read data taken, new window registered for write-back, XOR with
       each sync word and four 16-bit partial counts per hypothesis. Read address of
       ``u_pkt_state`` registered.
   * - 11
     - Window written. Partial counts summed and compared with the threshold.
   * - 12
     - Best hypothesis selected ahead of the flag register. Flag registered with channel and
       hypothesis.
   * - 13
     - Packet state read data taken, tracker decision registered with the timestamp of this
       stage
   * - 14
     - Room check and event into the packer's staging queue. ``u_pkt_state`` write registered,
       so the word is written at the end of stage 15.

A channel is visited once per frame and at least 135 cycles after its previous visit, so a
read never meets a pending write of the same channel and the pipeline needs no bypass. The
window is read late, in stage 7, so that no 64-bit window travels down the pipeline.

The timestamp is the count of core cycles since the core reset was released, 0 in the first
cycle after the release and wrapping at 2^32. It is taken in stage 13, the cycle after the flag
register loads, which begins 12 cycles after the bin left the FFT output register. The bin at
position p leaves the FFT as the FFT takes the sample 142 + p samples after its frame's first
sample, so the latency that you subtract depends on the position, and *savona_rx interface*,
section Record formats, gives it exactly.

Tracker and records
-------------------

The tracker keeps each channel's state (IDLE, ACTIVE or DROP), a 12-bit bit count and up to 15
bits not yet sent. A first1 visit reads the state as IDLE. At every unmasked visit, after the
correlator:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Visit
   * - any, first2 only
     - ACTIVE queues END(TRUNC) with count mod 16 left-over bits, DROP queues END(LOST), and
       the state becomes IDLE.
   * - IDLE
     - On a flag, START and its timestamp are queued if there is room for both, and the state
       becomes ACTIVE with count 0. Without room the packet is dropped.
   * - ACTIVE
     - Without energy, END(ENERGY). At count = MAX_BITS, END(LENGTH). Otherwise the bit is
       kept and counted, and every 16th bit queues a DATA record of the 16 bits. Both ends go
       back to IDLE.
   * - DROP
     - Without energy or at count = MAX_BITS, END(LOST) and IDLE. Otherwise the bit is
       counted.

The bit count has 12 bits and wraps from 4095 to 0. A MAX_BITS written below an open packet's
bit count therefore ends that packet only when its count comes round to the new value.

The record formats, the room rule and the outcome of each refused event are in
*savona_rx interface*, section Order and loss. The room rule checks an occupancy count of the
words in the packer's 4-word staging queue, the words of a DECISION record taken and not yet
written, and the words in the 256-word ``u_rec_buf`` whose read has not been issued, so the
pipeline never waits for the record port and the buffer never holds more than 256 unread
words. Words already read wait at the port side, in ``rec_data`` and a 4-word read-ahead
queue. The staging queue takes up to two words a cycle from the tracker and writes one word a
cycle into ``u_rec_buf``. A packet is started only with room for its START and timestamp, is
dropped whole once a DATA record is refused, and a later record carries the loss flag.

Each frame's DECISION record is taken after the frame's position 127 has left the tracker, with
the number of unmasked visits and the 79 decision bits. It waits in its own holding registers,
so it needs four words of room in the count and none in the staging queue, and its words count
from the cycle it is taken. It is written to the buffer after the staging words queued before
it, and the staging queue does not drain during the four cycles of that write. In each cycle
the DECISION record is decided first, so a packet event in the same cycle needs its room on top
of the record's four words, and a pending loss flag goes to the record.

A START brings two words, so STARTs of channels in adjacent output positions can fill the
staging queue, all the more during a DECISION record's write, and the next START or DATA is then
refused under the usual loss rules. The reference model has no staging queue and does not
predict such a refusal. The testbench therefore keeps its packet events sparse enough that the
queue never fills, which the case generator checks frame by frame.

MAX_BITS resets to 2880 bits, enough for a five-slot packet after its access code.

Memories
--------

Each macro wrapper registers the read data in the cycle that it leaves the macro and has no
logic ahead of that register. A_DLY and B_DLY are tied high, the BIST inputs are tied off, and
the write masks are tied high, so whole words are written. The wrapper gates the memory enables
with scan_en, so they are held low in the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Instance
     - Macro
     - Content
   * - u_fft/u_fft_dly
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - FFT stage 1 delay line, 64 samples as 32 words of two samples, read and rewritten in
       alternate cycles. 64 words is the smallest single-port macro of the kit.
   * - u_disc/u_prev_bin
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Previous bin per channel: [31:16] I, [15:0] Q
   * - u_disc/u_soft_hist
     - same
     - [31:18] cfo, [17:10] idle, [9] epres, [8:3] soft, [2:0] 0
   * - u_corr/u_win_lo, u_corr/u_win_hi
     - same
     - Bits 31:0 and 63:32 of the bit window
   * - u_tracker/u_pkt_state
     - same
     - [31:30] state, [29:18] count, [17:3] left-over bits, [2:0] 0
   * - u_packer/u_rec_buf
     - same
     - Record FIFO of 256 words

Port A reads and port B writes on every two-port macro, and addresses 79 to 255 of the
per-channel macros are unused. A read address and enable presented in cycle t give read data
in cycle t + 2, and a write presented in cycle t is written at the end of t. The macro has no
conflict handling, so nothing reads and writes one address in one cycle. The per-channel
macros are never reset. Two 79-bit valid vectors in flops say whose words can be used. A core
reset clears both, a restart or a masked visit clears the second, and a channel's first
unmasked visit treats its history as cleared and its tracker as idle, then sets both. A masked
visit sets neither, so a channel masked since the core reset still reads its packet state as
idle at its first unmasked visit, and no unwritten word is ever used. A reset therefore needs
no sweep of the macros.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - core_clk
     - core_clk (north)
     - 6.944 ns (144 MHz, 9/8 of the sample rate)
     - main
   * - adc_clk
     - adc_clk (west)
     - 15.625 ns (64 MHz)
     - asynchronous, forwarded with adc_data
   * - ring_clk
     - ring_clk (south)
     - 50 ns (20 MHz)
     - asynchronous

Three crossings join the domains. The ADC FIFO crosses Gray pointers through ``sync_2ff``. The
ring node crosses a request toggle to the core and an acknowledge toggle back, each through
``sync_2ff``, with the address and data held stable while the toggle crosses. Each domain's
reset release goes through its own ``reset_sync``.

In the routed block the second flop of every synchronizer must take the first flop's Q directly
on its D pin, with no buffer between, so that the whole cycle less one clock-to-output and one
setup time is left for the first flop to settle. The two flops stand next to each other, the
second stacked on the first in the neighbouring row at the same x (centres 3.78 um apart), and
hang on one leaf clock net, so that the capturing flop's clock is the launching flop's and
no skew between two leaf nets comes off the settling time. The netlist has 22 pairs: the
ADC FIFO's write pointer with the overflow flag (5 bits) and read pointer (4 bits), the ring
node's request and acknowledge toggles (1 bit each), the hold and acknowledge of the four
link_reset sides (2 bits each), and the three reset synchronizers.

Placement stacks each pair and locks both flops, so that no later legalization moves them.
The clock tree step joins each pair on one leaf net right after the builder's tree, ahead of
the balancing and every repair, so that no repair sees a pair on two nets. The second flop
joins the first one's net, or the first the second's, whichever has room under the fanout
limit of 8. With both nets full, the second flop's clock pin is exchanged with that of the
first net's flop nearest the second net's driver that belongs to no synchronizer, and the
flow stops if there is none. The routing stage's tree pass repeats the join after its
balancing, and the ECO's clock delays move whole nets. A join adds one load to a leaf net,
and sign-off's clock pin slew check judges the result. ``make sync-pairs`` checks all 22
pairs on the final database: it fails a pair with a cell between its flops, with flops more
than 4 um apart, or on two leaf nets, and reports for each pair the distance, the difference
of the clock arrivals, the setup slack at the slow corner and the hold slack at the fast.

Resets
------

Each domain has its own active-low asynchronous reset. ``reset_sync`` asserts it at once and
releases it after two edges of the domain's own clock. A crossing has one ``link_reset`` at
each side, and their handshake keeps a reset of one side from disturbing the other:

1. The side in reset (S) asserts hold at once and freezes its crossing outputs. Its pointers
   and toggles are not cleared by the asynchronous reset. While in reset it acknowledges
   nothing, because its ack and its synchronizers are held at 0.
2. The other side (O), seeing hold through its synchronizer, stops using the crossing, clears
   its own crossing registers synchronously at the next edge and at every edge while it sees
   hold, and asserts ack at that next edge.
3. S, out of reset and seeing ack, clears its crossing registers synchronously at two
   successive edges and drops hold at the second, one cycle after the first clear, so that its
   cleared registers reach O's synchronizers no later than the fall of hold.
4. O, seeing hold drop, drops ack at its next edge and resumes from that edge, one cycle after
   it first sees hold low. S resumes at the edge at which it sees ack drop.

No crossing register is ever cleared asynchronously while the other side runs, and neither side
resumes before both are clear. A pointer that changes in several bits at the clear is therefore
sampled by the other side at least one cycle of each clock after it changed, before that side
uses it. When both sides are in reset, the side released first acknowledges the other's hold and
keeps its own, and the side released second finds the ack up and completes step 3 at once, so
the handshake finishes from either order of release. The edge counts and the resulting link-up
times are in *savona_rx interface*, section Resets. While the core-side link is held or not yet
resumed, the FIFO takes no ADC word (the word is dropped and not counted) and the ring node
refuses every access with status 1.

A core reset alone clears every core flop, both valid vectors, the registers and counters, the
record buffer pointers and the timestamp. Through the handshakes it also clears the ADC side's
FIFO write pointer and the ring side's toggles, and the sample path restarts. ``rec_valid`` is
0 while the core is in reset.

An ADC reset alone clears the ADC input registers and, through the handshake, the core side of
the FIFO. The core restarts its sample path, counts the restart in GAP_COUNT and shows
STATUS.adc_link_up = 0 until the link is back. Records and registers are kept, and each
channel closes its open packet with END(TRUNC) at its next visit.

A ring reset alone clears the ring node and, through the handshake, the core side of the ring
crossing. The node drives ``ring_out`` 0 and ignores ``ring_in`` until it has seen 45
consecutive 0 bits, so a frame that was in flight as the reset ended is never misread. The
registers keep their values. The ring's frames carry no check, so ``ring_rst_n`` is one reset
shared by every node of the ring, and a reset of one node alone while frames pass through it is
not supported, because the next node would read the cut frame as a whole one.

Restart and gap
~~~~~~~~~~~~~~~

A restart drops everything on the sample path from before it, which is the partial frame, the
FFT's contents and the DC accumulators, and it clears the second valid bit of every channel. Bins of
frames that did not wholly follow the restart never leave the FFT as valid, and the first
sample after the restart is sample 0 of a new frame. A restart comes from a core reset, from
an ADC reset that the core sees through the handshake, and from a gap of 144 consecutive core
cycles without a sample while the FIFO is linked. The gap counter runs only after at least one
sample since the last restart, so an idle ADC gives a single restart. GAP_COUNT counts the ADC
and gap restarts and saturates at 65,535. An ADC hold that the core side sees while its own
hold is still up, as at power-up, makes no restart of its own and is not counted.

The restart is a one-cycle pulse that reaches ``fft128``, ``disc`` and ``packer`` in the same
cycle. ``disc`` reads the valid vectors in stage 0, so a bin that is in the FFT output register
in the restart's cycle or earlier keeps the valid bits that it read there and completes its
visit, and the clear at the end of that cycle acts only on bins that leave the FFT after it.
The FFT emits none before the first whole frame after the restart. ``packer`` drops the
collected decisions of the cut frame 15 cycles after the restart, once its last visits have
passed the tracker.

Modes and scan
--------------

The block has two modes. In ``func`` the three clocks run at their own rates. In ``shift``
all three clock ports carry the 25 MHz (40 ns) scan clock, and scan_en and scan_mode are 1.
Every flop is on one of eight scan chains (scan_in and scan_out, 8 bits each), which are
stitched after synthesis, so the RTL ties scan_out to 0. Each chain stays in one clock domain
(chains 0 to 5 on core_clk, 6 on adc_clk, 7 on ring_clk), so no chain needs a lockup latch
and no shift path crosses between the trees. Each ``clock_gate`` is a latch-based
gate (sg13g2_slgcp_1) whose test enable is scan_en, so it is open during shift. In scan mode
``reset_sync`` passes the pin reset straight through, so shifting through the synchronizer
never resets its own domain, and the reset crossing is timed in ``func`` only.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall, fixed at RTL freeze, and the first
run sizes it from the synthesized cell area (scan flops included) and 56% utilization, with
the macros counted with the cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97 um (96,267 um2), six of them
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36 um (50,489 um2)
   * - Macro area
     - 628,091 um2
   * - Cell area, NUM_HYP 4
     - 784,000 um2, with scan flops and shared tie cells
   * - Core area at 56%
     - (784,000 + 628,091) / 0.56 = 2.522 mm2
   * - Core at 1.3 : 1
     - 1,817 x 1,391 um, in whole rows
   * - East stack height
     - 6 x 136.97 + 3 x 100 + 2 x 20 = 1,162 um
   * - East stack width
     - 703 um

The cell area is that of the floorplan of run ties-3, which removes the synthesis buffers and
counts 778,000 um2 of cells with their scan flops and 6,300 um2 of tie cells, one for every
eight tied pins. The east stack
sets the least core height of 1,162 um, a core of 1,511 x 1,162 um and 1.755 mm2. At 56% that
holds 355,000 um2 of cells, so a synthesized area below that would make the core shorter than
the stack. That means the cell estimate is wrong, and it is reported before the outline is
frozen. Along the north edge ``u_fft_dly`` (784 um) and the stack (703 um) leave about 360 um
for the clock, reset and scan pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - North edge, west part
     - ``u_fft_dly`` in R0 with its pins facing south, ``fft128`` below it
   * - West edge, upper middle
     - ADC pins and ``adc_if``
   * - East stack, flush with the east core edge
     - Three facing pairs of two-port macros. In each pair the upper macro is R0 and the lower
       MX, so both pin rows face a shared channel of about 100 um. Pairs are 20 um apart. A
       channel holds only the macros' read registers (the flops that capture the read data),
       the registers and gates that drive the macro inputs, the buffers that serve only them
       or the macro pins, and tie cells. A register that feeds its own input through logic,
       such as an address counter, sits with that logic west of the mouth: a macro input has
       about 5 ns of setup to spare and its longer wire only adds to its hold, while with the
       address counters in the channel (run full3) each carry chain ran between the channel
       and its logic across the macro and missed setup by 2.3 ns. The record channel also
       holds the record port's cells at its east end (see Port registers): their loops close
       at the pins and cross no macro. Spare clusters in a channel join its fence (see Spare
       cells).
   * - Pair 1 (north)
     - ``u_prev_bin`` over ``u_soft_hist``, with ``disc`` west of it
   * - Pair 2 (middle)
     - ``u_win_hi`` over ``u_win_lo``. The compare trees and sync words sit west of the
       channel's mouth.
   * - Pair 3 (south)
     - ``u_pkt_state`` over ``u_rec_buf``, with ``tracker`` and ``packer`` west of it. The
       record pins are on the east edge at the east end of this channel, and the record
       port's registers stand there at their pins (see Port registers below).
   * - South edge, west of the stack
     - Ring pins, ``ring_if`` and ``cfg_regs``
   * - North edge, between ``u_fft_dly`` and the stack
     - core_clk, core_rst_n and the scan pins

Port registers
~~~~~~~~~~~~~~

A register that drives an output of the record port stands at its pin: the wire from its Q
pin through the port buffer to the pin is at most 50 um long, and the gates of its hold loop
(the gates that take its own output back to its input, so that it keeps its word while
rec_ready is low) stand beside it. The first gates that rec_ready reaches, and every gate on its paths to those registers, stand
there too.
The reason is the hand-off model: a Liberty view lumps an output's wire at its driver, so
a register far from its pin gives a model that is right at the 15 fF port load and wrong at a
chip's larger loads, and an output transition that the block's wire sets rather than a cell.
In release 1.0 the rec_data registers stood in the strip below the stack, about 1 mm from
their pins, each output drove 0.2 to 0.4 pF of its own wire, and the model was up to 32.6 ps
(slow corner) and 43.4 ps (fast corner) faster than the block at 50 fF. At 50 um, the wire's
share of that error falls to about 2 ps, well inside the views' tolerance.

The flow keeps the rule so. The floorplan puts the 33 registers of rec_data and rec_valid,
their hold-loop gates, the gates on the rec_ready net and five buffers that split the loops'
shared select (33 loads, 8 a buffer) in the record channel's fence. After global placement
each register goes to the channel's row nearest its pin, two to a row, with its port buffer
between it and the core edge, and is locked there; legalization places the gates beside them
and moves the channel's other cells aside. A fence of the port's own, 52.8 um wide at the
pins, was tried first: global placement left its cells where it started them and diverged
(GPL-0307). ``make check`` and the floorplan check of ``make signoff`` fail a record register
more than 60 um from the core edge, and ``make record-port`` reports each pin's wire and
transition.

The rule covers the record port, whose budgets are the tightest of the block's ports. The
ADC port has only inputs. ring_out and the scan outputs are placed by the timing-driven placer
without such a rule, and the view check holds their arcs at 50 fF to the same tolerance, so a
register that drifts from those pins fails the check.

Macro placement, pin placement, channel-mouth blockages and the power grid are scripts that
find their instances by query. Signals route on Metal1 to Metal5. The grid uses Metal1
followpins, horizontal Metal5 stripes, which also cross the macros' vertical Metal4 supply
pins, and vertical TopMetal1 stripes that are the block's VDD and VSS pins. TopMetal2 is left
to the chip. savona_rx is one flat level with no hardened block inside it, so the
specification's limit of 2% static IR drop per rail is the block's own, from its TopMetal1 pins
to every cell and macro, and no part of it is shared out to a lower level.

Each channel of the stack carries the signals of two macros (about 150 to 180), and the macros
block Metal1 to Metal4, so only Metal3 and Metal5 run along a channel. Global-route overflow at
the channel mouths is the first thing to check in the placement run.

Spare cells
~~~~~~~~~~~

Once the base layers are made, a logic change can only be made in metal, so the layout holds
clusters of spare gates that an ECO can wire up. They serve no function until an ECO uses them.
A cluster holds the gates that small fixes of this design take: an inverted or buffered copy of
a signal, an added AND or OR term, a select or a compare bit, and, in every second cluster, a
one-bit register. Release 1.2 is the first base with spares, so its base layers differ from
release 1.1's, and a chip built from release 1.1 cannot take release 1.2's change in metal.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Name
     - Cell
     - Count in a cluster
   * - inv0, inv1
     - sg13g2_inv_1
     - 2
   * - nand0, nand1
     - sg13g2_nand2_1
     - 2
   * - nor0, nor1
     - sg13g2_nor2_1
     - 2
   * - aoi0
     - sg13g2_a21oi_1
     - 1
   * - oai0
     - sg13g2_o21ai_1
     - 1
   * - xor0
     - sg13g2_xor2_1
     - 1
   * - mux0
     - sg13g2_mux2_1
     - 1
   * - buf0
     - sg13g2_buf_2
     - 1
   * - flop0
     - sg13g2_dfrbp_1
     - 1, in clusters with an even number
   * - tie0 to tie4
     - sg13g2_tielo
     - 3 or 4, each holding at most 8 inputs low, and one more where a tie net is split
       after routing (see below)

A spare is named spare_cNNN_KIND after its cluster NNN and the kind in the first column, and
its tie nets spare_cNNN_lowK. Clusters are numbered row by row from the south-west corner.
Scripts find spares by the prefix spare_c and nothing else.

Every input of a spare is held low by a tie of its own cluster, every output is open, and
every spare is set dont_touch, so that repair neither sizes, buffers nor removes it. A spare
inverter with its input left on the tie gives an ECO a constant 1. A spare flop has its clock,
data and reset tied low. It is in no scan chain and on no clock tree. An ECO that uses one
joins its clock pin to a leaf clock net, which changes the clock tree and must be listed in its
sign-off configuration, and leaves that bit out of scan. A register stage of more than one or
two bits is beyond the spares within reach of one place, and needs a base change.

Clusters are placed after global placement, so that they stand among the gates that they
serve, and before legalization, which moves the cells around them. A site lies on a
triangular lattice whose spacing (164.5 um in a row, rows 142.5 um apart) gives every point of
the core a site within 95 um. Of the lattice's sites, 73 fall on free rows. The rest lie on
macros, on the blockages between the pairs, within 15 um of a blockage or in the last 50 um of
the record channel, where the record registers stand at their pins. Further sites are then
added where most cells are still more than 95 um from a site, until none is. These come to
about 30, in the channels and along the macros' west edges, because a channel is 100 um high
and the lattice's rows do not follow it. A cluster in a channel joins the channel's fence.

The free standard-cell area is about 1.88 mm2, and a lattice site covers 23,450 um2 of it, so
at least 80 sites are needed and the channels and edges add about a third. A cluster takes
26.4 um of gates, 7.7 um of ties and, in every second cluster, a 13.9 um flop, about 150 um2 on
average. With 105 clusters the spares take about 16,000 um2, 1.9% of the placed area before
the clock tree and repair and 1.7% of the routed standard-cell area (runs r12s and r14),
within the aim of 1 to 2%.

After the routed database's ECO, the final stage (``flow/opens.tcl``) reads the
extraction and gives the pins of a spare tie net that the extractor sees in two parts a tie
of their own, and routes both nets anew. Any other net that extracts in parts stops the
stage. In release 1.2 this split spare_c064_low1, whose wire is whole in the DEF but which
sign-off's parasitics check found with four of its seven loads apart (run r12v1), and
routing it again gave the same wire.

``make spares`` (scripts/spares.tcl) reports the clusters, their mix, their share of the
standard-cell area and the used spares on the final database of the base and of the ECO. The
share is taken of every placed standard cell of the final database, fill cells left out. The
check fails when a placed gate lies more than 100 um (straight line) from the centre of the
nearest cluster, or when the share leaves 1 to 2%. It also writes the clusters' centres for
the layout picture.

Clock tree and skew schedule
----------------------------

The core tree is built from the north pin with a fanout of at most 8 (the Liberty limit), for
an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns among sinks without a
scheduled offset. The macros are detached before clock tree synthesis and reconnected to an
earlier tap of the same tree afterwards, which schedules their clock pins early.

Offsets are measured against the nominal arrival, the mean clock arrival of the core flops at
each corner. The insertion delay is the latest late arrival of a core flop at the slow corner,
and the skew is the spread of the core flops' arrivals (the latest less the earliest) among
flops without a scheduled offset, both on the routed database as ``make skew`` reports them.

The tree is built in these steps (``flow/clock.tcl`` and the tree pass of ``flow/route.tcl``):

1. Each clock pin gets a strong buffer just inside it, so the port drives one short load;
   the 187 fF of wire from the core_clk pin to the root cost 0.43 ns (run tree-1).
2. The ungated registers of each channel hang on a root buffer at the channel's mouth, which is
   one sink of the core tree. The builder's tree over the whole core reached the record
   buffer's channel through 13 buffers that ran east under the macro, back to the mouth and
   east again, 0.7 ns later than the rest at global routing (run tree-1). The strip below the
   stack gets such a root too.
3. A clock gate whose registers spread over more than 300 um gets a copy of itself for each
   region, fed from the same clock, enable and test enable, and the registers of a gate that lie in a channel get a copy of their own at
   the channel's west end. Every gate stands at the centre of its registers. The second FFT
   stage's 726 registers lie all over the die, so its single gate drove a tree of 8 levels,
   1.5 ns deep, which set the padding of the whole core tree (12 delay buffers, 1.26 ns, on
   the ungated registers' branch), and every gate's enable lost the depth of its tree from the
   cycle: -0.203 ns at the discriminator's stage 1 gate (run full7). A copy of a gate is one
   more sink of the core tree and drives a tree of two or three levels. The regions are made
   by halving the registers at the median of the longer side of their bounding box until a
   part spans at most 300 um or holds fewer than 16 registers. The copies' test enables are
   buffered with scan_en's case analysis lifted, since both modes hold it constant and no
   repair would see its slew.
4. The other ungated registers hang on one root buffer for each region of at most 300 um.
5. The tree builder clusters at most 8 sinks, with buffers at most 200 um apart, and builds a
   tree below each clock gate and root. The top tree's sinks are clustered within 200 um.
6. A clock net that still drives more than 8 loads gets a level of buffers, one for each
   part of at most 8 loads, and each gated tree's root buffer moves beside its gate.
7. The builder's own delay buffers are removed: it padded to its estimate of the deepest
   gated tree, which was far from the routed one (run tree-2). Each sink of the top tree (a
   gate or a root) whose registers arrive more than 0.25 ns ahead of the latest register is
   padded in front of it instead, by the timer's arrivals, so that the padding lands above
   the gates and their enables keep the cycle.
8. The registers of each clock net that arrive more than 0.45 ns ahead of the latest net's
   get a buffer of their own, up to three rounds on the placement's estimate; a group of more
   than four registers gets an 8x buffer, and a group of more than eight is split, because a
   weaker buffer's net had 0.30 ns of clock slew at the typical corner (run full7).
9. The macros are hung on taps of the core trunk, as below, and setup and hold are repaired.
10. On the global routes, in a session of its own, the registers are balanced again in the
    same way (up to three rounds, each followed by an incremental global route), and each
    macro branch outside the 0.5 to 0.65 ns window is resized to the pair of buffers, each
    pair timed with its nets estimated again, whose arrival is nearest the middle; a branch
    still more than 0.65 ns early gets a small buffer beside its tail for each 0.09 ns. The
    signal repair then runs in a second session on that database.
11. After detailed routing and antenna repair, the ECO stage extracts the routed wires in a
    session of its own. On them it delays each clock net whose flops arrive more than 0.55 ns
    ahead of the latest net's (when at most 40 nets are that early; more point at a late net,
    which a delay cannot mend), buffers macro inputs whose driver lies beyond the macro's far
    side at the macro's open end, repairs the electrical limits (with scan_en's case
    analysis lifted, since both modes hold it constant and the resizer would skip its nets),
    setup and hold of ``func`` with 50 ps of margin, and unroutes and routes again every net
    whose pins moved or changed. It then extracts the result and repairs the hold of
    ``shift`` in a pass of its own, extracts again and repairs the electrical limits and the
    hold of ``func`` once more (the nets that the first pass changed were timed by their
    placement, and two of them were routed around the record buffer's macro to 0.36 pF, run
    full17), routes each pass's changes, and repairs the antennas.

The clock gates were copied rather than the enables moved a cycle earlier, so the RTL is
unchanged: the copies hold the same function, and sign-off's equivalence, gate-level
simulation and LVS checks see them in the routed netlist.

At the slow corner a macro's clock-to-output is 5.28 ns. Its input hold time is 0.79 to
0.85 ns on addresses and controls and 0.93 to 1.03 ns on data (0.28 to 0.40 ns at the fast
corner), against 0.27 ns clock-to-output of a flop, so with no offset every macro input would
need 0.6 to 0.8 ns of hold delay. An early offset of 0.5 to 0.65 ns on each A_CLK and B_CLK
pays most of the address hold and gives the read path the same time back. The write path keeps
the macro's negative setup time in hand. The offset is made of buffer delay and shrinks to
about 0.25 ns at the fast corner, and a register can sit up to 0.45 ns before the latest flop
within the balance window, so every macro input, address and control as well as the 256 data
inputs (6 x 32 + 64), about 450 in all, is budgeted one or two delay cells, about 1.5% of the
cell area; hold repair places them, and the hold-buffer share stays under 8%. The FFT stage 1 loop and the per-channel read-modify-write
loops run through the macros, so an offset moves slack between the read and write halves of a
loop and never adds to it.

.. list-table::
   :header-rows: 1
   :widths: 28 16 36 20

   * - Sinks
     - Planned offset
     - Path that needs it
     - Achieved (slow, fast)
   * - A_CLK and B_CLK of the six two-port macros
     - -0.5 to -0.65 ns
     - Address and control hold at the macro, read data to its register
     - from the routed run
   * - CLK of ``u_fft_dly``
     - -0.5 to -0.65 ns
     - Same, in the FFT stage 1 loop
     - from the routed run
   * - Flops
     - none planned
     - Only where a report shows a setup path that the RTL cannot fix, each checked for hold
       at the fast corner
     - from the routed run

Every offset stays within 0.7 ns of the nominal arrival. The skew schedule table (offset, path,
achieved arrival at both corners, hold-buffer share of cell area) is written from the routed
database, and hold buffers stay under 8% of the standard-cell area.

Timing budgets
--------------

The targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the
fast corner. Setup uncertainty is 3% of each period (0.21 ns on core_clk), hold uncertainty
0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Macro read to register
     - 6.944 + 0.55 offset - 5.28 x 1.05 - 0.21 uncertainty = 1.74 ns, less flop setup and OCV
       on the clock, about 1.3 ns of wire
   * - Register to macro input
     - 6.944 - 0.55 + 0.6 negative setup = about 7 ns for at most an enable gate and the wire
       from west of the channel's mouth (up to about 800 um, buffered), so slack is ample
   * - 16 x 16 multiply
     - Two stages of about 6 ns of logic each after clock-to-output, setup, uncertainty and OCV
   * - Window compare
     - XOR and four 16-bit partial counts in stage 10, sum and threshold in stage 11, select
       ahead of the flag register in stage 12. A 64-bit count in one stage misses by 0.31 ns at
       3 fF a net. The window bits fan out to NUM_HYP compares and are buffered to a fanout of
       8.
   * - ADC pins to first register
     - 15.625 - 6.0 - 0.47 = 9.16 ns, from the pin with the adc_clk tree's insertion delay
   * - Record outputs
     - 6.944 - 3.1 - 0.21 = 3.63 ns from the clock pin, less insertion delay and clock-to-output
   * - rec_ready input
     - 6.944 - 3.5 - 0.21 = 3.23 ns to the farthest register, plus insertion delay. The port
       registers stand at the pin. The farthest are the read-ahead queue's words in the record
       channel, up to about 700 um west of the pin, which the enable reaches through the
       gates at the pin.
   * - Ring in and out
     - 50 - 20 - 1.5 = 28.5 ns each

A 16-bit prefix adder takes about 1.2 ns at the slow corner, so a stage has room for four of
them.

Sizing NUM_HYP
--------------

NUM_HYP sets the number of sync words and is the only sizing parameter. It was planned at 8 and
is allowed from 4 to 12, and throughput does not depend on it. The sizing rule sets it to
8 + round((32,000 - N8) / C), limited to 4 to 12, where N8 is the cell count at NUM_HYP 8 and C
the cost of one hypothesis. If the design is still off 32,000 cells with NUM_HYP at an end of
its range, the planned size in this specification is corrected, and no logic is added or
function cut to reach it.

The first synthesis of the whole design (run top-1) gave N8 = 55,118 cells. Between the
syntheses at NUM_HYP 8 and 4, ``corr`` falls by 2,540 cells and ``cfg_regs`` by 290, so one
hypothesis costs about 710 cells, 635 in ``corr`` (the XOR and count tree, the distance and the
select) and 72 in ``cfg_regs`` (the sync-word registers and their read-back). The totals differ
by only 2,647 cells, because the other units moved by a few tens of cells between the two runs
and ``corr``'s compare inputs changed in the same interval. The rule gives
8 + round((32,000 - 55,118) / 710) = 8 - 33 = -25, so NUM_HYP is set to 4, the default of the
RTL, the model and the test cases. The design then comes to 52,471 cells (run top-3), 20,471
more than the requirement's 32,000 at the low end of the range, and the planned size is
corrected to about 52,500 cells (see Data flow).

Demodulation limits
-------------------

The frames are not aligned to the transmitters' symbols, so a frame's lag phase mixes two
symbols, and the rectangular 1 us frame leaks neighbouring channels into each bin. The
reference model measures both effects with its exact arithmetic. In the tables the offset is
the delay of the symbol edges after the frame edges, in symbols. Es/N0 is the signal-to-noise
ratio in the 1 MHz channel, which equals the SNR of the bin. Each point is 15,840 bits of one
long burst per stream on channel 20, with random data, phase and no carrier offset.

.. list-table:: Bit error rate against frame offset
   :header-rows: 1

   * - Offset
     - 17 dB, reset settings
     - 17 dB, FB_WEIGHT 0
     - 17 dB, CFO_SHIFT 3
     - 25 dB, reset settings
   * - 0.0
     - 1.4e-1
     - 2.4e-1
     - 1.5e-1
     - 1.1e-1
   * - 0.1
     - 2.3e-1
     - 1.3e-1
     - 2.3e-1
     - 2.3e-1
   * - 0.2
     - 1.2e-1
     - 4.9e-2
     - 1.7e-1
     - 8.0e-2
   * - 0.3
     - 4.7e-2
     - 1.7e-2
     - 1.0e-1
     - 1.2e-2
   * - 0.4
     - 1.3e-2
     - 9.1e-3
     - 4.6e-2
     - 6.9e-4
   * - 0.5
     - 3.5e-3
     - 4.2e-3
     - 2.2e-2
     - below 6e-5
   * - 0.6
     - 2.3e-3
     - 7.5e-3
     - 1.4e-2
     - below 6e-5
   * - 0.7
     - 4.2e-3
     - 1.7e-2
     - 1.6e-2
     - below 6e-5
   * - 0.8
     - 1.5e-2
     - 4.1e-2
     - 2.7e-2
     - 9.5e-4
   * - 0.9
     - 4.8e-2
     - 1.1e-1
     - 6.5e-2
     - 1.5e-2

The commands were ``python3 model/sweep.py offset --threads 3`` (24 s) and
``python3 model/sweep.py offset --snr 25 --threads 3``. The reset settings are FB_WEIGHT 4 and
CFO_SHIFT 5 (SLICER 0x54). Between offsets 0.5 and 0.9 the neighbouring symbol in the frame is
the previous one, which the decision feedback removes. Below 0.5 it is the next one, which
feedback cannot know, and there a weight of 0 does better. Averaged over a uniform offset both
weights give about 6.2% at CFO_SHIFT 5 and 8.5% at CFO_SHIFT 3. Over offsets 0.3 to 0.9, where
sync words are found, FB_WEIGHT 4 gives 1.9% against 2.9% for a weight of 0, so FB_WEIGHT 4 is
kept. The limit that you can count on at 17 dB is a bit error rate below 1.5% for offsets 0.4
to 0.8 with the reset settings, and below 3% for offsets 0.5 to 0.8 with CFO_SHIFT 3. Packets
whose symbol edges fall less than 0.25 symbol after a frame edge (offsets 0 to 0.2) are mostly
missed by the sync match at any SNR, which is the cost of frames that are not aligned to
symbols.

At CFO_SHIFT 3 the carrier loop follows the data modulation as well as the carrier, and its
jitter dominates the errors at offset 0.5. ``python3 model/sweep.py settings --threads 3``
(26 s) gives, at offset 0.5 and 17 dB:

.. list-table:: Sync words found and payload bit errors against CFO_SHIFT
   :header-rows: 1

   * - CFO_SHIFT
     - Found, 0 kHz
     - Found, 75 kHz
     - Found, 100 kHz
     - Payload errors, 0 kHz
   * - 3
     - 98.0%
     - 97.3%
     - 97.3%
     - 2.3e-2
   * - 4
     - 100%
     - 99.8%
     - 98.0%
     - 9.2e-3
   * - 5 (reset)
     - 100%
     - 99.8%
     - 95.0%
     - 4.1e-3
   * - 6
     - 100%
     - 98.0%
     - 79.5%
     - 2.1e-3

A burst counts as found when its sync word has at most 4 bit errors. CFO_SHIFT 5 gives five
times fewer payload bit errors than CFO_SHIFT 3 (0.41% against 2.3%) and finds more sync words
up to 75 kHz, the carrier tolerance of Classic Bluetooth, which is why SLICER resets to 0x54.
The other reset values suit their purpose. GUARD 32 frames is well under the silence of about
250 us that follows a single-slot packet, CORR_THRESH 4 gives no false match, and ENERGY_THRESH
0x100000 is a bin amplitude of 1,024, which is a tone of 8 LSB and 24 dB under a full-scale ADC
tone.

An interferer above the wanted channel was added at several power ratios, with the wanted
signal at 8 LSB so that both fit the 8-bit ADC, ENERGY_THRESH lowered to 0x20000 for it, the
wanted offset 0.5 and the interferer's offset random
(``python3 model/sweep.py adjacent --threads 3``, 49 s). The first three columns use the reset
settings.

.. list-table:: Bit error rate of the wanted channel against an interferer, 17 dB
   :header-rows: 1

   * - Interferer over wanted
     - 1 MHz
     - 2 MHz
     - 3 MHz
     - 1 MHz, CFO_SHIFT 3
     - 2 MHz, CFO_SHIFT 3
     - 3 MHz, CFO_SHIFT 3
   * - -10 dB
     - 4.2e-3
     - 3.7e-3
     - 3.7e-3
     - 2.2e-2
     - 2.2e-2
     - 2.1e-2
   * - -5 dB
     - 6.2e-3
     - 3.5e-3
     - 3.8e-3
     - 2.6e-2
     - 2.3e-2
     - 2.2e-2
   * - 0 dB
     - 1.4e-2
     - 5.2e-3
     - 6.3e-3
     - 4.0e-2
     - 2.6e-2
     - 2.6e-2
   * - +5 dB
     - 5.4e-2
     - 1.2e-2
     - 5.4e-3
     - 8.3e-2
     - 3.3e-2
     - 2.7e-2
   * - +10 dB
     - 1.3e-1
     - 2.5e-2
     - 1.2e-2
     - 1.5e-1
     - 5.4e-2
     - 3.6e-2
   * - +15 dB
     - 2.9e-1
     - 7.8e-2
     - 3.5e-2
     - 2.9e-1
     - 1.1e-1
     - 6.3e-2
   * - +20 dB
     - 4.3e-1
     - 2.3e-1
     - 1.3e-1
     - 4.5e-1
     - 2.5e-1
     - 1.6e-1

With the reset settings, the wanted channel keeps its bit error rate below 1.5% with an
interferer at 0 dB 1 MHz away, at +5 dB 2 MHz away and at +10 dB 3 MHz away. A stronger
neighbour takes the channel over, because no window is applied to the rectangular frame.

Reference model
---------------

The model in ``model/`` is not cycle-timed. It processes a frame when its 128th sample arrives
and treats the frame as wholly out of the FFT from then on. You import it with the repository
root on the Python path (``from model.savona_rx_model import Receiver`` and
``from model import signal``), because the generator's file name would otherwise hide the
standard ``signal`` module.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Call
     - Use
   * - ``Receiver(num_hyp=4, trace=False)``
     - A receiver just out of core reset
   * - ``write_reg(address, value)``, ``read_reg(address)``
     - Register access, as the ring node would do it
   * - ``adc_word(word)``, ``adc_words(words)``
     - Words taken by the core, two samples each
   * - ``restart(emitted=128)``
     - ADC reset or gap. ``emitted`` is how many positions of the last whole frame had left
       the FFT before it, and the rest of that frame is undone.
   * - ``core_reset()``
     - Core reset. The record lists start empty again.
   * - ``channel_records(k)``
     - Words of channel k in order, TIMESTAMP as None, with ``.starts`` giving the frame number
       and output position of the flag of each START
   * - ``decision_records()``
     - (header, w0, w1, w2) of every DECISION record
   * - ``all_records()``
     - Every queued word in queue order, to check the loss flag
   * - ``frames_done``
     - Frames that wholly left the FFT since the core reset
   * - ``use_buffer(256)``, ``drain(n)``, ``room``
     - Loss is modelled only when you ask: ``use_buffer`` makes room() count queued words
       against a capacity and ``drain`` frees them as the bench takes words, or ``room`` is
       set to your own function of the word count
   * - ``fft_frames``, ``fft_inputs``, ``visits``
     - With ``trace=True``: the 128 (i, q) bins of every frame in position order, the FFT
       input samples, and one entry per visit (channel, position, E, epres, clear, valid, phi,
       c, bit, soft, cfo, window, distances, flag, hyp and more)

``model/signal.py`` makes GFSK bursts (BT 0.5, h 0.32, 1 Msym/s) on any channel with a
fractional symbol offset, a carrier offset, noise at a given Es/N0, a second transmitter at a
power ratio and an ADC offset, and packs them into ADC words. ``packet_bits`` builds the
preamble, the 64-bit sync word (bit 63 first) and the payload. ``python3 model/check_model.py``
checks the model against numpy's FFT and against packets of known content, and
``python3 model/dump.py --help`` describes the reference dumps for the unit tests.

RTL freeze
----------

The RTL is frozen at commit e4040fa, the last commit that changed ``rtl/`` or
``design.json`` (NUM_HYP 4, SLICER reset 0x54). Every routed run from full3 on, and the
sign-off from a clean checkout, is built from this RTL. A later RTL change needs a reason from
a report, a review or a failing test, and is listed here with that reason. From the freeze on,
``make ci`` also runs sign-off's coverage check.

Release 1.2 changes the RTL only as an ECO (see ECO on spare cells). The base layout is
still built from the frozen RTL, and the patch in ``eco/`` is applied to a copy under
``build/eco``. The reason is a deviation that the interface document listed in its Order and
loss section: a DECISION record refused in the cycle of a packet event gave its loss flag to a
later record, so the host counted the loss against the wrong packet. The bench run
``+test=loss_flag`` shows it on the frozen RTL.

The outline frozen with the RTL: die 1,837.84 x 1,413.72 um (2.598 mm2), core 1,817.28 x
1,391.04 um (2.528 mm2), 55.9% utilization at the floorplan and 57.4% after placement, with
55,038 placed cells (run full7).

Coverage on the frozen RTL (sign-off coverage, run full16): 97.3% of lines (1,056 of 1,085)
and 96.2% of branches (406 of 422), against 90% for each. No exclusion is configured and no
pragma switches coverage off. The branches that the benches do not reach, as listed in
sign-off's ``coverage/uncovered.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Why no bench reaches it
   * - ``adc_if`` sample FIFO overflow (the ``full`` branch)
     - The core side drains the FIFO every frame, so neither the benches nor the unit test
       fill it, and no test sets the overflow flag. This is a weakness of the tests: a case
       that holds the core side in reset while the ADC runs is not written.
   * - ``adc_if`` offset clamp at +-255 (four branches)
     - The bench's ADC samples and the running mean never differ by more than 255 codes.
   * - ``fft_twiddle`` and ``fft_twiddle_45`` rounding clamps (eight branches)
     - The bench's inputs never drive a rounded product past the word; the clamps guard
       against overflow only. No case with full-scale tones at every bin is written.
   * - ``fft_twiddle`` fourth quadrant (``default`` of the coefficient case)
     - Unreachable: the angle is the factor (at most 3) times the offset (at most SPAN - 1)
       in steps of a quarter turn over SPAN, so it stays below three quarters of a turn.
   * - ``disc_csa_tree`` zero carry (``else`` arm of the carry select)
     - Set by parameters: every instance leaves two rows at the last level, so the arm that
       ties the carry to zero is never selected.
   * - ``tracker`` truncation of a dropped packet (``REASON_LOST`` arm)
     - A truncation in the benches always meets a channel in the active state; no case
       masks or restarts a channel while it is in the drop state.

Register names
--------------

Each register of the routed netlist carries its RTL name, so that sign-off's rtl and equiv
checks pair registers by name. Synthesis reads unpacked arrays as flat vectors (memories are
macros, so no array may be inferred as one), which numbers a bit by its place in the vector:
the delay-line bit that the RTL calls ``u_fft.u_stage_3.line_q[0][11]`` was
``line_q[191]``. The rtl check paired such bits with the RTL's by its sample draw, and failed
on some draws (release 1.2's runs r13 and r14, and trials x5 and x6). Release 1.2 names them
as the RTL does. The vector holds element 0 at its top, so bit n of an array of N elements of
W bits is element N - 1 - floor(n / W), bit n mod W. The arrays are these:

.. list-table::
   :header-rows: 1

   * - Array
     - Elements N
     - Bits W
     - Registers
   * - ``u_fft.u_stage_2`` line_i, line_q
     - 32
     - 11
     - 704
   * - ``u_fft.u_stage_3`` line_i, line_q
     - 16
     - 12
     - 384
   * - ``u_fft.u_stage_4`` line_i, line_q
     - 8
     - 13
     - 208
   * - ``u_fft.u_stage_5`` line_i, line_q
     - 4
     - 14
     - 112
   * - ``u_fft.u_stage_6`` line_i, line_q
     - 2
     - 15
     - 60
   * - ``u_fft.u_stage_7`` line_i, line_q
     - 1
     - 16
     - 32
   * - ``u_packer`` stage_word, ahead_word
     - 4
     - 32
     - 256

The 1,756 registers keep their cell suffix (``$_DFF_P_``, ``$_DFFE_PP_``). Their output nets
take the same names, 1,594 of them. The other 162 are the outputs of the last element of each
FFT delay line, which keep the stage output's name (``delayed_i[b]``, ``delayed_q[b]``). The
flow also renames the 288 tie cells that it named after these registers.

- ``scripts/array_names.py`` finds, for every unpacked array, which vector bit holds element
  k, bit b, from read_slang's element drivers. It writes ``1_synth_rtl_names.v``, the
  synthesized netlist with those flops and nets renamed (sign-off's ``files.synth``), and
  ``array_names.txt``, which lists every renamed register and net. It stops on an array that
  it cannot name as the RTL does: elements that do not tile the vector, one-bit elements, a
  packed range that does not run down to 0, an unpacked range that does not start at 0, or
  an array in a generate scope. ``make array-names-test`` (in CI) runs it on a small delay
  line, whose flops must hold the bits that their names say, and on one design of each kind
  that it must refuse.
- Placement reads the netlist as synthesized. Global placement with its timing-driven repair
  places a renamed netlist differently (trial s2: the floorplans are equal, the placements
  are not), and the base layout is the start of the metal-only ECO, so it stays as built.
- The final stage (``flow/rtl_names.tcl``) renames the base's routed database by
  ``array_names.txt`` before it writes anything. It stops when a listed register or net is
  missing, or when a cell named after a register is neither its flop nor a tie cell. No
  cell, pin or wire changes, and the patched block inherits the names from the base. The
  scan chains are stitched before the rename, so the chain report that the chip team reads
  is ``reports/scan_chains_final.txt``, which lists each chain's ends by their final names.

This changes the frozen base's synthesis and final scripts, which the rule for ECOs keeps as
they are. Only names change. Trial n1 found the final netlist and DEF equal to run r14's up to
names and the order of their lines, run r15 repeated every sign-off figure of r14, and r15's
final DEF equals the DEF of its database before the rename, line for line once the names are
applied.

Hand-off views
--------------

The block is handed to the chip as a GDS, a LEF abstract, Liberty models at slow_1p08V_125C
and fast_1p32V_m40C with the arcs of ``func``, a standalone SDC for each mode, the netlist,
SPEF at both corners and the skew schedule table, all written by ``make views`` from the final
routed database. The integration notes describe each view for the chip team.

The views must agree with the routed block, which ``make check-views`` measures at both
corners against flat timing with the block's own parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Tolerance
   * - Port arcs: setup and hold of every input, clock-to-output of every output with no
       load, with the 15 fF port load (the constraints' set_load) and with 50 fF
     - 10 ps or 1% of the arc, whichever is larger
   * - Clock latency of each clock
     - 10 ps
   * - LEF size and pin shapes against the database
     - 0.005 um
   * - Port slack under the SDC views against the repository's constraints
     - 10 ps

1% is the widest tolerance that still fails a model written against the wrong reference pin
(372 arcs over at 1%, none at the slow corner at 2%). 50 fF stands for a chip's wire of about
300 um to the next block at the block's edge, and is held to the same tolerance for every
output (rec_data, rec_valid, ring_out and the scan outputs). The model lumps an output's own
wire at its driver, so it parts from the block at such a load wherever an output's register
stands far from its pin: release 1.0's rec_data outputs came out 32.6 ps short at the slow
corner and 43.4 ps at the fast (run full16).

ECO on spare cells
------------------

A logic change after the base layers are made is a metal-only ECO on the base's final
database. The base is built and signed off from the frozen RTL as before. The change itself
stands in ``eco/`` as RTL patches and a change file, and ``make eco-final`` builds the patched
block from them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - ``make eco-rtl``
     - Copies ``rtl/`` to ``build/eco/rtl``, applies every ``eco/*.patch`` and writes
       ``build/eco/design.json``, whose bench adds the ECO's runs (``+test=loss_flag``).
   * - ``make eco-synth``
     - Synthesizes the patched copy as the base is synthesized. Sign-off's equivalence
       check compares the patched layout's netlist with it, register by register.
   * - ``make eco-final``
     - Runs ``flow/spare_eco.tcl`` on the base's ``6_final.odb`` with the change file
       ``eco/loss_flag.eco``, then writes the final database, DEF, netlist and GDS of the
       patched block in ``build/eco/flow``.
   * - ``make eco-skew``, ``make eco-views``
     - Extract the patched block and write its views, which are the views delivered.

The change file names each spare that takes a function, the cell it must be, its new output
net and the nets on its inputs, and each pin that moves to a new net with the net it leaves.
The ECO script checks every spare before it changes anything, and stops with a message
beginning ``spare_eco: FAIL`` when a spare is missing, is not of the cell named, is already
used (an input off its tie or a driven output) or is named twice, when a net or pin is not in
the base, when a moved pin is not an input on the net that it leaves (or on a buffer's output
behind it), when an output net exists already, or when a spare lies more than 200 um
(Manhattan, centre of the spare to centre of the cell) from any other pin on the nets that it
joins after the change. It then moves each spare input from its tie to the named net, connects the
outputs and the moved pins, removes the wires of every net whose pins changed and routes
those nets again incrementally. Antennas are repaired by layer jumpers only, since a diode
would add a cell. No cell is added, removed, moved or resized, so the base's front-end masks
and every metal shape off the touched nets stay as made. Every used spare stays dont_touch.

The ECO has its own sign-off configuration, ``signoff/savona_rx_eco.toml``, with the locked
limits and the settings that it shares with the base (``signoff/savona_rx.common.toml``).
Its design is the patched copy with its bench, its synthesized netlist is the patched copy's,
and its ``[frozen]`` table starts from the base's final database and keeps the base layers,
the pins, their order, the outline and the clock tree. Sign-off's ``frozen`` check reports
the cells added, removed, moved and resized, which must all be 0, and the nets rerouted.
``make signoff`` signs off the base and then the ECO, each with the project's own checks, and
``make ci`` also runs the ECO configuration's lock, design and bench checks.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 55,029 in run ties-3 with shared tie cells (60,575 in run top-3 with one tie per pin)
   * - NUM_HYP
     - 4 (see Sizing NUM_HYP)
   * - Standard-cell area and utilization
     - 724,384 um2 synthesized, 783,955 um2 at the floorplan with scan flops and shared tie
       cells, 55.9% at the floorplan and 57.4% placed (run ties-3)
   * - Core and die outline
     - core 1,817.28 x 1,391.04 um, die 1,837.84 x 1,413.72 um (run ties-3)
   * - Setup and hold slack at both corners
     - Routed, release 1.2 (run r15 on 6837977, base and patched block alike, as run r14): setup
       +0.079 ns at the slow corner; hold +0.079 ns slow and +0.036 ns fast in ``func``,
       +0.063 ns fast in ``shift``. Release 1.1 (run full19): setup +0.010 ns, hold +0.046 ns slow and
       +0.011 ns fast in ``func``, +0.059 ns fast in ``shift``. Release 1.0 (run full16): setup
       +0.038 ns, hold +0.070 and +0.050 ns in ``func``, +0.062 ns in ``shift``.
   * - Skew schedule and hold-buffer share
     - run r15 after routing (``make skew``): latest core flop 2.018 ns (late arrival), skew
       0.276 ns among flops without an offset (0.140 ns at the fast corner), macro offsets
       0.439 to 0.592 ns early at the slow corner and 0.194 to 0.261 ns at the fast, hold
       buffers 1.18% of the standard-cell area (684 cells, 244 at macro inputs)
   * - Static IR drop and power
     - 0.060% on VDD and 0.084% on VSS at 94.02 mW on the workload (run r15)
   * - Routed cells and utilization
     - 56,647 placed cells with 1,576 spares, 58.1% placed; 60,950 cells and 62.2% of the core routed (run r15)
   * - Spare cells
     - 105 clusters, 1,577 cells and 15,945 um2 with the split tie, 1.69% of the
       standard-cell area, every gate within 97.9 um of a cluster's centre (run r15)
   * - Record port and synchronizers
     - record registers at their pins and 22 synchronizer pairs on one leaf net each, as in
       release 1.1 (run r15)
   * - Frame cycles and decisions per frame (workload)
     - 144.00 and 79.00 on the RTL (``scripts/run_bench.sh workload``)

The tie cells were a known cost. The floorplan of run top-3 gave each of its 6,951 tied pins
its own tie cell, 50,121 um2. About 5,130 of the pins are the reset pins of flops that have no
reset in the RTL, since every flop of the kit has an asynchronous reset pin, and about 1,730 are
the macros' BIST, write-mask, delay and unused port inputs. Placement now lets one tie cell
serve up to eight nearby pins of its constant and fence, 1,014 tie cells in all, and the core
is sized for the shared ties (run ties-3).
