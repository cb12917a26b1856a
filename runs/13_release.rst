Release 1.0
===========

Run full12 left one functional hold endpoint open, which the ECO's third pass (e914e1d)
repaired on full12's database alone. This record takes that pass through whole runs, makes the
flow repeat from a clean checkout, and ends with the release run of the commit that holds the
views. Every run here is ``make signoff`` from a fresh clone with an empty build folder at the
Makefile's 8 threads, and the RTL stayed frozen at e4040fa.

.. list-table::
   :header-rows: 1
   :widths: 10 11 79

   * - Run
     - Commit
     - What it carried and its verdict
   * - rep-1, rep-2
     - 9981bee
     - Two clean builds side by side, stopped during routing once their floorplan databases
       differed.
   * - det-1, det-2
     - 27053ce
     - The fence order fix, built through ``4_cts`` at 2 threads: byte-identical databases
       at every stage.
   * - full14
     - 27053ce
     - ``make signoff RECORD=1``. ``SIGNOFF FAIL``, 30 checks passing: only rebuilt failed,
       because the committed skew schedule was full12's.
   * - full15
     - 27053ce
     - The same commit again, side by side with full14, through the views; its ``signoff
       run`` was stopped once its views matched full14's.
   * - full16
     - 92d47bd
     - The release run, with full14's views committed: ``SIGNOFF PASS``, 31 checks passing,
       and ``signoff run --release`` from a second clean clone of the same commit on its
       build: ``SIGNOFF PASS``, 32 checks passing.

Repeatability
-------------

Rep-1 and rep-2 synthesized byte-identical netlists but wrote different ``2_floorplan.odb``
files. Their DEFs differed only in the member order of the three channel fences (the same 142,
147 and 144 cells in each). The floorplan script sorted the members with ``lsort -unique`` over
instance handles, whose text is a memory address, so the order followed the allocator and the
placement diverged from there. The members are now ordered by cell name (27053ce).

With that fix, det-1 and det-2 gave byte-identical databases from synthesis through the clock
tree, and full14 and full15, at 8 threads, gave byte-identical databases at every stage from
``1_synth.v`` to ``6_final.odb``, and byte-identical LEF, Liberty, SDC and skew schedule views.
The one exception is ``5_1_grt.odb``, whose bytes differ while its DEF and its route guides are
identical; the difference does not carry on, and ``5_2_droute.odb`` onwards are identical again.

Run full14
----------

Full14 passes every check but rebuilt, whose committed views were full12's::

   FAIL  rebuilt      5 of 6 items passed, 0 s
           fail views/savona_rx_skew_schedule.txt: differs from build/flow/views/savona_rx_skew_schedule.txt
   SIGNOFF FAIL savona_rx (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

The Liberty views differed from full12's within the check's tolerance, and the LEF and SDC
views were unchanged. The ECO's hold pass found the same five endpoints as on full12's
database (run hold-1) and repaired them::

   eco: hold mode, routed, worst min slack at the slow corner -0.003 ns
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: hold mode, repaired, changed nets estimated, worst min slack at the slow corner 0.070 ns

Worst paths, from ``timing/MODE/CORNER/{setup,hold}.rpt``::

   func  slow_1p08V_125C  setup     0.0384  u_corr.u_win_lo.rd_data[31]$_DFF_P_ -> u_corr.s11_partial[11]$_DFF_P_
   func  slow_1p08V_125C  hold      0.0704  u_disc.hist_write[29]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   func  typ_1p20V_25C    setup     1.4796  rec_ready -> u_packer.rec_data[14]$_DFFE_PP_
   func  typ_1p20V_25C    hold      0.0682  u_disc.disc_ch[2]$_DFF_P_ -> u_disc.u_prev_bin.u_mem
   func  fast_1p32V_m40C  setup     2.1420  rec_ready -> u_packer.rec_data[14]$_DFFE_PP_
   func  fast_1p32V_m40C  hold      0.0502  u_disc.hist_write[29]$_DFF_P_ -> u_disc.u_soft_hist.u_mem
   shift slow_1p08V_125C  setup    23.7328  core_rst_n -> u_cfg.g_sync[1].u_lo_gate.u_cell_copy_2
   shift slow_1p08V_125C  hold      0.2005  u_corr.s12_bit$_DFF_P_ -> u_corr.visit_bit$_DFF_P_
   shift typ_1p20V_25C    setup    25.7004  core_rst_n -> u_cfg.g_sync[1].u_lo_gate.u_cell_copy_2
   shift typ_1p20V_25C    hold      0.1229  u_corr.s12_bit$_DFF_P_ -> u_corr.visit_bit$_DFF_P_
   shift fast_1p32V_m40C  setup    26.8103  core_rst_n -> u_cfg.g_sync[1].u_lo_gate.u_cell_copy_2
   shift fast_1p32V_m40C  hold      0.0616  u_fft.u_stage_2.line_i[163]$_DFF_P_ -> u_packer.stage_word[81]$_DFFE_PP_

Against full12, at the slow corner unless stated:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - full12
     - full14
     - Limit
   * - Worst setup slack, ns
     - +0.036
     - +0.038
     - 0
   * - Worst hold slack, func, slow / typical / fast, ns
     - -0.002 / +0.015 / +0.027
     - +0.070 / +0.068 / +0.050
     - 0
   * - Worst hold slack, shift, fast, ns
     - +0.062
     - +0.062
     - 0
   * - Hold buffers (at macro inputs), share of cell area
     - 657 (223), 1.15%
     - 662 (228), 1.16%
     - 8%
   * - Core insertion delay, slow / fast, ns
     - 2.141 / 0.985
     - 2.141 / 0.985
     - 2.7
   * - Core skew, slow / fast, ns
     - 0.279 / 0.149
     - 0.279 / 0.149
     - 0.6
   * - Macro offsets, slow / fast, ns
     - 0.434 to 0.611 / 0.217 to 0.289
     - 0.434 to 0.611 / 0.217 to 0.289
     - 0.7
   * - Largest view arc difference at 15 fF, slow / fast, ps
     - 9.8 / 13.2
     - 11.2 / 13.2
     - 1% or 10
   * - Power on the workload, mW
     - 95.96
     - 95.96
     -

The clock tree is full12's: the five hold buffers of the third pass sit on data nets only.

Bench and mutants
-----------------

Full14's mutation run still reports mutants 8, 93 and 103 as survivors, because its commit
predates the bench's new cases (91aeb8a). The reset_core run now ends with a core reset pulse
in scan mode while a frame end is in the channel pipeline, and with two core resets timed by
the ring host to a read; backpressure ends by filling the record buffer again and pulsing a
scan-mode reset in the cycle after a refused DECISION record. With scan_mode at 0 the reset
synchronizer holds the core in reset for at least two edges, at which both lost-reset flops
load 0 anyway, so only the scan-mode bypass of the pin reset shows them. Each new check was
seen to fail on its mutant, applied by hand to a copy of the RTL (mutant 8: ``MISMATCH ring
frame 0x108800000000 ... got 0x170800000000``; mutant 93: ``MISMATCH decision stream, record
word 840``; mutant 103: ``MISMATCH ring frame 0x109800000000 ... got 0x171800000002``).
Full16 carries them: 30 of 30 mutants caught over all modules and 20 of 20 in control logic,
with branch coverage up from 96.0% to 96.2% (the reset synchronizer's scan-mode bypass is now
reached).

Release run
-----------

Full16 (92d47bd) is ``make signoff RECORD=1`` from a clean clone of the commit that holds
full14's views. Its databases from ``1_synth.v`` to ``6_final.odb`` are byte-identical to
full14's (``5_1_grt.odb`` again aside, which equals full15's), and so are its worst paths, its
skew schedule report and every sign-off figure but the three that the bench changes::

   branches_percent          95.97 (full14)  96.21 (full16)
   mutants_percent           96.67           100.0
   control_mutants_percent   90.0            100.0

::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  drc          3 of 3 items passed, 1457 s
           note: density was not checked
   SIGNOFF PASS savona_rx: 31 passed; not applicable: frozen, levels, record
   check_views: PASSED

The project's own scripts that ``make signoff`` runs pass: the scan shift moves data through
all 8 chains of the routed netlist, every control output is known after reset in the
four-state simulation, the floorplan check passes, and the view check passes with the figures
of full14. Record is not applicable because the run wrote runs/signoff.csv, which is committed
with this record.

The release bars need every check of one run, so ``signoff run signoff/savona_rx.toml
--release`` ran from a second clean clone of 92d47bd whose build folder is full16's, at the same
time as full16's own sign-off::

   PASS  drc          3 of 3 items passed, 493 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       2 of 2 items passed, 286 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS savona_rx: 32 passed; not applicable: frozen, levels

The release run leaves out the kit's extra DRC rules at this size; full16's own DRC ran them
and found no marker. Neither run checked metal density.

Synchronizer pairs
------------------

Nothing in the flow keeps the two flops of a synchronizer on one leaf clock net, so the pairs
of the final database were measured afterwards (run sync-1). ``scripts/sync_pairs.tcl`` on
full16's database, and ``make sync-pairs`` on full14's identical one, both found::

   sync_pairs: 20 pairs, 8 on two leaf clock nets, least setup slack 5.922 ns at slow (u_ring.u_core_link.u_sync.meta\[1\]$_DFF_PN0_)
   sync_pairs: PASSED

No pair has a cell between its flops, and the capturing flop of a split pair arrives at most
29 ps early (u_ring.u_core_link.u_sync, slow corner). On a copy of the database with a buffer
put in front of u_adc_rst.stage2 the check failed::

   FAIL  u_adc_rst.stage1$_DFF_PN0_ drives no flop D pin directly (loads: bad_buffer/A, u_adc_rst.stage2$_DFF_PN0_/SCD)
   sync_pairs: FAILED, 1 pairs

The check joined ``make signoff`` after the release commit and was not part of full16.

What was not run or stays open
------------------------------

- Full15's ``signoff run`` was stopped; its build is compared with full14's by database and
  view bytes only.
- Metal density was not checked by either sign-off run, and the release run's DRC left out
  the kit's extra rules (full16's own DRC ran them).
- The cause of the byte difference in ``5_1_grt.odb`` between full14 and full15 was not
  traced, since nothing downstream differs.
- The rec_data arcs still carry 0.2 to 0.4 pF of the record outputs' own wire, and the fast
  view's largest difference at 15 fF, 13.2 ps, stays close to its tolerance.
