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

Review of the changed specification
-----------------------------------

Design work changed the specification (the record buffer and its room rules, the crossing reset
handshake, the timestamp, NUM_HYP 4 and the sizes), and the changed specification was reviewed
again by the same rules, from the requirements and the specification alone. Each finding was
then checked against the RTL. In every case the RTL already behaved safely and the specification
was wrong or silent, so none needed an RTL change, and the specification now states exactly what
the RTL does. The last column names the test or run that covers the case, or says that none
does yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With rec_ready low and 252 words held, a DECISION record is taken, a START at position
       0 of the next frame passes the room check, the staging queue does not drain during the
       record's write, and the buffer reaches 258 words.
     - serious
     - None in the RTL. The packer's occupancy count takes the record's 4 words from the cycle
       it is taken, so the START is refused. The interface states the room rules on that count,
       the 5 words at the port side and the order within a cycle.
     - tb backpressure, packer_test.sh (buffer held full, each refusal checked against the
       backlog, no read and write of one entry)
   * - C2
     - The held side clears its pointer and drops hold at one edge, so the other side's
       synchronizer shows a mixed Gray value in the cycle that it sees hold low, and it resumes
       at once.
     - serious
     - None in the RTL. ``link_reset`` drops hold one cycle after its first clear, and the other
       side resumes one of its own cycles after it sees hold low. The specification gives the
       edge rules.
     - link_reset_test.sh (every crossing signal delayed by up to one receiving cycle, each
       resume checked against cleared registers), tb reset_adc, reset_core, reset_ring
   * - C3
     - Both domains in reset at power-on. The protocol has nobody to acknowledge, and an ADC
       hold seen before the first link-up may count in GAP_COUNT.
     - serious
     - None in the RTL. A side in reset acknowledges nothing, the side released first
       acknowledges the other's hold, and the side released second finishes at once. An ADC
       hold seen while the core side's own hold is up is not counted.
     - link_reset_test.sh (power-up, both together, released far apart), adc_if_test.py
       (power-up and both resets without a restart)
   * - C4
     - A ring reset of one node in mid-frame hands the next node the bits already sent and then
       zeros, which it takes as a whole frame, so a write stores wrong data or writes a wrong
       address.
     - moderate
     - None in the frame, which the plan fixes. ``ring_rst_n`` is one reset shared by every node,
       and a reset of one node alone during traffic is not supported, as the interface states.
     - not covered yet (ring_test.sh and tb reset_ring reset one node alone and check only
       that node)
   * - C5
     - A restart while bins are in the discriminator pipeline clears v2 at once, so those visits
       see first visits, give decision bit 0 and truncate their open packets.
     - moderate
     - None in the RTL. ``disc`` reads the valid vectors in stage 0, so a bin in the FFT output
       register in the restart's cycle or earlier keeps the bits it read, and no bin leaves the
       FFT after the pulse before the next whole frame. The pipeline table follows ``disc``.
     - not covered yet (tb reset_adc restarts with bins in flight, but its case makes no record
       in the cut positions)
   * - C6
     - A masked first visit after a core reset sets v1 and not v2, and the first unmasked visit
       reads an unwritten ``u_pkt_state`` word.
     - moderate
     - None in the RTL. A masked visit sets neither bit, so the first unmasked visit is a first1
       visit and the tracker reads the state as idle. No record ever carries the count or
       left-over bits of an idle word.
     - disc_corr_test.sh (core resets and random masks between frames, first1 and first2
       checked per visit), tracker_test.sh (first visits read as idle)
   * - C7
     - A ring write is refused for a late acknowledge with the core clock stopped, another frame
       for the node follows, and the late acknowledge is credited to it.
     - moderate
     - None in the RTL. The node refuses every frame for it while a request is open, deciding
       at input bit 5, and every frame it takes issues its own request first. The interface
       states this and the acknowledge window.
     - tb ring_nodes (core clock stopped under a write, the frame behind it refused),
       ring_test.sh (slow core clock, frames back to back with the request open)
   * - C8
     - The sizing section does not follow from the runs: 55,200 cells at NUM_HYP 8 against
       55,118 synthesized, and a hypothesis of 690 cells made of 640 and 70.
     - minor
     - Recomputed from the runs: 55,118 and 52,471 cells, about 710 cells a hypothesis (635 in
       ``corr``, 72 in ``cfg_regs``), and the rule gives -25, so NUM_HYP stays 4.
     - runs top-1 and top-3
   * - C9
     - The floorplan gives each of 6,951 tied pins its own tie cell (50,121 um2), far more than
       the macros' tied inputs need, because every flop without a reset has its reset pin tied.
     - minor
     - Stated as a known cost in the sizes section. The core size counts the ties until the
       flow shares tie cells.
     - floorplan of run top-3
   * - C10
     - The IR drop limit is written as shared with the chip, although savona_rx is one flat
       level.
     - minor
     - The specification states that the 2% per rail is the block's own limit.
     - not covered yet (no routed run)

Review of the changed floorplan and clock tree
----------------------------------------------

The routed runs changed the floorplan (a register that feeds its own input, such as an address
counter, no longer sits in a channel)
and the way the clock tree is built (the numbered steps in the specification's section "Clock
tree and skew schedule"). The changed sections were reviewed by the same rules, from the
requirements and the specification alone, with figures worked through each case. The last
column names the run that measures the case, or says that it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A channel read register at the latest arrival and a stage 3 flop west of the mouth
       0.45 ns earlier, with up to 700 um of wire out of the channel: the stage 3 path, which
       had +0.068 ns with ideal clocks, misses setup by about 0.7 ns.
     - serious
     - None in the specification: setup is repaired on the global routes with the clock tree
       as built, and the result is measured after routing. The risk stands until a routed run
       shows the path met.
     - run full7 (setup report)
   * - F2
     - A macro address register 0.45 ns early within the balance window, with the offset at
       0.5 ns (0.25 ns at the fast corner): the address input misses hold by 0.13 ns at the slow
       corner and 0.06 to 0.29 ns at the fast corner, and only the data inputs were budgeted a
       delay cell.
     - serious
     - Every macro input, address and control as well, is budgeted one or two delay cells;
       hold is repaired at both corners on the global routes.
     - run full7 (hold report, hold-buffer share)
   * - F3
     - 0.45 ns of window, 5% OCV on 2.7 ns and a change from detailed routing add up to
       0.635 ns, over the 0.6 ns skew limit.
     - moderate
     - The skew figure is the spread of the flops' mean arrivals at one corner, measured on the
       routed database by ``make skew``; OCV belongs to the timing checks, not to that figure.
       The window leaves 0.15 ns for routing. A routed spread over 0.6 ns stays open.
     - run full7 (skew schedule)
   * - F4
     - The floor of 2.25 ns and the 0.45 ns window leave no margin to the 2.7 ns insertion
       limit, and no step bounds the latest net.
     - serious
     - Open: the latest net is set by the deepest natural branch of the tree (about 2.69 ns
       at global routing in run tree-3), which trimming cannot shorten. A routed latest flop
       over 2.7 ns stays in the pending list.
     - run full7 (skew schedule)
   * - F5
     - Macro branches are tuned only on the global routes; run full1 reached 0.766 ns after
       detailed routing, over the 0.7 ns limit.
     - moderate
     - Open: a retuning ECO on the routed database is not written yet. A routed offset over
       0.7 ns stays in the pending list.
     - run full7 (skew schedule)
   * - F6
     - A scan hop from an adc_clk flop to a core flop in shift mode needs 1.8 ns of hold delay.
     - none
     - No such hop exists: each chain stays in one clock domain. The specification now says so.
     - scan shift simulation, shift-mode hold
   * - F7
     - The record pins sit at the east end of the third channel while the record registers sit
       west of its mouth; the specification did not say where their buffers go, nor whether the
       read registers may be clock-gated, and the register-to-macro budget said "no logic".
     - minor
     - Port buffers serving only the record pins join the third channel (as the flow already
       does); a gated register in a channel stays on its gate's tree; the budget counts an
       enable gate and the wire from the mouth.
     - run full7 (port timing)


Review of the clock gate copies and the hand-off views
------------------------------------------------------

Run full7 left the clock-gate enables of the discriminator's stage 1 short of setup and the
core tree over its insertion target, so the clock tree steps changed again (copies of a wide
clock gate for each region, regional roots for the ungated registers, padding by the timer
above the gates), and the hand-off views were specified. The changed sections were reviewed
by the same rules, from the requirements and the specification alone. Run full10 (933695b) is
the first routed run with the copies.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The second FFT stage's enable fans out to some 35 copies spread over the die, and each
       copy still takes its own tree's depth out of the cycle; no budget covers an enable.
     - serious
     - Every copy's enable is a clock-gating check that the repairs and sign-off time at every
       corner. The copies cut the depth below a gate from up to 1.5 ns to 0.5 to 0.7 ns. The
       FFT stage enables fell from about 2.7 ns of slack to about 0.4 ns before repair, and
       stay positive.
     - run full10 (setup at the slow corner +0.073 ns, no enable among the worst paths)
   * - G2
     - The regions are not defined, and two registers 1 um apart can fall on different copies
       padded apart, up to the whole skew window.
     - moderate
     - The specification now defines a region: the registers are halved at the median of the
       longer side of their bounding box until a part spans at most 300 um or holds fewer than
       16 registers. Registers of different copies are balanced like any others, and a short
       path between them gets its hold repaired at both corners.
     - run full10 (hold at the fast corner, hold-buffer share)
   * - G3
     - Padding only delays early sinks, and nothing corrects the tree after detailed routing,
       where the spread grew from 0.42 ns on the global routes to 0.63 ns.
     - serious
     - The ECO now delays each clock net whose flops arrive more than 0.55 ns ahead of the
       latest on the extracted wires, before its repairs, when at most 40 nets are that early.
       A clock buffer that the builder put on the stack is now moved to the nearest free side
       of the macro instead of the stack's west edge, which had made one net 0.06 ns later
       than the rest (run full10). Insertion delay is the latest late
       arrival of a core flop, and skew is the spread of the core flops' arrivals, both as
       ``make skew`` reports them.
     - the final run (skew schedule)
   * - G4
     - The offsets are tuned on global routes only, and the window is only 0.05 ns from the
       0.7 ns limit.
     - moderate
     - The offsets are measured after routing at both corners in the skew schedule table; the
       0.5 to 0.65 ns window is an aim and the 0.7 ns limit the rule.
     - the final run (skew schedule table)
   * - G5
     - No step said which modes hold repair covers; run full7 left -0.091 ns in ``shift`` at
       the fast corner.
     - serious
     - The ECO repairs ``func`` and then, in a pass of its own on the extracted result, the
       hold of ``shift``, and routes each pass's changes.
     - run full10 (shift hold +0.054 ns at the fast corner)
   * - G6
     - The netlist has up to 35 gate cells where the RTL has one; the equivalence check must
       match them, and LVS cannot catch a wrong copy.
     - moderate
     - Sign-off's equivalence check and gate-level simulation pass on the routed netlist with
       the copies; LVS compares the layout with that netlist.
     - run full10 (equiv, gatesim, lvs)
   * - G7
     - The two flops of a synchronizer could fall on different roots, and a hold buffer
       between them shortens the settling time.
     - moderate
     - Not fixed in the flow: the synchronizer flops are ungated and adjacent, so they fall in
       one region, but no step keeps them on one net. Sign-off's crossings check passes.
       ``make sync-pairs`` fails when any cell lies between the two flops of a pair (seen
       failing on a copy of the final database with a buffer in front of
       u_adc_rst.stage2) and reports the split pairs: on full16's database 8 of 20 pairs sit on
       two leaf clock nets, the capturing flop at most 29 ps early, no pair has a cell between
       its flops, and the least setup slack of a pair is 5.922 ns at the slow corner.
     - run full16 (crossings), run sync-1 (pair check on full16's database)
   * - G8
     - The power of the extra gates is not estimated.
     - minor
     - Sign-off measures the power on the workload after routing.
     - run full10 (power)
   * - G9
     - The view tolerances are two-sided, the 1% figure sits near the size of a known fault, the
       rec_data arcs at 50 fF are exempt, and the Liberty views carry no shift arcs.
     - moderate
     - The check holds every arc to 10 ps or 1% at no load and 15 fF, the port load that the
       specification gives; a 50 fF load is outside it. The LEF check compares obstructions and
       layers as well as the pins. Shift mode is timed flat from the netlist, the SPEF and the
       shift SDC view, as the integration notes say; no shift Liberty view is built.
     - check-views in the final run

Review of the record port placement and the synchronizer pairs
--------------------------------------------------------------

Release 1.1 changed the layout only: the record port's registers moved to their pins, the two
flops of each synchronizer were stacked and joined on one leaf clock net, and the view check
began to hold the arcs at 50 fF. The changed sections (Port registers in Floorplan, the
synchronizer paragraph of Clocks and crossings, and Hand-off views) were reviewed from the
requirements and the changed specification alone, by working concrete cases through them. The
review found two errors, six gaps and three wording faults, and passed fourteen cases,
among them the count of port registers and select buffers, the room in the record channel, the
record output budget and the fanout limit of the join. Run full18 is the first run with every
fix below, and run full19 the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The East stack row still allows in a channel only the macros' registers and their
       drivers, and sends a register that feeds its own input west of the mouth, which the
       port registers at the record channel's east end break.
     - serious
     - The row now names the record port's cells as the record channel's exception, since
       their loops close at the pins and cross no macro. The floorplan check exempts exactly
       the cells that the flow puts there.
     - ``make check`` and the floorplan check of run full19
   * - P2
     - With both leaf nets full, the trade picks the first net's flop nearest the second
       net's driver, which is usually the pair's own first flop, so the pair stays split; with
       both nets full of synchronizer flops any trade splits another pair.
     - serious
     - The trade takes only a flop that belongs to no synchronizer, and the flow stops when
       there is none. The text says so.
     - run full19 (``make sync-pairs``)
   * - P3
     - A join can put a fifth flop on a leaf buffer weaker than 8x, which the balancing rule
       forbids because such a net reached 0.30 ns of clock slew.
     - moderate
     - The join now makes such a buffer an 8x buffer, as the balancing does.
     - run full19 (sign-off's clock pin slew)
   * - P4
     - A pair still on two leaf nets when hold repair runs can get a delay cell between its
       flops, which a later join leaves in place.
     - moderate
     - The join runs right after the builder's tree, ahead of the balancing and every repair,
       and again after the routing stage's balancing; the text says where. ``make
       sync-pairs`` fails a pair with a cell between its flops and now reports each pair's hold
       slack at the fast corner.
     - run full19 (``make sync-pairs``)
   * - P5
     - The count of 20 pairs is not derived, and the crossings that the specification
       describes need 21 with the reset synchronizers.
     - moderate
     - Working the count found the fault behind it: the two one-bit synchronizers of the ring
       node's request and acknowledge toggles name their first flop without an index, and the
       pair check of release 1.0 and the first trial of this release did not find them. The
       flow and the check now find 22 pairs, and the specification lists them.
     - run full19 (22 pairs)
   * - P6
     - The 50 fF tolerance applies to ring_out and the scan outputs, which the placement rule
       does not cover.
     - moderate
     - The specification states that the view check holds every output at 50 fF, so a
       register that drifts from those pins fails it, and why the rule covers the record port.
     - run full19 (``make check-views``)
   * - P7
     - The 15 fF and 50 fF loads and the 50 um limit have no source, and no check is named
       for the placement rule.
     - minor
     - 15 fF is the constraints' port load, 50 fF stands for about 300 um of chip wire, and
       the 50 um limit leaves about 2 ps of the release 1.0 error. The floorplan check fails
       a record register more than 60 um from the core edge, and ``make record-port`` reports
       each pin's wire.
     - run full19 (floorplan check, record port report)
   * - P8
     - Sizes and results still give release 1.0's figures.
     - minor
     - The table gives run full19's.
     - run full19
   * - P9
     - Release 1.0's model error at 50 fF appears as two different figures.
     - minor
     - Both sections give 32.6 ps at the slow corner and 43.4 ps at the fast (run full16).
     - 
   * - P10
     - The rec_ready budget names the first register, while the binding path runs to the
       read-ahead queue in the record channel.
     - minor
     - The row names the farthest register.
     - run full19 (setup)
   * - P11
     - The tolerance row gives output loads for setup and hold arcs.
     - minor
     - The row gives the loads for clock-to-output arcs only.
     - 

Review of the spare cells and the loss-flag ECO
-----------------------------------------------

Release 1.2 put spare cells into the base layout and made the loss-flag change as a metal-only
ECO on them. The changed sections (Spare cells in Floorplan, ECO on spare cells, the last
paragraph of RTL freeze, and the interface document's Order and loss) were reviewed from the
requirements, the changed specification, the patch and the change file alone, by working
concrete cases through them. The review found one error, four gaps and three wording faults.
It passed the gate-level change against the patched RTL in all 24 reachable combinations of
loss, decision_commit, decision_refuse, event_push and event_lost, the new interface rule in
every combination of a taken or refused DECISION record, a queued or refused event and a
pending flag, the lattice arithmetic, and small gate ECOs such as an added AND or OR term, an
inverted select and a changed compare bit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The change uses spare_c021, which release 1.1's layout does not hold, so release 1.2
       cannot be a metal-only change of a chip built from release 1.1.
     - major
     - Intended: release 1.2 is a new base with spares, built and signed off from the frozen
       RTL, and the ECO is metal-only on that base. Spare cells says so, and the integration
       notes tell the chip team.
     - runs r12s and r14 (base sign-off, ECO frozen check)
   * - S2
     - A spare flop has no scan input and a tied clock and reset, so an ECO that uses it
       changes the clock tree, takes a bit out of scan and may need a constant 1.
     - moderate
     - Spare cells states that using a flop is a clock tree change listed in the ECO's
       sign-off configuration and leaves that bit out of scan, and that a spare inverter on
       its tie gives a constant 1. The loss-flag ECO uses no flop.
     - runs r12s and r14 (``clock_tree`` kept)
   * - S3
     - A register stage of three bits or more has too few spare flops within reach.
     - moderate
     - Spare cells states that the spares cover single-bit register stages, and that a wider
       one needs a base change.
     - 
   * - S4
     - The reach of the spares is Euclidean at the lattice, the ECO's limit is Manhattan, and
       the metric of the 100 um check was not stated.
     - minor
     - Spare cells gives the check as a straight-line distance, and ECO on spare cells gives
       the 200 um limit as Manhattan from the spare to every other pin of the nets it joins.
     - ``make spares``, runs r12s and r14
   * - S5
     - Could a bad change file pass the ECO script's checks (an output net that exists, a
       moved pin that is not on its net, a misspelled net, a pin the cell lacks)?
     - moderate
     - The script stops on each of these before it changes the database (ECO on spare cells
       lists the checks), and on a cell added, removed, moved or swapped after routing.
     - ``make eco-faults`` (runs r12a-1, r12s and r14)
   * - S6
     - The [frozen] figures do not show a swap to another cell of the same width, or nets
       rerouted beyond the change.
     - minor
     - base_layers compares every cell and its place, and the ECO script fails on a swapped
       master. Sign-off's nets_rerouted is compared with the nets that the script touched.
     - runs r12s and r14 (frozen)
   * - S7
     - "As the reference model does" holds only in the same cycle, since the model orders
       frame f's DECISION record ahead of frame f + 1's records.
     - moderate
     - Order and loss claims agreement with the model in the same cycle only, and says that
       the flag is checked against the port's order.
     - bench run loss_flag
   * - S8
     - RTL freeze still said no change was made, channels did not list spare clusters, and the
       share's denominator was not stated.
     - minor
     - Each is corrected.
     - 

Review of the register names
----------------------------

Release 1.2 renamed the registers of the RTL's unpacked arrays in the synthesized netlist for
sign-off and in the final databases (Register names in the specification, and the paragraph
on register names in the integration notes). The changed text and its scripts were reviewed
from the requirements and the changed specification alone, by working cases through them in
Yosys and Python on small designs and on the full RTL's readings; OpenROAD and sign-off were
not run for the review. It found two gaps in the documents, three faults of the scripts on
inputs that the RTL does not hold yet, one fault of a report and one wording fault. It passed
the element order for both directions of the unpacked range, the counts (1,756 registers,
1,500 in the FFT and 256 in the packer, and 1,594 nets, since the last element of each of
the twelve delay lines keeps the stage output's net names, 162 nets), a single-element array,
two instances of one module, the stop on arrays whose elements do not tile their vector, a
second rename of a renamed database, and every file downstream that could name a register.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The integration notes' sign-off status and the README still described the rtl row that
       the change removed, and the README's example pair (line_q[14][11] against
       line_q[179]) used the wrong element order.
     - moderate
     - Both are rewritten from the new run, and the example is taken from the rule.
     - run r15
   * - N2
     - The specification gave one example name, so a chip script could not convert
       u_packer.ahead_word[97] (ahead_word[0][1]) or u_fft.u_stage_2.line_i[33]
       (line_i[28][0]), and did not say which nets keep their names.
     - moderate
     - Register names gives the rule, a table of the arrays, the 162 nets that keep the stage
       output's names and the 288 tie cells.
     - ``make array-names-test`` (the rule on a small array)
   * - N3
     - The script misnamed arrays that it claimed to cover: one-bit elements (single[k][0]
       for single[k]), a packed range [4:1] or [0:3], and it skipped an array in a generate
       scope.
     - minor
     - The script stops on each of these, on an unpacked range that does not start at 0, and
       names only arrays that it can name as the RTL does.
     - ``make array-names-test`` (six designs; seen failing with the one-bit stop removed)
   * - N4
     - The final stage counted only flops, so a listed net missing from the database, a
       renamed cell of another kind, or a run without the list passed unseen.
     - minor
     - The list carries every renamed register and net; the final stage stops on a missing
       one, on a renamed cell that is neither a flop nor a tie cell, and when the list is not
       given (the patched block says ``inherited``).
     - fail-once runs in the run record of release 1.2 (trial n2)
   * - N5
     - The scan chain report is written before the rename, so a chain end in an array is
       listed by a name that the delivered netlist lacks; the record-port and sync-pair
       reports could read another stage's database against 6_final's extraction.
     - minor
     - The final stage writes reports/scan_chains_final.txt by the final names, and the two
       reports read 6_final alone.
     - run r15
   * - N6
     - The change edits the frozen base's synthesis and final scripts, which the rule for ECOs
       keeps as they are, and the base's final databases are no longer release 1.2's earlier
       ones.
     - minor
     - Register names states the change and why only names move; the base is built and
       signed off again from one commit.
     - runs n1 and r15
   * - N7
     - The integration notes said that no view names these registers, though the netlist and
       SPEF are views, and a synthesis comment gave an untraced cause for the changed
       placement.
     - minor
     - Both are reworded.
     - 
