Closure of the routed block
===========================

Run full7 (commit 9be11df) left setup, shift-mode hold, the record buffer's address slew and
the clock pin slew open, with the core insertion delay and skew over the specification's
targets. Each class was traced to its cause in the reports, fixed in the flow, and taken
through ``make signoff RECORD=1`` from a fresh clone with an empty build folder at the
Makefile's 8 threads. The RTL stayed frozen at e4040fa.

.. list-table::
   :header-rows: 1
   :widths: 10 11 79

   * - Run
     - Commit
     - What it carried and its verdict
   * - full9
     - 9478b99
     - The frozen outline and the three flow fixes that followed full7. ``SIGNOFF OPEN``, 26
       checks passing; slack, clocks and electrical open.
   * - full10
     - 933695b
     - Clock gate copies, regional roots, padding by the timer and the first two-mode ECO.
       ``SIGNOFF FAIL``, 26 checks passing: slack failed only because nothing failed under
       its pending row any more; clocks and electrical open.
   * - full11
     - c1f5a02
     - Gate copies in the channels, stray cells to the nearest free side, the test-enable
       repair, and one ECO pass for each mode. ``SIGNOFF FAIL``, 27 checks passing: electrical
       failed only on its stale pending row; clocks open; the view check failed on 2 arcs.
   * - full12
     - 6a76b07
     - Gate copies for the strip below the stack. ``SIGNOFF FAIL``, 27 checks passing: slack failed on one
       functional hold endpoint at the slow corner (-0.002 ns), clocks only on its stale pending
       row; the view check passed.

Before and after, at the slow corner unless stated (sign-off and ``make skew`` of each run):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - full7
     - full9
     - full10
     - full11
     - full12
     - Limit
   * - Worst setup slack, ns
     - -0.203
     - -1.744
     - +0.073
     - +0.010
     - +0.036
     - 0
   * - Worst hold slack, func, ns (corner)
     - +0.050 (fast)
     - +0.021 (slow)
     - +0.053 (fast)
     - +0.042 (fast)
     - -0.002 (slow)
     - 0
   * - Worst hold slack, shift, fast, ns
     - -0.091
     - -0.027
     - +0.054
     - +0.051
     - +0.062
     - 0
   * - Slew pins over, slow / typical / fast
     - 6 / 4 / 3
     - 19 / 2 / 2
     - 171 / 170 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0
   * - Clock pins over 150 ps, typical
     - 9
     - 36
     - 7
     - 7
     - 0
     - 0
   * - Core insertion delay, ns
     - 2.777
     - 2.978
     - 2.410
     - 2.270
     - 2.141
     - 2.7
   * - Core skew, slow / fast, ns
     - 0.609 / 0.287
     - 0.790 / 0.352
     - 0.634 / 0.370
     - 0.510 / 0.289
     - 0.279 / 0.149
     - 0.6
   * - Macro offsets, slow, ns
     - 0.475 to 0.643
     - 0.284 to 0.634
     - 0.453 to 0.628
     - 0.459 to 0.620
     - 0.434 to 0.611
     - 0.7
   * - Hold buffers, share of cell area
     - 2.06%
     - 2.54%
     - 1.14%
     - 1.12%
     - 1.15%
     - 8%
   * - Power on the workload, mW
     - 96.94
     - 97.34
     - 94.14
     - 95.00
     - 95.96
     - 

Worst paths of full12, from ``timing/MODE/CORNER/{setup,hold}.rpt``::

   func  slow_1p08V_125C  setup     0.0361  u_corr.u_win_lo.rd_data[31]$_DFF_P_ -> u_corr.s11_partial[11]$_DFF_P_
   func  slow_1p08V_125C  hold     -0.0020  u_corr.read_ch[2]$_DFF_P_ -> u_corr.u_win_lo.u_mem
   func  typ_1p20V_25C    setup     1.4797  rec_ready -> u_packer.rec_data[14]$_DFFE_PP_
   func  typ_1p20V_25C    hold      0.0154  u_corr.read_ch[2]$_DFF_P_ -> u_corr.u_win_lo.u_mem
   func  fast_1p32V_m40C  setup     2.1420  rec_ready -> u_packer.rec_data[14]$_DFFE_PP_
   func  fast_1p32V_m40C  hold      0.0274  u_corr.read_ch[2]$_DFF_P_ -> u_corr.u_win_lo.u_mem
   shift slow_1p08V_125C  setup    23.7328  core_rst_n -> u_cfg.g_sync[1].u_lo_gate.u_cell_copy_2
   shift slow_1p08V_125C  hold      0.2005  u_corr.s12_bit$_DFF_P_ -> u_corr.visit_bit$_DFF_P_
   shift typ_1p20V_25C    setup    25.7004  core_rst_n -> u_cfg.g_sync[1].u_lo_gate.u_cell_copy_2
   shift typ_1p20V_25C    hold      0.1229  u_corr.s12_bit$_DFF_P_ -> u_corr.visit_bit$_DFF_P_
   shift fast_1p32V_m40C  setup    26.8103  core_rst_n -> u_cfg.g_sync[1].u_lo_gate.u_cell_copy_2
   shift fast_1p32V_m40C  hold      0.0616  u_fft.u_stage_2.line_i[163]$_DFF_P_ -> u_packer.stage_word[81]$_DFFE_PP_

Setup at the clock-gate enables
-------------------------------

Full7's two setup misses ended at a clock gate::

   Endpoint: u_disc.u_gate_s1.u_cell (rising clock gating-check end-point clocked by core_clk)
   ...
   0.0341    0.0043    8.3633 ^ u_disc.u_gate_s1.u_cell/CLK (sg13g2_slgcp_1)
                                -0.2032   slack (VIOLATED)

The launching flop's clock arrived at 2.594 ns and the gate's at 1.419 ns, so the enable lost
1.175 ns of its cycle. The cause was the depth below the gates. The second FFT stage's single
gate drove 726 flops spread over the whole die through a tree of 8 levels, 1.5 ns deep; the
builder padded every other branch to it (12 delay buffers, 1.26 ns, on the ungated flops'
branch), and every gate stood at the top of its padded tree. The enable's data path was also
timed too fast in the ECO, whose resizer estimated the nets it changed by the wire load model
(``EST-0027``), so it saw +0.017 ns where sign-off found -0.203 ns.

The fix is in the tree, not the RTL: each gate whose flops spread over more than 300 um gets a
copy for each region, channel flops and the strip below the stack get copies of their own,
the builder's delay buffers are removed and the top tree's sinks are padded by the timer in
front of the gates, and the ECO estimates changed nets from their placement. On full7's scan
database the worst gate enable went from -0.086 to +0.410 ns at global routing, and the depth
below the discriminator's stage 1 gate from 0.70 to at most 0.61 ns.

Shift-mode hold
---------------

Full7 left ``u_ring.data_hold[5] -> u_ring.reg_wdata[5]`` at -0.091 ns in ``shift`` at the fast
corner, and full9 a removal check ``core_rst_n -> u_core_rst.stage2`` at -0.027 ns, because
the ECO loaded only ``func.sdc``. The shift constraints cannot share a session with the
functional ones (the port delays of one mode are tied to a register), so the ECO now runs a
second pass on its own result, extracted again, that repairs the shift mode's hold and routes
its own changes. A first version that routed the shift pass's buffers from the functional
session left three nets with no route on full9's database (sign-off's parasitics check failed
on ``core_rst_n``, ``net18502``, ``u_corr.s11_partial[13]`` and
``u_fft.u_stage_4.line_i[33]``), because the global router had not seen them change; each
pass now routes what it changed, and the ECO reports every touched net left without a route.

Electrical limits
-----------------

Full7's six slew misses were on the record buffer's address pins::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst ... u_rec_buf ... B_ADDR[1] 1.05 ns (at most 0.595)

The address counters sit below the macro and its pins are on its top edge, so each net runs
about 875 um around the macro's west end. The resizer buffers along the straight line, through
the macro, and its buffers landed on the macro and were moved to the stack's west edge. The ECO
now puts a buffer beside the middle of the macro's open end for every macro input driven from
beyond the macro's far side (five nets in full11). Full10 brought a new class: the copies of
the clock gates shared the original gate's test-enable net, and with scan_en held constant in
both modes no repair saw its slew::

   fail slew/func/slow_1p08V_125C: 171 pins over; worst u_fft.u_stage_2.u_gate.u_cell_copy_19/SCE 5.317 ns (at most 2.507)

The clock stage now repairs the design once with scan_en's case analysis lifted. Full11 has
no slew, capacitance or fanout miss at any corner in either mode.

Clock pin slew
--------------

Full7 had 9 clock pins over 150 ps at the typical corner, the worst behind a small balance
buffer that drove a group of the correlator's flops; balance buffers are now 8x for groups of
more than four flops and a group of more than eight is split. Full10 and full11 still had 7 pins
over (0.235 and 0.247 ns), all four flops of one leaf of an FFT stage 4 gate copy in the strip
below the stack::

   fail slew/func/typ_1p20V_25C: 246.91 ps (at most 150), u_fft.u_stage_4.line_i[5]$_DFF_P_/CLK; 7 of 6116 pins over

The copy served flops in the strip and west of the stack, the builder put its buffers on the
stack between them, and legalization moved them to the stack's west edge, about 500 um from
the strip's flops (``clkbuf_2_2__f_..._copy_13_gclk`` at x = 1,108 um, its flops at x = 1,542
to 1,586 um). Moving a stray cell to the nearest free side of its keep-out (full11) did not
reach it, since the stack's other sides are channels and gaps. The strip now gets gate copies
of its own at its west end, as the channels do, and its tree runs along the strip; the clock
stage alone on full11's scan database put the leaf buffer beside its flops, at x = 1,549 um.

Insertion delay, skew and offsets
---------------------------------

The copies and the padding by the timer shortened the tree: the latest core flop went from
2.777 ns (full7) to 2.410 ns (full10) and 2.270 ns (full11) at the slow corner. The skew was
0.634 ns in full10, over the 0.6 ns target, because of the same strip leaf (its flops arrived
0.06 ns after all others) and because the routed clock wires spread the flops by 0.2 ns more
than the global routes did. The ECO now delays up to 40 clock nets whose flops arrive more than
0.55 ns ahead of the latest on the extracted wires; on full10's route a trial without the cap
delayed 546 nets, took the skew from 0.634 to 0.532 ns and kept every slack positive at
sign-off, but rerouted 1,975 nets. Full11 needed none and came out at 0.510 ns.

The trunk non-default rule that the closure plan named was tried (run clk-3): double width
and spacing on Metal4 and Metal5 for the 98 clock nets with 64 flops or more made insertion
0.19 ns worse, because global routing moved those trunks down to Metal2 and Metal3. It is not
used. The root drivers are the kit's largest buffer already.

Repeatability
-------------

Synthesis of one commit gave different wire numbers from run to run. ``splitnets`` orders the
wires by their memory address, and ``rename -enumerate`` numbers unnamed wires in that order,
so thread count and memory layout changed the names (707 lines differed between full7's and
full9's netlists, wire numbers only). A ``sort`` before the numbering fixes it: two syntheses
at 8 threads, two at 2 and two at 1 with different allocator settings gave byte-identical
netlists, with the same 52,467 cells and area; full10 and full11 synthesized byte-identical
netlists and floorplan databases from their clean checkouts. Sorting after every
``splitnets`` instead changed the mapping (51,705 cells) and was not used. Every recorded run
here ran at the Makefile's 8 threads.

Outline
-------

The floorplan now builds the frozen outline (die 1,837.84 x 1,413.72 um, core 1,817.28 x
1,391.04 um) and prints what the 56% derivation gives; the floorplan check fails when the die
or core differs (seen on a die widened by 20 um: ``FAIL frozen outline: die 1857.84 x
1413.72 um``).

Run full12
----------

Full12 closes every class above but one endpoint::

   fail hold/func/slow_1p08V_125C: -0.001989 ns (at least 0), u_corr.read_ch[2]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[2]; 1 of 12715 endpoints miss

The flop drives the macro's address pin with no delay cell; its clock arrives at 1.683 ns, the
macro's at 1.476 ns. The ECO's functional pass timed this net by its placement and left it at
+0.05 ns; routed, it came out 52 ps shorter. A third ECO pass (e914e1d) repairs the functional
hold again on the extracted result of the first two and routes its own changes. On full12's
database (run hold-1) it saw the same endpoint at -0.003 ns, touched 12 nets and routed them;
sign-off's slack check on the result (``--only slack``, before any antenna repair or DRC)
passes all 42 items::

   func  slow_1p08V_125C  setup     0.0373  u_corr.u_win_lo.rd_data[31]$_DFF_P_ -> u_corr.s11_partial[11]$_DFF_P_
   func  slow_1p08V_125C  hold      0.0704  u_disc.hist_write[29]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   func  fast_1p32V_m40C  hold      0.0502  u_disc.hist_write[29]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   shift fast_1p32V_m40C  hold      0.0616  u_fft.u_stage_2.line_i[163]$_DFF_P_ -> u_packer.stage_word[81]$_DFFE_PP_

That pass has not been through a whole run. The clocks check failed only because its
pending row had nothing left to cover, and the row is removed, with the own rows for insertion
delay and skew.

The view check passed on full12: the largest arc difference at the 15 fF port load is 9.8 ps
at the slow corner and 13.2 ps at the fast corner, both on rec_data outputs, and the SDC views
give the repository constraints' port slack within 0.4 ps. On full11 it failed on rec_data[14]
at the fast corner, 13.6 ps against a tolerance of 13.2 ps. The record registers sit in the
strip below the stack and their pins at the third channel's mouth, so each output carries
0.2 to 0.4 pF of its own wire, which the model lumps at its driver. That margin stays thin
until the registers or the pins move.

What was not run or stays open
------------------------------

- No run has yet passed every check: full12's one hold endpoint is fixed only in an ECO pass
  that was tried on full12's database (hold-1, slack alone) and has not been through a whole
  run.
- ``signoff run --release`` has not run, and the rebuilt and faults checks of the committed
  views (listed after full12) have not run in a whole ``make signoff``.
- The trunk non-default rule was tried once at global routing (run clk-3) and dropped; the
  routed trunks were not tried with it.
- The ECO's clock balance ran without its 40-net cap only on full10's route (546 nets); with
  the cap it has not yet had to act (0 nets in full11 and full12).
- Placement is not shown to repeat between clean runs: full11 and full12 placed from identical
  netlists and floorplans but with different flow scripts.

The whole run of the hold pass, the release run and the placement's repeatability followed
this record, in the record of release 1.0.
