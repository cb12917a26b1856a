savona_rx design review
=======================

The plan was reviewed twice before design work, from the requirements and the plan alone, and
each finding came with a case that fails. Findings O, L and B come from the
first review (ordinary operation, limits and mode changes, budgets) and R from the second.
Every finding is fixed in the specification. The last column names the testbench run
(``tb``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Frames are not aligned to symbols. With the symbol edge on the frame edge a transition
       bit has lag phase 0, and GFSK at 17 dB gives about 25% bit errors.
     - serious
     - Decision feedback from the previous soft value, weighted by FB_WEIGHT. The
       specification states the bit errors against the offset.
     - model offset sweep, tb offset_interferer
   * - O2
     - The rectangular 1 us frame leaks between channels. An interferer 2 MHz away at +20 dB
       gives about 17% bit errors.
     - serious
     - None in the logic, because the frame is the requirement's. The specification states
       the rejection at 1, 2 and 3 MHz.
     - model adjacent sweep, tb offset_interferer
   * - O3
     - Channel 39 sits on the DC bin. An ADC offset of 1 LSB adds 128(1+j) to it every frame,
       so the channel never goes idle.
     - moderate
     - DC removal by a slow running mean of I and Q ahead of the FFT (CTRL.DC_EN).
     - tb dc_offset
   * - O4
     - Ring frames cannot select a node. With a second node on the ring, a write to its
       address 0x05 also writes this block's 0x05.
     - serious
     - 4-bit hop count and a status bit in the frame, fixed node delay of 8 bits.
     - tb ring_nodes
   * - O5
     - Per-channel macros hold random words after reset, and the tracker emits records for a
       packet that never began.
     - moderate
     - Two channel valid vectors in flops (see L3).
     - tb reset_core
   * - L1
     - A reset on one side of the ring handshake makes a false transfer of held reset values,
       or lets a dropped write through.
     - serious
     - The crossing reset handshake. The node refuses accesses while the core link is down.
     - tb reset_ring, tb reset_core
   * - L2
     - An ADC reset alone moves the FIFO write pointer from Gray 0111 to 0000, and the core
       pops 11 stale words.
     - serious
     - The crossing reset handshake clears both pointer sets synchronously. Frame alignment
       restarts at the first word after the link is up.
     - tb reset_adc
   * - L3
     - Random history in ``u_soft_hist`` ("energy present, idle 0") skips the clear, and the
       first packet uses a random carrier offset.
     - serious
     - A core reset clears both valid vectors, a restart clears the second, and a first visit
       treats history as cleared and the tracker as idle.
     - tb reset_core (also on the netlist from random macro contents), tb reset_adc
   * - L4
     - The guard time counts processed frames. After a 1 ms ADC reset mid-packet, the next
       transmitter's first bin is multiplied by a 1 ms old one.
     - serious
     - A restart clears the second valid vector, and the open packet ends with END(TRUNC).
     - tb reset_adc
   * - L5
     - With rec_ready low for 300 us the record buffer fills, a START is lost, and the host
       gets DATA and END records with no START.
     - serious
     - Start only with room for START and timestamp, drop whole packets, count drops, flag the
       next record, number the DECISION records.
     - tb backpressure
   * - L6
     - Scan shift through the reset synchronizer clears every core flop in mid-shift.
     - moderate
     - reset_sync passes the pin reset in scan mode. The reset crossing is timed in func
       only.
     - scan shift simulation
   * - L7
     - The two-port macro has no conflict handling, so a FIFO that reads the entry being
       written reads garbage.
     - moderate
     - The record buffer never reads the entry written in the same cycle.
     - tb backpressure (rec_ready toggling at the empty boundary)
   * - B1
     - The correlator and a carried 64-bit window do not fit the channel of pair 2 (68,000
       against 63,000 um2), and 512 sync-word wires cross its mouth.
     - serious
     - The window is read in stage 7 and not carried. Compare trees and sync words sit west of
       the mouth, and channels hold only macro-side registers.
     - placement run
   * - B2
     - XOR and a 64-bit count in one stage miss setup by 0.31 ns at the slow corner.
     - serious
     - Four 16-bit partial counts in stage 10, sum and threshold in stage 11, select before
       the stage 12 flag. The latency stays 12 cycles.
     - placement run, tb packets (timestamp window)
   * - B3
     - The east stack with 130 um channels is 1,252 um tall against a 1,231 to 1,280 um core.
     - serious
     - Channels of 100 um make the stack 1,162 um, which is the least core height. A shorter
       core is reported before the outline is frozen.
     - floorplan run
   * - B4
     - A 16 x 16 multiply maps to about 1,022 cells, so ``disc`` alone is 8,500 to 9,000
       cells and NUM_HYP has no room.
     - serious
     - Three-multiply complex products, raised estimates, trial synthesis of ``disc`` and
       ``fft128`` first, the NUM_HYP sizing rule kept.
     - first synthesis
   * - B5
     - The early clock offset on the macros does not cover data-input hold (B_DIN needs 0.93
       to 1.03 ns, and the offset shrinks to 0.25 ns at the fast corner).
     - moderate
     - One delay cell budgeted on each of the 256 macro data inputs (about 0.7% of cell area).
     - routed run (hold at both corners, skew schedule table)
   * - R1
     - Every ring node after the addressed one also acted on a hop-0 frame.
     - serious
     - The acting node forwards the frame with hop count 15, and the ring holds at most 16
       nodes.
     - tb ring_nodes
   * - R2
     - A reset of one domain asynchronously cleared crossing flops that feed running logic
       in the other.
     - serious
     - The crossing reset handshake. The side in reset holds, the other clears synchronously
       and acknowledges, and both resume only when both are clear.
     - tb reset_core, tb reset_adc, tb reset_ring
   * - R3
     - A masked and then unmasked channel resumed its old packet and history.
     - moderate
     - A masked visit clears the channel's second valid bit.
     - tb gap_mask
   * - R4
     - After an ADC gap, old bins left in the FFT used up the channels' first visits.
     - serious
     - A gap restarts like an ADC reset, and bins of frames that did not wholly follow it
       never leave the FFT as valid.
     - tb gap_mask
   * - R5
     - A ring frame that started as the ring reset ended was misread.
     - moderate
     - After a ring reset the node ignores ring_in until it has seen 45 zero bits.
     - tb reset_ring
