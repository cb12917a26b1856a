First routed pass and whole sign-off run
=========================================

Run full1 took the placement of run top-3 (RTL at e4040fa, one tie cell per pin) through scan
stitching, the clock trees with the early macro clocks, the shift-mode hold pass, routing and
the final views, and then through every check of ``signoff run``. It is the trial pass that the
RTL freeze waits for; nothing in it was tuned after routing.

Scan and clock trees
--------------------

Scan stitched 6,145 flops into eight chains by location, six on core_clk (955 or 956 flops),
one on adc_clk (314) and one on ring_clk (99). The tree builder put the seven macros on
two-buffer branches from the core trunk. Before routing, with estimated wires::

   clock: u_disc.u_prev_bin.u_mem on clknet_1_1__leaf_core_clk through sg13g2_buf_8 and sg13g2_buf_4, 0.561 ns early at the slow corner
   clock: core flops arrive 1.930 to 2.509 ns at the slow corner
   clock: worst max slack at the slow corner -0.299 ns
   clock: worst min slack at the fast corner -0.136 ns
   clock: 1085 hold buffers, 1.84% of the standard-cell area

Detailed routing converged to no violations in five passes (15,513, 4,026, 3,676, 72, 0) in
17 minutes on six threads. The antenna round after it failed in detailed placement
(DPL-0036): the diodes that repair put beside macro pins land in the 4 um between a channel
fence and its macro, where no row is legal. The database from before that round was used, with
44 nets over the antenna ratio. An earlier attempt had lost its detailed route the same way,
so routing now writes ``5_2_droute.odb`` before antenna repair runs as a stage of its own.

Skew schedule after routing
---------------------------

``scripts/skew_schedule.tcl`` on the extracted database:

====================================  ==========  ==========  ===========
Figure                                Slow        Fast        Limit
====================================  ==========  ==========  ===========
Core flop arrival, latest             2.940 ns    1.407 ns    2.7 ns
Skew among flops without an offset    0.890 ns    0.557 ns    0.6 ns
Macro offsets                         0.538 to 0.766 ns        0.7 ns
Hold buffers                          1.83% of standard-cell area   8%
====================================  ==========  ==========  ===========

Before routing the same tree gave a latest arrival of 2.724 ns, 0.599 ns of skew and offsets
of 0.538 to 0.615 ns. Extraction moved ``u_disc.u_prev_bin`` to 0.766 ns and the flops' spread
to 0.890 ns, so the schedule has to be re-tuned on the routed database as an ECO.

Sign-off
--------

``signoff run signoff/savona_rx.toml -D build=build/full1``. Passed: lock, design, size, bench,
structure, grid, placement, crossings, equiv, corners, macros, coverage, constrained,
exceptions, gatesim, routing, mutants and lvs. Failed, with the lines of the report::

   fail setup/func/slow_1p08V_125C: -1.9805 ns (at least 0), u_packer.decision_left[1]$_DFF_PN0_/Q to u_packer.buffer_write_data[22]$_DFF_P_/D; 248 of 12654 endpoints miss, by 264.1 ns in all
   fail hold/func/fast_1p32V_m40C: -0.10339 ns (at least 0), u_fft.u_stage_4.line_i[57]$_DFF_P_/Q to u_tracker.s13_stamp[9]$_DFF_P_/SCD; 21 of 12632 endpoints miss, by 0.5592 ns in all
   fail slew/func/slow_1p08V_125C: 96 pins over; worst u_packer.buffer_write_addr[1]$_DFF_PN0_/D 5.469 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 84 pins over; worst u_tracker.u_pkt_state.rd_data[26]$_DFF_P_/Q 457.3 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0_u_fft.u_stage_5.stage_clk/X 32 (at most 8)
   fail slew/func/typ_1p20V_25C: 286.86 ps (at most 150), u_disc.u_prev_bin.rd_data[26]$_DFF_P_/CLK; 33 of 6145 pins over
   fail nets: 44 nets break an antenna rule: bin_pos[5] on Metal3 at place15125/A (ratio 217.65, at most 200.00)
   fail slow_1p08V_125C: 16 of 64843 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], scan_in[1], scan_in[6], scan_in[7], scan_in[3]_buffered and 11 more
   fail input_delay/shift: adc_data[0], adc_data[10], adc_data[11] and 31 more: [-0.9921, 9.008] ns against the mean clock arrival
   fail registers: 96 of 6200 registers' next states differ from the RTL: u_fft.u_twiddle_2.coef_cos[0] ...

Diagnosis and what followed:

- Electrical. No repair ran after routing, so the read-data registers in the channels drive
  their long nets to the logic west of the stack unbuffered (457 fF), and ``buffer_write_addr``
  of the packer, which also feeds the FIFO compare 400 um away, has a 5.5 ns slew. The clocks of
  gated groups were built without the fanout limit of 8. These come first in the next pass:
  repair after the tree with wire estimates from the global route, a separate address register
  copy for the record buffer, and the gated clock nets under the tree builder's cluster size.
- Setup. The 248 failing endpoints are almost all in the packer behind the same slow nets;
  the worst path is 1.98 ns short. Hold misses are 21 endpoints by 0.1 ns at most.
- Clock slew. The channel's gated clock buffer was moved out of the channel by the legalizer
  fix of 2baf655, so it drives the channel's flops from the stack's west edge.
- Antennas. As above; the repair needs legal sites beside the macro pins.
- Parasitics. The scan input nets stitched after placement are not all extracted; not yet
  diagnosed.
- sdc in shift. The ADC and ring ports were timed from the clock at the pin; a44a23e counts
  them from the mean arrival.
- rtl. Synthesis had merged the twiddle tables' angle register into ROM read ports; 711ee2e
  keeps every register where the RTL has it.

The kit's DRC deck (main and extra rules, 35 minutes) found no marker in the GDS, and LVS
matched every pin. Power did not run, and so neither did the IR drop::

   error run: the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A not found)

The scan stitching named the scan input buffers ``scan_in[0]_buffer``, which extraction writes
escaped in a form that the timer does not find again; the same names are the 16 nets without
parasitics. The buffers are named ``scan_in_0_buffer`` since then. Density, power, IR drop and
the recorded figures are therefore still open, and every failed item stands in
``signoff/pending`` with its figure. The three largest classes of violation are the electrical
limits (193 pins at the slow corner), setup (248 endpoints) and antennas (44 nets).

Own checks on the same pass: ``scripts/scan_shift build/full1/6_final.v`` shifted random
patterns through all eight chains of the routed netlist at 25 MHz (``8 passed, 0 failed``), and
``scripts/fourstate`` found every control output known after reset on the RTL. The utilization,
insertion delay, skew, offsets and hold-buffer share above come from ``make skew``.
