Sign-off from a clean checkout
==============================

Both runs are ``make signoff RECORD=1`` in a fresh clone of the repository with an empty
build folder, on the RTL frozen at e4040fa: every stage from synthesis, ``signoff run`` with
every check in both modes at the slow, typical and fast corners, the skew schedule, the scan
shift and four-state simulations, and the floorplan check.

Run full6: commit bcfdf3b, 8 threads
------------------------------------

Verdict ``SIGNOFF FAIL``: 24 checks pass (among them drc, lvs, equiv, gatesim, rtl, coverage,
mutants, power, ir, routing, grid, macros, placement, corners, sdc, constrained); open
(failing under a pending row): slack, clocks, electrical; failed: crossings, antenna and record.
The antenna and record checks failed only because their pending rows had nothing left to
cover: no net breaks an antenna rule, and the record was written. Crossings failed because scan
chain 7 ended on a synchronizer's first stage that synthesis fed through an inverter, which
the stitcher did not follow (fixed in 04433ab, after this run). The floorplan check then
failed on the routed database, which has no fences once the antenna stage lifts them, and
lost the chains at the scan_in buffers (fixed in 95dadd7; the fixed check passes on full6).

Worst paths, from ``timing/MODE/CORNER/{setup,hold}.rpt``::

   func  slow_1p08V_125C  setup   -0.3715  u_fft.bin_pos[5]$_DFFE_PN0P_ -> u_disc.s1_first2$_DFF_P_
   func  slow_1p08V_125C  hold    -0.1261  u_disc.disc_ch[5]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   func  fast_1p32V_m40C  setup    1.9223  rec_ready -> u_packer.ahead_word[11]$_DFFE_PP_
   func  fast_1p32V_m40C  hold    -0.0066  u_disc.disc_ch[5]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   shift slow_1p08V_125C  setup   24.3384  core_rst_n -> u_packer.buffer_write_addr[6]$_DFF_PN0_
   shift slow_1p08V_125C  hold     0.1253  u_fft.u_stage_2.line_i[33]$_DFF_P_ -> u_disc.s4_product2_carry[25]$_DFF_P_
   shift fast_1p32V_m40C  setup   27.0720  core_rst_n -> u_packer.buffer_write_addr[6]$_DFF_PN0_
   shift fast_1p32V_m40C  hold     0.0018  u_corr.u_win_lo.rd_data[6]$_DFF_P_ -> u_tracker.u_pkt_state.rd_data[6]$_DFF_P_

Failing items::

   slack       setup/func/slow: -0.372 ns, 46 of 12596 endpoints, 2.069 ns in all
               hold/func/slow: -0.126 ns, 4 endpoints; hold/func/typ: -0.037 ns, 1; hold/func/fast: -0.007 ns, 1
   electrical  slew at the slow corner: 7 pins, worst u_rec_buf B_ADDR[5] 0.973 ns (at most 0.595);
               capacitance: 1 pin, 304.3 fF (at most 300); 3 slew pins each at typ and fast; same in shift
   clocks      clock pin slew at the typical corner: 7 of 6116 pins, worst 300 ps (at most 150), both modes
   crossings   chain 7 ends on u_ring.u_ring_link.u_sync.meta[1]

================================  =============================  ==========
Figure                            full6                          full2
================================  =============================  ==========
Setup WNS, slow                   -0.372 ns, 46 endpoints        -2.189 ns, 91
Hold WNS, slow and fast           -0.126 / -0.007 ns, 4 and 1    -0.419 / -0.263 ns, 111
Electrical pins over, slow        8                              204
Clock pin slew, typical           7 pins, 300 ps                 15 pins, 281 ps
Antenna nets                      0                              36
Latest core flop (late arrival)   2.859 ns                       3.462 ns
Skew without offset               0.630 ns                       1.126 ns
Macro offsets, slow               0.417 to 0.618 ns              -0.006 to 0.731 ns
Hold buffers                      2.01%                          2.11%
Power, workload                   96.07 mW                       102.11 mW
Static IR drop                    0.093%                         0.205%
Placed cells (sign-off figure)    59,559                         not measured
Utilization, placed and routed    57.4% and 61.9%                57.4%
================================  =============================  ==========

Run full7: commit 9be11df, 7 threads
------------------------------------

The flow of full6 with the timing ECO stage (``make eco``): the routed database is extracted
in a session of its own, and one round repairs the electrical limits, setup (50 ps margin) and
hold (50 ps margin) on those wires, unroutes the 659 nets whose pins moved or changed (558
had wires), routes them again and repairs their antennas (6 nets to 0 in one round). The ECO
resized 91 cells and added 16 buffers and 85 hold buffers. Its extracted slack before and
after, at the slow corner: setup -0.375 to -0.203 ns, hold -0.038 to +0.170 ns (fast corner
-0.048 to +0.050 ns).

Verdict ``SIGNOFF FAIL``: 25 checks pass (all those of full6, and crossings); open: slack,
clocks, electrical; failed: antenna and record, only because their pending rows had nothing
left to cover, and those rows are removed. ``make signoff`` then exited with an error from the
floorplan check on the routed database; the fixed check of 95dadd7 passes on this database
(every channel's cells its own, 6,116 of 6,116 flops on the eight chains).

Worst paths, from ``timing/MODE/CORNER/{setup,hold}.rpt``::

   func  slow_1p08V_125C  setup   -0.2032  u_fft.bin_valid$_DFF_PN0_ -> u_disc.u_gate_s1.u_cell
   func  slow_1p08V_125C  hold     0.1704  u_corr.write_window[45]$_SDFF_PP0_ -> u_corr.u_win_hi.u_mem
   func  fast_1p32V_m40C  setup    2.1214  rec_ready -> u_packer.ahead_word[65]$_DFFE_PP_
   func  fast_1p32V_m40C  hold     0.0497  u_disc.hist_write[23]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   shift slow_1p08V_125C  setup   24.2550  core_rst_n -> u_cfg.g_sync[3].u_hi_gate.u_cell
   shift slow_1p08V_125C  hold     0.0619  u_ring.data_hold[5]$_DFFE_PP_ -> u_ring.reg_wdata[5]$_DFFE_PP_
   shift fast_1p32V_m40C  setup   26.9399  core_rst_n -> u_cfg.g_sync[3].u_hi_gate.u_cell
   shift fast_1p32V_m40C  hold    -0.0912  u_ring.data_hold[5]$_DFFE_PP_ -> u_ring.reg_wdata[5]$_DFFE_PP_

Failing items::

   slack       setup/func/slow: -0.203 ns, 2 of 12596 endpoints, both clock-gate enables of disc stage 1
               hold/shift/typ: -0.026 ns and hold/shift/fast: -0.091 ns, 1 endpoint
   electrical  slew: 6 pins at the slow corner, 4 at typical, 3 at fast, all record buffer address
               inputs, worst B_ADDR[1] 1.05 ns (at most 0.595); the same in shift
   clocks      clock pin slew at the typical corner: 9 of 6116 pins, worst 409.68 ps (at most 150)

The clock-gate enable of disc stage 1 leaves the FFT and must arrive before the gate's clock,
which comes ahead of the flops' clock by the depth of the gated tree; the ECO's estimate had it
at +0.017 ns before the reroute. The shift-mode hold miss is new: the ECO repairs the functional mode only,
and its reroute moved a scan-adjacent path that the tree stage's shift pass had repaired. The
record buffer's address inputs are driven from the counters west of the channel over about
600 um of wire in the channel.

================================  =============================  =============================
Figure                            full7                          full6
================================  =============================  =============================
Setup WNS, slow                   -0.203 ns, 2 endpoints         -0.372 ns, 46 endpoints
Hold WNS, func, slow and fast     +0.170 / +0.050 ns             -0.126 / -0.007 ns
Hold WNS, shift, fast             -0.091 ns, 1 endpoint          +0.002 ns
Electrical pins over, slow        6                              8
Clock pin slew, typical           9 pins, 410 ps                 7 pins, 300 ps
Antenna nets                      0                              0
Latest core flop (late arrival)   2.777 ns                       2.859 ns
Skew without offset, slow         0.609 ns                       0.630 ns
Macro offsets, slow               0.475 to 0.643 ns              0.417 to 0.618 ns
Hold buffers                      2.06%                          2.01%
Power, workload                   96.94 mW                        96.07 mW
Static IR drop                    0.125% (1.50 mV)                           0.093%
Placed cells (sign-off figure)    59,755                       59,559
Utilization, placed and routed    57.4% and 62.0%              57.4% and 61.9%
Global-route overflow, placed     0                              0
================================  =============================  =============================

The placement's congestion estimate (``runs/congestion.png``, full7) uses 51.9% of Metal2,
48.5% of Metal3, 14.4% of Metal4 and 10.3% of Metal5, with no overflow; the hottest area is
the logic at the third channel's mouth.

Run full8: commit 9c769fc, 8 threads
------------------------------------

``make signoff`` from a third fresh clone, to run the scan stitcher and the floorplan check of
04433ab and 95dadd7 end to end. Its synthesis differed again in net names; the stitcher found
24 synchronizer first stages and chain 7 ended on an ordinary register. The run stopped in the
signal pass of routing: the hold repair's own placement of its buffers failed on 28 of them
(DPL-0036), hold buffers at macro data inputs between a channel fence and its macro. The
repairs now let the flow's channel-aware legalization place such cells and repeat the hold
repair once (commit after 9c769fc). On full8's tree database the repaired signal pass was
run through global routing only: the first hold repair stopped as before, the legalization
placed its buffers, the second reached +0.050 ns at the fast corner and +0.034 ns at the slow,
and setup stood at -0.199 ns before the ECO. Detailed routing, the ECO and the sign-off of
this flow have not run yet.
