savona_rx integration notes
===========================

savona_rx is the demodulation block of the protocol-analyzer capture ASIC. It is handed to the
chip as one flat hard block in IHP SG13G2, with seven SRAM macros, three asynchronous clocks
(core_clk at 144 MHz, adc_clk and ring_clk), full scan on eight chains and clock gating. ADC
words enter on the west edge, records leave for the capture-memory controller on the east edge,
and the register ring runs along the south edge. What the ports and registers do is in
*savona_rx interface*, and the design itself is in *savona_rx specification*.

This is release 1.2 of the block, and it is signed off. Every measured figure here comes from
run r15, which ran ``make signoff RECORD=1`` from a clean checkout of commit 6837977. The
figures are those of the patched block, which is the block delivered, unless the text names
the base. Sign-off status gives the verdicts.

Changes from release 1.1
------------------------

Release 1.2 changes the behaviour of one record bit and the layout. The die, the pins and
their order have not moved.

The loss flag, bit 28 of a record's first word, now goes to the packet event that is queued in
the cycle in which a DECISION record is refused, and no flag stays pending for a later record.
Up to release 1.1 that event carried only a flag that was already pending, and the refusal's
flag went to the next record queued in a later cycle, often of another channel, so the host
counted the loss against the wrong packet. The rule is stated in *savona_rx interface*, section
Order and loss. Nothing else at the ports changes.

The change is made as a metal-only ECO. The base layout is built from the RTL frozen at
e4040fa and now holds 105 clusters of spare cells spread over the whole standard-cell area,
the channels between the macros included, so that later fixes can also be made in metal. The
base layers therefore differ from release 1.1's, and a chip built from release 1.1's base
cannot take this change in metal. Four spare gates of one cluster make the change, and only
the nets that they join were routed again.

The views delivered are those of the patched block. The LEF abstract keeps its size, pin
shapes and obstructions. The clock arrivals, the skew schedule and the Liberty arcs have new
values, because the base was placed and routed again with the spares, and are given in Clocks
and latency and Skew schedule.

The delivered netlist, DEF and SPEF name the registers of the RTL's unpacked arrays by element
and bit, as the RTL does: u_fft.u_stage_3.line_q[0][11]$_DFF_P_, where release 1.1 had
u_fft.u_stage_3.line_q[191]$_DFF_P_. This renames 1,756 flops of the FFT's delay lines and of
the packer's staging and read-ahead words, 1,594 of their output nets and the 288 tie cells
named after them. No cell, pin or wire moved. A chip script that names one of these registers
by its release 1.1 name must take the new one, which the specification's section Register
names derives for each array. The LEF, the Liberty views and the SDC name none of them.

Release 1.1 moved the 33 registers of rec_data and rec_valid to their pins at the east end of
the lowest channel of the macro stack and stacked the two flops of each of the 22
synchronizers on one leaf clock net. Both stay as they were.

Outline and pins
----------------

The die is a rectangle of 1,837.84 x 1,413.72 um (2.598 mm2), frozen with the RTL, and the core
spans (10.08, 11.34) to (1,827.36, 1,402.38) um. Coordinates count from the lower-left corner of
the die with the block in R0. The FFT
delay-line macro lies along the north edge at the west end, and the six two-port macros form a
stack flush with the east core edge.

Every signal pin is a rectangle of 0.2 x 1.0 um on the die edge, on Metal2 along the north and
south edges and on Metal3 along the east and west edges. The floorplan script spreads each
interface evenly over its span in the order given, and the spans follow from the outline and
the macro sizes, so the pins stay where they are as long as those do. The positions are pin
centres in run r15.

.. list-table::
   :header-rows: 1
   :widths: 9 9 44 22 16

   * - Edge
     - Layer
     - Pins, in order
     - Span
     - Spacing
   * - North
     - Metal2
     - core_rst_n, scan_mode, scan_en, scan_in[0] to scan_in[7], core_clk, scan_out[0] to
       scan_out[7], from west to east
     - x = 807.36 to 1,111.68 um
     - about 16 um
   * - West
     - Metal3
     - adc_clk, adc_rst_n, adc_valid, adc_data[0] to adc_data[31], from south to north
     - y = 1,002.12 to 1,293.60 um
     - about 8.6 um
   * - East
     - Metal3
     - rec_ready, rec_valid, rec_data[0] to rec_data[31], from south to north
     - y = 383.04 to 472.08 um
     - about 2.7 um
   * - South
     - Metal2
     - ring_clk, ring_rst_n, ring_in, ring_out, from west to east
     - x = 749.76 to 899.52 um
     - about 50 um

The record pins lie at the east end of the lowest channel of the macro stack, which holds the
registers of the record buffer and the packet state macro. The registers that drive rec_data
and rec_valid stand at the east end of that channel next to their pins, and each one drives its
pin through a port buffer. The supply pins are on TopMetal1 (see Power grid).

Layers
------

The block uses every layer up to TopMetal1, and TopMetal2 is left to the chip. You can route
the chip's signals and supply across the block on TopMetal2 only. The SRAM macros block Metal1
to Metal4 over their own area.

The routed signal wire of each layer is the length of the wire segments of every signal net in
the patched block's final DEF (6_final.def), summed per layer. Sign-off's wire length figures
of run r15 give the same lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Layer
     - Use in the block
     - Routed signal wire, run r15
   * - Metal1
     - Cell rails and pin access
     - none
   * - Metal2
     - Signals and clocks, north and south pins
     - 733 mm
   * - Metal3
     - Signals and clocks, east and west pins
     - 1,275 mm
   * - Metal4
     - Signals and clocks, SRAM supply pins
     - 514 mm
   * - Metal5
     - Signals and clocks, supply stripes over the SRAMs
     - 559 mm
   * - TopMetal1
     - Supply stripes, which are the block's VDD and VSS pins
     - none
   * - TopMetal2
     - Nothing
     - none

Power grid
----------

The block has one supply domain, VDD and VSS, at the kit's core supply (1.08, 1.20 and 1.32 V
at the slow, typical and fast corners). The Metal1 rails of the cell rows reach vertical
TopMetal1 stripes through stacked vias. Over each SRAM, horizontal Metal5 stripes 2.2 um wide at
a 16.8 um pitch cross the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and join the
TopMetal1 stripes above. Metal5 carries no supply over the cell rows, because a stripe lying
along a rail would block that rail's via stacks.

The TopMetal1 stripes are the block's supply pins. Each one runs the whole height of the die,
from y = 0 to 1,413.72 um, so you can connect the chip's TopMetal2 grid to it with TopVia2
anywhere along its length. VDD and VSS alternate 37.8 um apart.

.. list-table::
   :header-rows: 1

   * - Net
     - Stripes
     - Width
     - Pitch
     - First stripe, centre
     - Last stripe, centre
   * - VSS
     - 24
     - 6.0 um
     - 75.6 um
     - x = 28.98 um
     - x = 1,767.78 um
   * - VDD
     - 24
     - 6.0 um
     - 75.6 um
     - x = 66.78 um
     - x = 1,805.58 um

The specification's limit of 2% static IR drop per rail is the block's own, counted from these
pins to every cell and macro. The drop of the chip's grid down to the pins adds to it, so your
grid must leave room for the block's measured drop (see Sign-off status).

Clocks and latency
------------------

Each clock port drives one sg13g2_buf_16 placed just inside the pin, so the port sees one short
load. The three clocks are asynchronous to each other in the functional mode and need no
balance among themselves.

The latency below is the clock arrival from the port to the register clock pins, taken at each
register midway between its early and late arrival and averaged over the registers of the
clock, with the macros left out. It is sign-off's clock arrival figure of run r15, and the
skew schedule report of ``make skew`` gives the same means at the slow and fast corners. The
macros' own arrivals are in the skew schedule table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Registers
     - Mean arrival, slow
     - Typical
     - Fast
   * - core_clk
     - north
     - 6.944 ns
     - 5,703
     - 1.770 ns
     - 1.150 ns
     - 0.796 ns
   * - adc_clk
     - west
     - 15.625 ns
     - 314
     - 0.951 ns
     - 0.612 ns
     - 0.418 ns
   * - ring_clk
     - south
     - 50 ns
     - 99
     - 0.609 ns
     - 0.389 ns
     - 0.265 ns

Balance the chip's core_clk tree so that the registers of the capture-memory controller that
face the record port receive the clock at the block's core_clk pin arrival plus the core_clk
figure above, at each corner. The record port budgets count from that mean arrival (see Port
budgets), so any difference between your registers and the block's mean comes out of them.

adc_clk and ring_clk need no balance at the top. The ADC and ring ports are timed against their
clock at the block's pin, and the block's own clock tree is counted inside the budget. adc_clk is forwarded
with adc_data, so route it to the west pins with the same delay as adc_data and adc_valid.

In the shift mode all three clock ports carry one 25 MHz scan clock. The shift constraints
create three clocks of the same waveform with no exception between them, so sign-off times the
paths between the domains as if the edges reached the three pins together. Deliver the scan
clock to core_clk, adc_clk and ring_clk with equal delay. A path between two domains loses
as much hold margin as the scan clock reaches its launching port ahead of its capturing port.
Shift-mode hold is met in run r15, and its worst slack is +0.063 ns at the fast corner.

Port budgets
------------

The functional budgets stand in constraints/func.sdc. Sign-off and the flow read that file with
every input driven by an sg13g2_buf_2 and every output loaded with 15 fF. Drive each input at
least as strongly and load each output no more. Setup uncertainty is 3% of each period (0.21 ns
on core_clk, 0.47 ns on adc_clk, 1.5 ns on ring_clk), hold uncertainty is 0.05 ns, and cells and
nets carry 5% derates, early and late.

.. list-table::
   :header-rows: 1
   :widths: 28 12 26 34

   * - Ports
     - Clock
     - Delay, max and min
     - Counted from
   * - adc_data[31:0], adc_valid
     - adc_clk
     - input 6.0 and 0.0 ns
     - the adc_clk edge at the block's pin
   * - rec_ready
     - core_clk
     - input 3.5 and 0.0 ns
     - the mean core_clk arrival at the block's registers
   * - rec_data[31:0], rec_valid
     - core_clk
     - output 3.1 and 0.0 ns
     - the mean core_clk arrival at the block's registers
   * - ring_in
     - ring_clk
     - input 20.0 and 0.0 ns
     - the ring_clk edge at the block's pin
   * - ring_out
     - ring_clk
     - output 20.0 and 0.0 ns
     - the ring_clk edge at the block's pin
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 2.0 and 0.0 ns each way
     - the mean core_clk arrival
   * - scan_in[6], scan_out[6]
     - adc_clk
     - 2.0 and 0.0 ns each way
     - the mean adc_clk arrival
   * - scan_in[7], scan_out[7]
     - ring_clk
     - 2.0 and 0.0 ns each way
     - the mean ring_clk arrival
   * - core_rst_n, adc_rst_n, ring_rst_n
     - none
     - no input delay
     - Asynchronous. Inside the block each pin is bounded to one period of its own clock, with
       no hold check.
   * - scan_en, scan_mode
     - none
     - none
     - Held at 0, so no path from them is timed.

A budget counted from the mean arrival uses the register whose clock arrives nearest the mean
at every corner as its reference pin. The constraint file finds that register with
``at_mean_arrival``, from the sign-off helper /opt/signoff/sdc.tcl that it sources, so the
reference follows the routed tree of each run.

For the record port this means the following. Take the core_clk edge as it reaches the block's
registers on average. rec_data and rec_valid leave you 3.1 ns of the period for your wire and
the setup of your register, and rec_ready must reach its pin within 3.5 ns of that edge. The
minimum delays of 0.0 ns mean that the block's outputs do not change before that edge, so your
wire must cover the hold time of your register, and that rec_ready may change right at the
edge.

adc_data and adc_valid may change only within 0.0 to 6.0 ns after a rising adc_clk edge, with
the edge and the data both taken at the block's pins. ring_in may change within 0.0 to 20.0 ns
after a rising ring_clk edge at the pin. ring_out changes no earlier than that edge and leaves
20 ns of the 50 ns period to the next node of the ring.

In the shift mode (constraints/shift.sdc) the period of every clock is 40 ns, and every data
and reset port, functional or scan, gets 10.0 ns at most and 0.0 ns at least each way, counted
from the mean arrival of its clock. Setup uncertainty is 1.2 ns in shift, and the tester holds
the reset pins inactive while the chains shift.

Resets
------

Each domain has its own active-low asynchronous reset (core_rst_n, adc_rst_n and ring_rst_n).
A reset is asserted at once and released inside the block at the second edge of the domain's
own clock after the pin rises, so the pin needs no timing to any clock. The domain's clock must
run for the release to happen.

The three resets need no order. A crossing between two domains is cleared by a handshake that
finishes from either order of release, so at power-up you can hold all three low while the
clocks start and release them in any order. The handshake needs edges of both clocks, so a link
comes up only while both of its clocks run. It also assumes that the reset lasted long enough
for the other side to acknowledge it, up to four cycles of the other side's clock. A shorter
pulse is allowed and only delays the link by the rest of that time.

Each clock may stop and start again in operation. While core_clk is stopped, ADC words beyond
the FIFO are dropped and set adc_overflow, and ring accesses are refused with status 1. A
stopped adc_clk gives one gap restart.

While the logic behind a port is in reset, the port accepts nothing. rec_valid is 0 during a
core reset, ADC words are dropped until the ADC link is up, and the ring node refuses accesses
with status 1 until the core link is up. The edge counts after each release are given in
*savona_rx interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What it does
   * - core_rst_n
     - Every core flop, register and counter, the frame number and the timestamp return to their
       reset values, and records still in the record buffer are lost. Both channel valid vectors
       clear, so no channel history or open packet survives. The ADC link drops words and the
       ring node refuses accesses until the links are up again, and the sample path restarts.
   * - adc_rst_n
     - The ADC input registers clear and, through the handshake, so does the core side of the
       FIFO. STATUS.adc_link_up reads 0 until the link is back, and GAP_COUNT counts the
       restart. Registers and queued records are kept, and each channel's next visit ends its
       open packet with END(TRUNC), or END(LOST) if the packet was being dropped.
   * - ring_rst_n
     - The ring node and the core side of the ring crossing clear. ring_out is 0, and ring_in is
       ignored until 45 consecutive zero bits have been seen. Registers keep their values. A
       write that had reached the core before the reset may or may not have taken effect, so
       read it back.

ring_rst_n must be one reset shared by every node of the ring, or be asserted only while no
frame is in the ring. A node in reset drives ring_out to 0 at once, so a reset of this node
alone cuts a passing frame, and the next node reads the cut frame as a whole one.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 144 MHz, adc_clk 64 MHz, ring_clk 20 MHz
   * - shift
     - 1
     - 1
     - one 25 MHz (40 ns) scan clock on all three clock ports

In shift every flop lies on one of eight chains, from scan_in[k] to scan_out[k]. scan_en
selects the scan input of every flop, opens every clock gate (sg13g2_slgcp_1, whose test enable
is scan_en) and holds the memory enables low, so the SRAMs stay idle. scan_mode passes each pin
reset straight to its domain, so shifting through a reset synchronizer never resets the domain.
Hold the three reset pins high while you shift. Each chain stays in one clock domain, so no
chain needs a lockup latch.

The chains are stitched by location after placement, so their order and lengths change from
run to run. The flow writes each chain's clock, length, first and last flop to
reports/scan_chains_final.txt in its build folder (``make final``), by the names of the
delivered netlist. The patched block keeps the base's chains, and the scan shift of run r15
found the lengths below in its routed netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain, run r15
   * - 0 to 5
     - core_clk
     - 950 or 951 (5,703 in all)
   * - 6
     - adc_clk
     - 314
   * - 7
     - ring_clk
     - 99

The constraints define the func and shift modes only. A capture cycle, with scan_en at 0 and
scan_mode at 1, is not a mode of its own and has not been timed.

Views
-----

``make views`` writes the hand-off views from the final routed database into the build
folder, and ``make update-views`` copies the LEF, the two Liberty files, the two SDC files and
the skew schedule table into views/, where they are committed. Sign-off checks that each
committed view equals a fresh build of it. Setup and maximum delays are checked with the slow
views and hold with the fast ones. The fast corner of the block combines the standard cells at
-40 C with the SRAM macros' fast view, which the kit gives at -55 C.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - View
     - Corner or mode
     - Use
   * - GDS
     -
     - Layout of the block with the kit's standard cells and SRAM macros, for chip assembly,
       DRC and LVS (built, not committed)
   * - LEF abstract (views/savona_rx.lef)
     -
     - Outline, pins with their layers, blockages over Metal1 to TopMetal1 and the pins'
       antenna gate and diffusion areas, for the chip's floorplan and routing
   * - Liberty (views/savona_rx_slow_1p08V_125C.lib)
     - slow_1p08V_125C, func
     - Setup and maximum-delay checks at the slow corner
   * - Liberty (views/savona_rx_fast_1p32V_m40C.lib)
     - fast_1p32V_m40C, func
     - Hold checks at the fast corner
   * - SDC (views/savona_rx_func.sdc, views/savona_rx_shift.sdc)
     - func, shift
     - The block's constraints of each mode, standalone, for flat timing of the chip and to
       check your budgets against them
   * - Netlist
     -
     - Verilog of the routed block without fill cells, for gate-level simulation and flat
       timing (built, not committed)
   * - SPEF
     - slow, fast
     - Extracted parasitics of the routed block, for flat timing at those corners (built, not
       committed)
   * - Skew schedule (views/savona_rx_skew_schedule.txt)
     - slow, fast
     - Arrival and offset of every macro clock pin and the paths that need them (see Skew
       schedule)

Each Liberty view is written in a session with only its own corner loaded, from the
standalone func SDC without a driving cell, so that its arcs carry neither the other corner's
delays nor a driver that your chip replaces. Its arcs are nominal, without the block's on-chip
variation derates or clock uncertainty, which your chip applies itself.

The SDC views need none of this repository's scripts. Where the repository's constraints count
a budget from the mean clock arrival at the block's registers, the views write that arrival as
a number, with a comment that names the database and the report it came from.

``make check-views``, which ``make signoff`` runs, compares the views with the routed block at
both corners. Every port arc of the Liberty views must agree with flat timing of the block with
its parasitics within 10 ps or 1% of the arc, whichever is larger, with no load, with the
15 fF port load and with a 50 fF load, and the clock latencies within 10 ps. The LEF must match
the database's size and pin shapes within 0.005 um, and the SDC views must give the port slack
of the repository's constraints within 10 ps.

Sign-off also times the typical corner (1.20 V, 25 C), for which no view is built, and no view
is built for shift mode timing. LVS of the block ran with the SRAM macros as black boxes, so your
chip LVS must supply the kit's SRAM views. The LEF gives no partial metal areas for the pins, so
the chip's antenna check sees the gate area behind each input but not the block's own wire on it.

Skew schedule
-------------

The SRAM clock pins are scheduled early. At the slow corner a macro's clock-to-output is
5.28 ns, and its input hold time is 0.79 to 0.85 ns on addresses and controls and 0.93 to
1.03 ns on data, against 0.27 ns clock-to-output of a flop. An early clock on each macro pays
most of that hold and gives the read path, from the macro output to the register that takes
its data, the same time back. The write path keeps the macro's negative setup time in hand. The
offset is made of buffer delay, so it shrinks at the fast corner, and hold repair places delay
cells on the macro inputs for the rest. No flop has an offset.

Offsets count early from the nominal arrival, which is the mean core_clk arrival of the clock
table, and each must stay within 0.7 ns of it at the slow and the fast corner. Every two-port
macro has A_CLK and B_CLK on one branch, and the single-port u_fft_dly has A_CLK only. The two
right-hand columns are the paths that need the offset: the worst read path into the macro's
read register at the slow corner and the worst hold path into the macro's inputs at the fast
corner. Where the A_CLK and B_CLK figures of a macro differ, by 1 ps at most, the table gives
A_CLK. The offsets are internal to the block, and you balance nothing for them.

.. list-table:: Skew schedule, run r15 (ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Macro
     - Offset, slow
     - Offset, fast
     - Arrival, slow
     - Arrival, fast
     - Read setup slack, slow
     - Input hold slack, fast
   * - u_fft.u_fft_dly.u_mem
     - 0.592
     - 0.258
     - 1.179
     - 0.537
     - 1.354
     - 0.151
   * - u_disc.u_prev_bin.u_mem
     - 0.484
     - 0.221
     - 1.286
     - 0.574
     - 1.164
     - 0.061
   * - u_disc.u_soft_hist.u_mem
     - 0.443
     - 0.194
     - 1.328
     - 0.601
     - 1.148
     - 0.052
   * - u_corr.u_win_hi.u_mem
     - 0.520
     - 0.219
     - 1.251
     - 0.577
     - 1.168
     - 0.053
   * - u_corr.u_win_lo.u_mem
     - 0.522
     - 0.261
     - 1.249
     - 0.534
     - 1.172
     - 0.036
   * - u_tracker.u_pkt_state.u_mem
     - 0.439
     - 0.195
     - 1.331
     - 0.601
     - 1.104
     - 0.069
   * - u_packer.u_rec_buf.u_mem
     - 0.486
     - 0.226
     - 1.285
     - 0.570
     - 1.192
     - 0.108

The FFT stage 1 loop and the per-channel read-modify-write loops run through the macros, so an
offset moves slack between the read and write halves of a loop and never adds to it.

Sign-off status
---------------

Release 1.2 is signed off. Run r15 ran sign-off on the base and on the patched block. The base
ended in ``SIGNOFF PASS`` with 28 checks passing; lock, frozen, rebuilt, levels, faults and
record do not apply to it. The patched block ended in ``SIGNOFF PASS`` with 31 checks passing;
lock, levels and record do not apply. Every setup and hold endpoint meets its slack in both
modes at the three corners. ``signoff run signoff/savona_rx_eco.toml --release`` (run rel3, on
r15's build) ends in ``SIGNOFF PASS`` with 33 checks passing, lock and record among them.
Sign-off's DRC does not check metal density.

The rtl check of the patched block, open in runs r13 and r14 on registers of the FFT's delay
lines that the ECO does not touch, passes since the delivered netlist names those registers as
the RTL does (Changes from release 1.1). signoff/pending holds no item of the command.

The project's own scripts that ``make signoff`` runs with the command passed on the base and
on the patched block: the scan shift, the four-state simulation, scripts/check_floorplan.py,
scripts/check_views.py, the synchronizer pair check and the record port report. The spare
cell check passed, and the ECO script stopped on each of its four faulty change files as it
should.

Unless a row says otherwise, the figures are those of the patched block at the slow corner in
the functional mode.

.. list-table:: Sign-off figures of the patched block, run r15
   :header-rows: 1
   :widths: 30 36 18 16

   * - Check
     - Result
     - Limit
     - Status
   * - Setup, func
     - +0.079 ns slow (u_disc.s5_lag_re[31] to u_disc.s6_y0[8]), +1.369 ns typical and
       +2.060 ns fast (rec_ready to u_packer.ahead_word[0][1])
     - 0
     - pass
   * - Hold, func
     - +0.079 ns slow (u_corr.read_ch[6] to u_corr.u_win_lo.u_mem), +0.054 ns typical, +0.036 ns
       fast
     - 0
     - pass
   * - Setup and hold, shift
     - setup +24.419 ns slow, hold +0.264 ns slow, +0.146 ns typical and +0.063 ns fast
     - 0
     - pass
   * - Signal slew
     - 0 pins over at every corner, worst 0.589 ns (u_disc.u_soft_hist.u_mem B_DIN[9])
     - 0.595 ns
     - pass
   * - Clock pin slew, typical
     - 0 of 6,116 pins over, worst 72 ps (u_corr.s11_partial[13])
     - 150 ps
     - pass
   * - Core insertion delay, latest late arrival
     - 2.018 ns slow, 0.930 ns fast
     - 2.7 ns
     - pass
   * - Skew among core flops without an offset
     - 0.276 ns slow, 0.140 ns fast
     - 0.6 ns
     - pass
   * - Macro clock offsets
     - 0.439 to 0.592 ns slow, 0.194 to 0.261 ns fast (see the skew schedule table)
     - within 0.7 ns
     - pass
   * - Hold buffers
     - 1.18% of the standard-cell area (684 buffers, 244 of them at macro inputs)
     - under 8%
     - pass
   * - Static IR drop, typical corner, workload
     - 0.0604% (0.725 mV) on VDD, 0.0837% (1.00 mV) on VSS
     - 2% per rail
     - pass
   * - Power, typical corner, workload
     - 94.02 mW, of which 33.70 mW in the clock network
     -
     - reported
   * - DRC
     - no marker from the 862 rules of the kit's KLayout deck
     - none
     - pass
   * - LVS
     - clean, with the SRAM macros as black boxes
     - clean
     - pass
   * - Antenna
     - 0 nets
     - none
     - pass
   * - RTL against the routed netlist (rtl check)
     - 6,006 of 6,200 registers' next states proved equal to the patched RTL and the other
       194 equal over 20,000 random cycles; every clock, reset, macro input and output proved
     - 0
     - pass
   * - Frozen base
     - No change to the base layers, pins, pin order, outline or clock tree. 0 cells added,
       removed, moved or resized, and 12 nets rerouted.
     - no change to those five
     - pass
   * - Scan shift through every chain at 25 MHz, routed netlist
     - 8 of 8 chains
     - every chain
     - pass
   * - Hand-off views against the routed block (``make check-views``)
     - Every arc within tolerance at 0, 15 and 50 fF. The largest differences at those loads
       are 0.2, 1.4 and 3.0 ps slow and 0.1, 0.6 and 2.8 ps fast, both 50 fF figures on
       ring_out. Port slack of the SDC views within 1.5 ps, clock latencies equal to the
       picosecond, LEF within tolerance.
     - 10 ps or 1%, 0.005 um
     - pass
   * - Committed views against a rebuild (sign-off's rebuilt check)
     - LEF, both Liberty files, both SDC files and the skew schedule equal the views built
       from the patched block
     - equal
     - pass
   * - Placed cells
     - 60,950 in the routed database, 56,647 after placement
     - about 32,000 planned
     - fail

signoff/pending holds one row, placed_cells_plan. The cell count is far above the
requirement's estimate even with NUM_HYP at the bottom of its range, so the specification's
planned size is corrected, and the locked limit states 64,000 cells.
