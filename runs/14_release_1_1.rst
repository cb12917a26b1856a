Release 1.1
===========

Release 1.0 left the record registers in the strip below the macro stack, about 1 mm from their
pins at the east end of the record channel, so each rec_data output drove 0.2 to 0.4 pF of its
own wire and the Liberty views, which lump that wire at the driver, parted from the block at a
50 fF load. Nothing kept the two flops of a synchronizer together either. Release 1.1 moves the
record registers to their pins and stacks each synchronizer's flops on one leaf clock net, and
holds the views at 50 fF. The RTL stayed frozen at e4040fa, and every run here is at the
Makefile's 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 11 79

   * - Run
     - Commit
     - What it carried and its verdict
   * - rel10
     - 2f31030
     - Release 1.0 built again from a clean checkout through the views, for the figures
       before the change. Its databases give release 1.0's figures exactly (view differences
       of 11.2 and 13.2 ps at 15 fF, 8 of 20 pairs on two leaf nets, 5.922 ns of least pair
       setup slack).
   * - port-1
     - working tree
     - A fence of the port's own, 52.8 um wide at the pins. Global placement first stopped in
       its timing-driven rebuffering of the loops' shared select (RSZ-2008: 33 loads at one
       point and no option within the fanout limit of 8); with the select split under five
       buffers it left the fence's cells where it started them (overflow 1.12 throughout) and
       diverged (GPL-0307).
   * - port-2
     - working tree
     - Registers and hold loops in the record channel's fence, each register placed at its
       pin after global placement and locked. -0.757 ns of setup at the slow corner after the
       global-route repair, against +0.008 ns in release 1.0: rec_ready's path crossed the
       channel twice, to the load logic west of the stack and back to the registers. Stopped.
   * - port-3
     - working tree
     - Every gate on rec_ready's paths to the registers added to the fence. Built through
       ``make signoff``: 29 checks passing. Rebuilt and record failed as expected for a changed
       layout, and electrical on 13 scan_en pins (below). The view check passed with 3.0 ps at
       50 fF. Its pair check found 20 pairs.
   * - full17
     - d0e2a0f
     - The fixes of port-3 and of the review (22 pairs, the lifted scan_en repair in the
       ECO's functional pass). Its views were committed in 2592b3c. Its sign-off, stopped
       once it had failed, failed electrical on two nets that the ECO had routed around the
       record buffer's macro (below).
   * - full18
     - aadde77
     - full17's build taken again from the ECO, whose last pass now repairs the electrical
       limits on the routes of the earlier passes. Its views are committed in 9f2a2ec. A sign-off
       of 14 checks (electrical, slack, clocks, corners, parasitics, power, ir, antenna,
       routing, placement, macros, grid, crossings, structure) passed.
   * - full19
     - 9f2a2ec
     - ``make signoff RECORD=1`` from a clean checkout, and ``signoff run --release`` from a
       second clean checkout on its build.``SIGNOFF PASS``, 31 checks passing, with
       every own script passing; the release run: ``SIGNOFF PASS``, 32 checks passing.

Record port
-----------

In port-1 and port-2 the cause of each failure was in the reports. The small fence started its
107 cells at one point, and the virtual repair of timing-driven placement found no buffering
of a 33-load net there; with the net split it still never spread them. With the registers in
the channel's fence and placed at the pins after global placement, the loads of rec_ready's
gates stayed west of the stack, where the placer had put them beside the registers' old
place::

   rec_ready (in)                       5.706
   u_packer._3224_/Y (sg13g2_nor2b_2)   5.920   at the pin
   wire17859/X (sg13g2_buf_8)           6.457   0.142 pF west
   u_packer._3291_/Y (sg13g2_nor2_2)    6.740   load, west of the stack
   u_packer._4577_/Y (sg13g2_nand2_2)   7.832   0.129 pF back east
   u_packer.rec_data[0]$_DFFE_PP_/D     8.720   slack -0.407 ns (placement estimate)

The floorplan now takes into the fence every gate that lies both after rec_ready and before a
port register's D pin (139 cells), and placement puts each beside the register it reaches.
The longest rec_ready path then runs to the read-ahead queue in the channel, and at global
routing it came to -0.04 ns, which the ECO closed on the extracted wires.

Port-3's sign-off failed electrical on 13 pins of the scan_en tree::

   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_corr.u_win_hi._7_/A 2.647 ns (at most 2.507)

A buffer of that tree drove 0.43 pF across the stack to the read enables of three macro
wrappers. Both modes hold scan_en constant by case analysis, so the ECO's repair skipped its
nets; the tree step already repairs the clock gates' test enables with the case analysis
lifted. The ECO's electrical repair now runs the same way (113 slew violations found on
full17's extracted wires, among them the scan_en nets).

Full17's sign-off then failed electrical on two other nets::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place13407/X 366.6 fF (at most 300), place13409/X 354.9 fF (at most 300)

Both are sg13g2_buf_1 drivers in the strip below the stack, each with one load at the record
port, 430 um away across the record buffer's macro. The ECO's functional pass had changed
them and timed them by their placement, and the router took them around the west end of the
stack (0.35 and 0.36 pF of wire). The shift and hold passes repaired only hold. The hold pass
now repairs slew and capacitance first, on the extracted routes of the earlier passes, with
scan_en's case analysis lifted (full18: 32 slew violations at a 10% margin, 9 cells resized).
Full18's electrical check passed with the worst slew 0.557 ns against 0.595 ns and the worst
capacitance 40.6 fF on a macro output.

Per record pin, on full18's final database (``make record-port``): the distance from the
register's Q pin to the pin, the routed wire of the port buffer's net to the pin, and the
transition at the pin at the slow corner. The rec_data registers stand in 17 rows at the
channel's east end, two to a row, 13.0 to 34.0 um from their pins.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - rel10 (release 1.0)
     - full18
     - Aim
   * - Register Q to pin, Manhattan
     - 219 to 408 um
     - 13.0 to 34.0 um
     - under 50 um
   * - Port net wire, buffer to pin
     - up to 2,018 um (up to 418 fF)
     - 11.0 to 70.7 um (1.1 to 11.5 fF); over 50 um only rec_data[27] (70.7) and
       rec_data[31] (50.8)
     -
   * - Transition at the pin, 15 fF, slow
     - up to 815 ps
     - 60.3 to 86.5 ps
     -
   * - Transition at the pin, 50 fF, slow
     - up to 815 ps
     - 141.9 to 144.6 ps
     -
   * - Liberty less flat, 0 / 15 / 50 fF, slow, ps
     - +0.2 / -11.2 / -32.6
     - +0.2 / -0.8 / -2.0 (every port: -1.4 and -3.0 on ring_out)
     - 10 ps or 1%
   * - Liberty less flat, 0 / 15 / 50 fF, fast, ps
     - +0.1 / -13.2 / -43.4
     - +0.1 / -0.7 / -1.9 (every port: -2.8 at 50 fF on ring_out)
     - 10 ps or 1%

The whole per-pin tables are ``build/flow/reports/record_port_{slow,fast}.txt`` and
``record_port_arcs.txt`` of a run. The wire behind the port buffer (the register's Q net)
also reaches the register's hold-loop gate and the next flop of its scan chain, 38 to 402 um
in all, which the Liberty views model since the port buffer drives the pin.

The view check now holds the 50 fF arcs to the tolerance. Run on release 1.0's build (rel10)
it fails 82 arcs, all rec_data at 50 fF::

   check_views: FAIL slow: rec_data[20] fall max at 0.05 pF, 2.9449 ns in the model, 2.9775 ns flat
   check_views: FAIL fast: rec_data[6] rise max at 0.05 pF, ...
   check_views: FAILED, 82 differences over 10 ps or 0.005 um

Synchronizer pairs
------------------

The sync_2ff wrapper names its first flop meta with a bit index, except when it is one bit
wide. The ring node's request and acknowledge toggles pass two such one-bit synchronizers
(u_ring.u_req_sync and u_ring.u_ack_sync), which release 1.0's pair check did not find. The
review of the changed specification found the count of 20 underived, and working it out
found the two. The flow and the check now find 22 pairs.

Placement stacks the second flop of each pair on the first in the neighbouring row, moving the
pair a site or a row at a time where those rows are taken (in port-3's placement one pair had
no free row beside its first flop), and locks both. The tree step joined 11 pairs on one leaf
net, all without a trade. ``make sync-pairs`` on full18::

   sync_pairs: 22 pairs, 0 on two leaf clock nets, at most 3.78 um apart (bar 4.0 um), least setup slack 6.021 ns at slow (u_core_rst.stage1$_DFF_PN0_), least hold slack 0.176 ns at fast (u_ring_rst.stage1$_DFF_PN0_)
   sync_pairs: PASSED

On release 1.0's database (rel10) the same check fails all 22 pairs: each pair's flops stand
9.4 to 17.2 um apart, and 10 pairs hang on two leaf nets, the two ring toggles among them. The
request toggle's capturing flop was clocked 76 ps ahead of its first flop at the slow corner,
the largest split of all, and its 5.897 ns is the least setup slack of any pair::

   sync_pairs: 22 pairs, 10 on two leaf clock nets, at most 17.22 um apart (bar 4.0 um), least setup slack 5.897 ns at slow (u_ring.u_req_sync.meta$_DFF_PN0_), least hold slack 0.138 ns at fast (u_ring.u_core_link.u_sync.meta\[1\]$_DFF_PN0_)
   sync_pairs: FAILED, 22 pairs

Release run
-----------

Full19 is ``make signoff RECORD=1`` from a clean clone of 9f2a2ec, which holds full18's views.
Its databases from ``1_synth.v`` to ``6_final.odb`` and its six committed views are
byte-identical to full18's (``5_1_grt.odb`` aside, as in release 1.0); its GDS differs in
1,962 bytes of the same length, and KLayout's layout comparison finds the two layouts equal.
Its figures are full18's, and the runs/signoff.csv that it wrote equals the one committed from
full18 in faab928::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1446 s
           note: density was not checked
   SIGNOFF PASS savona_rx: 31 passed; not applicable: frozen, levels, record
   check_floorplan: PASS (0 failed)
   check_views: PASSED
   sync_pairs: PASSED

The scan shift moved data through all 8 chains of the routed netlist, and the four-state
simulation found every control output known after reset. ``signoff run signoff/savona_rx.toml
--release`` ran from a second clean clone, of faab928, on full19's build while full19's own
sign-off ran::

   PASS  drc          3 of 3 items passed, 559 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       2 of 2 items passed, 284 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS savona_rx: 32 passed; not applicable: frozen, levels

Worst paths of full19, from ``timing/MODE/CORNER/{setup,hold}.rpt``::

   func  slow_1p08V_125C  setup    0.0103  u_disc.u_prev_bin.rd_data[17]$_DFF_P_ -> u_disc.s4_product1_sum[28]$_DFF_P_
   func  slow_1p08V_125C  hold     0.0457  u_corr.write_window[63]$_SDFF_PP0_ -> u_corr.u_win_hi.u_mem
   func  typ_1p20V_25C    setup    1.4646  rec_ready -> u_packer.ahead_head[1]$_DFF_PN0_
   func  typ_1p20V_25C    hold     0.0882  u_corr.s11_ch[3]$_DFF_P_ -> u_corr.u_win_lo.u_mem
   func  fast_1p32V_m40C  setup    2.1169  rec_ready -> u_packer.ahead_head[1]$_DFF_PN0_
   func  fast_1p32V_m40C  hold     0.0113  u_corr.write_window[63]$_SDFF_PP0_ -> u_corr.u_win_hi.u_mem
   shift slow_1p08V_125C  setup   24.4145  core_rst_n -> u_cfg.g_sync[1].u_hi_gate.u_cell
   shift slow_1p08V_125C  hold     0.2397  u_fft.u_stage_4.line_q[19]$_DFF_P_ -> u_packer.buffer_write_addr[0]$_DFF_PN0_
   shift typ_1p20V_25C    setup   26.1400  core_rst_n -> u_cfg.g_sync[1].u_hi_gate.u_cell
   shift typ_1p20V_25C    hold     0.1363  u_fft.u_stage_4.line_q[19]$_DFF_P_ -> u_packer.buffer_write_addr[0]$_DFF_PN0_
   shift fast_1p32V_m40C  setup   27.1122  core_rst_n -> u_packer.rec_valid$_DFFE_PN0P_
   shift fast_1p32V_m40C  hold     0.0594  u_ring.data_hold[5]$_DFFE_PP_ -> u_ring.reg_wdata[5]$_DFFE_PP_

The worst setup path moved from the correlator's window read (+0.038 ns in release 1.0) to a
discriminator read of u_prev_bin into the stage 4 adder (+0.010 ns), and the worst hold at the
fast corner is a window word into u_corr.u_win_hi's data input (+0.011 ns, +0.050 ns in
release 1.0). Neither path touches the record port or a synchronizer; both moved with the
placement around them.

Against release 1.0, at the slow corner unless stated:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - full16 (1.0)
     - full19 (1.1)
     - Limit
   * - Worst setup slack, slow / typical / fast, ns
     - +0.038 / +1.480 / +2.142
     - +0.010 / +1.465 / +2.117
     - 0
   * - Worst hold slack, func, slow / typical / fast, ns
     - +0.070 / +0.068 / +0.050
     - +0.046 / +0.088 / +0.011
     - 0
   * - Worst hold slack, shift, slow / typical / fast, ns
     - +0.200 / +0.123 / +0.062
     - +0.240 / +0.136 / +0.059
     - 0
   * - Worst signal slew, ns; clock pin slew (typical), ps
     - 0.569; 135
     - 0.557; 70
     - 0.595; 150
   * - Hold buffers (at macro inputs), share of cell area
     - 662 (228), 1.16%
     - 689 (251), 1.21%
     - 8%
   * - Core insertion delay, slow / fast, ns
     - 2.141 / 0.985
     - 2.001 / 0.923
     - 2.7
   * - Core skew, slow / fast, ns
     - 0.279 / 0.149
     - 0.238 / 0.119
     - 0.6
   * - Macro offsets, slow / fast, ns
     - 0.434 to 0.611 / 0.217 to 0.289
     - 0.443 to 0.586 / 0.195 to 0.266
     - 0.7
   * - Static IR drop, VDD / VSS
     - 0.053% / 0.047%
     - 0.060% / 0.084%
     - 2%
   * - Power on the workload, mW
     - 95.96
     - 94.02
     -
   * - Placed / routed cells
     - 55,291 / 59,633
     - 55,071 / 59,388
     -
   * - Largest view arc difference at 15 / 50 fF, slow, ps
     - 11.2 / 32.6 (50 fF not judged)
     - 1.4 / 3.0
     - 1% or 10
   * - Largest view arc difference at 15 / 50 fF, fast, ps
     - 13.2 / 43.4 (50 fF not judged)
     - 0.7 / 2.8
     - 1% or 10

What was not run or stays open
------------------------------

- Neither sign-off run checked metal density, and the release run's DRC left out the kit's
  extra rules (full19's own DRC ran them).
- Port-3's and full17's sign-offs were not complete runs of the final flow; their failures are
  recorded above. Full18's sign-off ran 14 checks only; full19 ran all of them.
- The record port's nets of rec_data[27] and rec_data[31] route 70.7 and 50.8 um, over the
  50 um aimed at, though their registers stand 34 um from their pins.
- The setup and hold margins (+0.010 and +0.011 ns) are thinner than release 1.0's.
- The byte difference of ``5_1_grt.odb`` between clean builds is still not traced.

