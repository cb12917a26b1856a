Release 1.2
===========

Release 1.1 had no spare cells, so no logic change could be made in metal once its base layers
were made, and its record port gave the loss flag of a DECISION record refused in the cycle of
a packet event to a later record. Release 1.2 puts 105 clusters of spare cells into the base
and makes the loss-flag change as a metal-only ECO on four of them. The base is built from the
RTL frozen at e4040fa, and every run here is at the Makefile's 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 11 79

   * - Run
     - Commit
     - What it carried and its verdict
   * - place-sp
     - working tree
     - The spare clusters placed after global placement of release 1.1's floorplan. 105
       clusters, every placed cell within 97.5 um of a site, 15,938 um2 of spares; core_clk
       WNS +0.061 ns at placement, as in release 1.1.
   * - r12a-1
     - 6986d04
     - The base from a clean clone (synthesis and floorplan copied from place-sp, whose
       stamps they matched). The global-route repair left rec_ready's path to the read-ahead
       queue at -1.747 ns: u_packer._4065_ in the record channel drove u_packer._4067_ below
       the record buffer's macro through 0.34 pF of wire around the macro's west end (in
       release 1.1 a buf_8 drove that wire). The routed ECO mended it, but its functional pass
       left u_disc.s1_visit at -0.003 ns once routed, after +0.052 ns on its estimates.
   * - r12a-2
     - de045c8
     - A setup repair added to the ECO's last pass stopped at once on RSZ-0074 (a net that an
       earlier pass had routed again, whose global route reached 1 of its 4 pins), and the
       miss stayed. Removed again.
   * - r12v1
     - 2ae1cba
     - Sign-off of r12a-2's base and of the ECO on it, to find what else fails. Base: FAIL on
       parasitics and slack (-0.004 ns, rec_ready to u_packer.ahead_head[1]). ECO: the same,
       and rebuilt and record as expected before the views and figures were committed;
       frozen, equiv, gatesim, mutants, drc, lvs and the rest passed. The parasitics failure
       is one spare tie net, spare_c064_low1, whose wire is whole in the DEF but which the
       extractor joins only in part (four of its seven loads apart).
   * - r12a-3
     - a79cbd7
     - The ECO's functional pass keeps 100 ps of setup margin: worst setup +0.021 ns, hold
       +0.079 ns slow and +0.036 ns fast in the flow's own extraction.
   * - r12b
     - 816249a
     - ``make signoff RECORD=1`` on a copy of r12a-3's build, with its views committed.
       Both sign-offs FAIL: parasitics (spare_c064_low1) and slack, -0.016 ns on rec_ready to
       u_packer.ahead_head[1] at the slow corner; the ECO's rtl check failed on one register
       (below). rebuilt passed.
   * - r12a-4
     - e04acb2
     - The final stage splits a spare tie net that extracts open (spare_c064_low1 gave four
       pins to a new tie spare_c064_tie4). No net extracts open after it, and the slacks did
       not change.
   * - r12a-5
     - f4a4a8a
     - The ECO passes read the extracted wires before the constraints, so that the record
       port's reference register is picked with them. The ECO wrote the same database as
       r12a-4 (the final stage's stamp was unchanged), so the reference register did not
       change: the flow loads two corners and sign-off three (below).
   * - r12s
     - bc4c704
     - ``make signoff RECORD=1`` on r12a-4's build (r12a-5's ECO output is the same), with the
       patched block's views of r12a-4 committed. Base and patched block: SIGNOFF FAIL on
       slack alone (-0.016 ns, rec_ready to u_packer.ahead_head[1]); the patched block's rtl
       check fails as well and stands in signoff/pending as a 'tool:' row.
   * - r12c
     - d8b1473
     - The ECO's sessions load the typical corner too, so that they pick sign-off's reference
       register. The ECO again wrote the same database as r12a-4, so this reference is not
       what keeps the path short (below). Not signed off again.
   * - r12c-2
     - working tree
     - The functional pass timed its changed nets on the global routes instead of their
       placement, to see the detour around the macro. The resizer stopped on RSZ-0074
       (global routes reaching 1 of 2 and 1 of 7 pins) and left -1.090 ns on its estimates.
       Stopped, not kept.
   * - t1
     - working tree
     - The cause read on r12s's databases: rec_ready to u_packer.ahead_head[1] had +0.143 ns
       on 5_route's wires, which the functional pass (100 ps of margin) therefore left alone;
       its router then rerouted u_packer._1168_ in the record channel, which no repair had
       touched, from 56 to 78 fF (893 nets changed by more than 2 fF), and the path fell to
       -0.016 ns. The ECO's last pass, run again on r12s's 5_3_shift with a setup repair by
       sizing and pin swaps alone (no RSZ-0074 without buffering moves), sized three cells
       and gave +0.054 ns on its estimates; extracted and timed with sign-off's constraints,
       setup +0.039 ns at the slow corner (u_packer.ahead_word[97]) and hold +0.036 ns at the
       fast corner, before the antenna stage.

   * - p1
     - 12efb8a
     - The last pass's sizing in the ECO (commit of t1's change), run by ``make eco-views`` on
       a copy of r12a-4's build, whose stages up to 5_route matched the commit's stamps. Its
       5_3_hold equals t1's byte for byte. Sign-off's slack check on the patched block: setup
       +0.079 ns, hold +0.036 ns. Its views were committed (5319843), since the rec_ready arcs
       and the skew schedule changed.
   * - r13
     - 12efb8a
     - ``make signoff RECORD=1`` from a clean checkout. Every database equals r12a-4's up to
       5_3_shift and p1's after it, byte for byte. Base: SIGNOFF PASS, 28 checks. Patched
       block: rebuilt fails (the views of r12a-4 were still committed) and rtl is open; all
       other checks and all own scripts pass.
   * - x1, x2, x4 to x6
     - 5319843
     - The rtl check alone, to find what makes it fail on the patched block. x1: the patched
       RTL in rtl/ against r13's patched netlist fails as in r13, so the folder is not the
       cause. x2: the frozen RTL copied to build/eco/rtl against the base netlist passes. x4:
       the frozen RTL against the patched netlist fails the two registers that the ECO changes
       (u_packer.loss, u_packer.buffer_write_data[28]) and u_fft.u_stage_3.delayed_q[11]. x5:
       as x1 with ``--seed 7``: u_fft.u_stage_3 passes and bit 12 of u_fft.u_stage_4's delay
       line (line_q[0][12] to line_q[6][12]) goes unpaired instead, failing
       u_fft.u_stage_4.delayed_q[12]. x6: the base's own check (frozen RTL, base netlist) with
       ``--seed 7`` fails too: 42 registers of 2-D arrays (u_packer.stage_word[3][22] to [26]
       and more) go unpaired, and 12 registers and 18 macro inputs fail through them. The
       pairing of 2-D RTL arrays with the netlist's flattened names follows the check's
       sample draw, not the change.
   * - y1
     - 204e6b9
     - A probe of the naming, not a build: in a copy of r14's patched database the 192
       registers of u_fft.u_stage_3.line_q (and their nets) renamed from line_q[12k+b] to
       line_q[k][b]. The check then paired line_q by name, but 180 registers of line_i in the
       same stage went unpaired and 216 registers failed through them. Trial y2 found the
       probe's element order wrong: the vector holds element 0 at its top, so line_q[191] is
       line_q[0][11] and line_q[12k+b] is line_q[15-k][b]; the 216 failures were registers
       given another element's name.
   * - r14
     - 5319843
     - ``make signoff RECORD=1`` from a clean checkout, with p1's views committed. Every
       database equals r13's byte for byte (the GDS files differ in their bytes only). Base:
       SIGNOFF PASS, 28 checks. Patched block: SIGNOFF OPEN, 30 checks pass and rtl is open on
       its 'tool:' row, so it is not signed off. Every own script passes on both blocks.
   * - rel1
     - 5319843
     - ``signoff run signoff/savona_rx_eco.toml --release`` from a clean clone on r13's build
       (the same databases and views as r14's): SIGNOFF FAIL, 31 checks pass and rtl fails,
       since the release bars fail an open item.
   * - rel2
     - a78fe38
     - The same from a clean clone of a78fe38 (r14's figures recorded) on r14's build: SIGNOFF
       FAIL on rtl alone, 31 checks pass (record 17 of 17, rebuilt 6 of 6, faults 2 of 2).
   * - y2, y3
     - fe2cf2c
     - Probes of the naming on copies of r14's final databases, not builds: every register of
       an unpacked array (u_fft.u_stage_2 to u_stage_6's line_i and line_q, u_packer's
       stage_word and ahead_word; 1,724 flops, the tie cells named after them and 1,594
       nets) renamed to its RTL name, with the element order taken from read_slang's element
       drivers. The rtl check passed on the patched block at the default draw and with
       ``--seed 7`` (y2e, y2e7), and on the base at both (y2b, y2b7); y3 renamed u_stage_7's
       32 flops as well and passed on the patched block. equiv passed on both blocks against
       the synthesized netlists with their vector names.
   * - s1, s2
     - working tree
     - Synthesis that names the array registers as the RTL does: the netlist's logic is the
       same (every line equal once renamed), but placement differs. s1 renamed in Yosys before
       mapping, which changed ABC's results in every unit (52,627 cells against 52,569), and
       then after mapping; s2 renamed the written netlist's text, keeping its order. s2's
       floorplan equals r14's (all 49,789 cells in place, names mapped), but after global
       placement and its timing-driven repair only 257 of about 60,700 cells stand where r14's
       do (431 of 56,500 after 3_place), with 102 fewer repair cells; which step of the
       placer follows the names was not traced. A renamed netlist would therefore be a new
       base layout, whose closure and spare positions would have to be found again.
   * - n1
     - working tree
     - The rename moved to the final stage (flow/final.tcl with array_names.txt), run on a copy
       of r14's 5_5_opens.odb: 1,756 flops, 288 tie cells and 1,594 nets renamed; the final
       netlist and DEF equal r14's up to the names and the order of their lines.
       scripts/check_floorplan.py passes on it (no renamed register is a fence member), and
       sign-off's rtl and equiv checks pass on it against the renamed synthesized netlist
       (equiv in 17 s). Seen failing: with one register added to array_names.txt that the
       database lacks, the final stage stops before it writes anything ("1756 registers found
       of the 1757"); scripts/array_names.py stops on an empty netlist ("holds modules [], not
       only savona_rx"), and on a netlist without the arrays' flops and on a memory reading
       without memories ("no flop of an unpacked array found").
   * - n2
     - 6837977
     - The checks that the review of the register names asked for, seen failing on bad inputs
       (flow/rtl_names.tcl on the 4_cts.odb of a start of run r15 that was stopped for this
       change, whose names are those of the final stage's input). With the list of all 1,756 registers and 1,594 nets it renames
       them and 288 tie cells, and the chain report names chain 3's first flop
       u_fft.u_stage_3.line_q[11][11] (line_q[59] before). It stops without ARRAY_NAMES
       ("ARRAY_NAMES is not set"), on the list's old two-field lines ("unreadable line"), on a
       listed net that the database lacks ("cannot rename net") and on a listed register that
       it lacks ("1756 registers found of the 1757"). ``make array-names-test`` passes six
       designs, and fails when the one-bit stop is taken out of a copy of the script.
   * - r15
     - 6837977
     - ``make signoff RECORD=1`` from a clean checkout at 8 threads, with the register names.
       Base: SIGNOFF PASS, 28 checks. Patched block: SIGNOFF PASS, 31 checks (rtl 7 of 7,
       equiv 6 of 6, frozen 5 of 5 with 12 nets rerouted, rebuilt 6 of 6). The final stage
       renamed 1,756 registers, 288 tie cells and 1,594 nets. Every figure of runs/signoff.csv
       equals r14's, and every own script passes on both blocks with r14's figures. Read
       after the run: the base's 6_final.def equals a DEF written from its 5_5_opens.odb, line
       for line once the list's names are applied (1,146,034 lines each).
   * - rel3
     - 5af499c
     - ``signoff run signoff/savona_rx_eco.toml --release`` from a clean clone beside the
       lock, on r15's build: SIGNOFF PASS, 33 checks
       (lock 1 of 1, record 17 of 17, rebuilt 6 of 6, rtl, faults and frozen among them;
       levels does not apply).

Runs r12a-1 to r12c-2 built on a clean clone of 6986d04, with synthesis and the floorplan
copied from place-sp (their stamps matched, and both stages repeat byte for byte); each later
commit reran only the stages whose inputs' content changed. Runs r13 and r14 began with empty
build folders.

Spare cells
-----------

``make spares`` on r14's patched block (the base gives the same figures with no spare
used; r12s gave the same):

.. code-block:: text

   PASS  clusters: 105 clusters of 1577 cells
   mix: 105 sg13g2_a21oi_1, 105 sg13g2_buf_2, 53 sg13g2_dfrbp_1, 210 sg13g2_inv_1, 105 sg13g2_mux2_1, 210 sg13g2_nand2_1, 210 sg13g2_nor2_1, 105 sg13g2_o21ai_1, 369 sg13g2_tielo, 105 sg13g2_xor2_1
   PASS  area share: 15945 um2 of 944823 um2, 1.69% (bar 1.0 to 2.0%)
   PASS  reach: every gate within 97.9 um of a cluster's centre (bar 100.0 um), farthest u_fft.u_stage_1._1652_
   used: 4 spares: spare_c021_inv0 spare_c021_inv1 spare_c021_nor0 spare_c021_nor1
   spares: PASS

Every placed gate is within 97.9 um of a cluster's centre, which the 95 um lattice reach and
the 10 um bins of the site search give. The picture (``runs/spares.png``) shows the clusters
in orange and the four used by the ECO in red. One tie net, spare_c064_low1, was split by the
final stage (spare_c064_tie4), so cluster 64 holds five ties.

The ECO
-------

The change is ``eco/loss_flag.eco``. The ECO script's report (``build/eco/flow/reports/
spare_eco.txt``) gives each spare, its function, its nets and the farthest pin it joins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Output net
     - Inputs
     - Farthest pin
   * - spare_c021_nor0
     - NOR2
     - eco_event_loss_n
     - u_packer._1373_ (loss and not decision_commit), u_packer.decision_refuse
     - 155.3 um
   * - spare_c021_inv0
     - INV
     - eco_event_loss, which takes over u_packer._3937_/B and u_packer._3534_/A (bit 28 of
       the staging words)
     - eco_event_loss_n
     - 46.6 um
   * - spare_c021_inv1
     - INV
     - eco_refuse_n
     - u_packer.decision_refuse
     - 159.7 um
   * - spare_c021_nor1
     - NOR2
     - eco_refuse_alone, which takes over u_packer._5044_/B (the loss register's set term)
     - eco_refuse_n, event_push
     - 79.1 um

The script touched 9 nets (the four new ones, the two nets that lost pins, event_push and two
tie nets) and moved 3 pins, and found no antenna violation. Sign-off's frozen check on the
patched block: base_layers, pins, pin_order, outline and clock_tree unchanged, 0 cells added,
removed, moved and resized, 12 nets rerouted in r14 (11 in r12s; the router also reroutes
neighbours of the touched nets). Equivalence with the patched RTL's synthesis passes.

``make eco-faults`` runs the script on four bad change files, and each stops before the
database is changed (on r12a-1's build):

.. code-block:: text

   PASS  missing_spare: spare_eco: FAIL line 13: spare spare_c999_nor0 is missing from the base
   PASS  wrong_cell: spare_eco: FAIL line 20: spare spare_c021_inv1 is a sg13g2_inv_1, not a sg13g2_nand2_1
   PASS  far_spare: spare_eco: FAIL spare spare_c000_nor0 is 319.3 um from u_packer._3533_, beyond 200.0 um
   PASS  used_spare: spare_eco: FAIL line 13: spare spare_c021_nor0 is already used (A is on u_packer._1373_)

The loss_flag run
-----------------

The run refuses DECISION records in eight situations and checks bit 28 of every record at the
port. On the frozen RTL (``scripts/run_bench.sh loss_flag``):

.. code-block:: text

   FAIL loss_flag (cpu 0.340 s): ERROR at 145571 ns: LOSS FLAG DATA record 0x44e0ea50 of channel 39 (record 2 of the channel, 90 at the port): bit [28] is 0, expected 1
   0 passed, 1 failed

The run found 7 misplaced flags there. On the patched copy it passes, and all 11 runs pass in
the ECO's bench check (sign-off's bench on ``signoff/savona_rx_eco.toml``: 16 of 16 items).

The record-port trace
---------------------

The trace now stops with an error at its limit (24 levels) instead of leaving cells out.
``make record-trace-test`` plants a chain of 30 buffers behind rec_ready on the floorplan:

.. code-block:: text

   record_trace: floorplan traced, 33 registers with 146 cells beside them
   record_trace: planted chain stopped the trace: cells_after: the trace stopped at its limit of 24 levels before record_trace_chain_25
   record_trace: PASS

Release 1.1's databases trace within 12 levels, so the higher limit changed no placement.

Register names
--------------

The rtl check of the patched block failed in r13 and r14 on registers that the ECO does not
touch, and trials x5 and x6 showed that the failure followed the check's sample draw: it
paired the registers of the RTL's unpacked arrays (line_q[k][b]) with the netlist's flat
names (line_q[n]) and went wrong on some draws, the base's included. Probes y2 and y3 renamed
those registers in copies of r14's databases, and the check passed at both draws on both
blocks. Trials s1 and s2 showed that placement follows the names, so the flow renames at the
final stage (n1), and the review of the change added the checks of n2. Run r15 is the first
full build with the names.

.. list-table::
   :header-rows: 1

   * - Run
     - rtl, patched block
     - Verdict, patched block
     - ``--release``
   * - r14 and rel2
     - open, u_fft.u_stage_3.delayed_q[11] through 15 unpaired registers
     - SIGNOFF OPEN, 30 checks pass
     - SIGNOFF FAIL, 31 pass
   * - r15 and rel3
     - pass, 6,006 of 6,200 registers proved and 194 over 20,000 random cycles
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 33 checks

Not checked: the databases of r15 were not compared byte for byte with r14's, whose build is
gone; every sign-off figure and every own script's figure is equal.

Timing
------

Worst paths of each mode and corner in sign-off's reports (``scripts/worst_paths.py`` on the
report.json of each run). Run r15 gave every slack of r14 unchanged; its paths carry the RTL's
register names (u_packer.ahead_word[0][1] was ahead_word[97] in r14):

.. list-table::
   :header-rows: 1

   * - Kind, mode, corner
     - Release 1.1 (full19)
     - Base (r15)
     - Patched block (r15)
   * - setup, func, slow
     - +0.010 ns, u_disc.u_prev_bin.rd_data[17]$_DFF_P_/Q to u_disc.s4_product1_sum[28]$_DFF_P_/D
     - +0.079 ns, u_disc.s5_lag_re[31]$_DFF_P_/Q to u_disc.s6_y0[8]$_DFF_P_/D
     - +0.079 ns, u_disc.s5_lag_re[31]$_DFF_P_/Q to u_disc.s6_y0[8]$_DFF_P_/D
   * - setup, func, typ
     - +1.465 ns, rec_ready to u_packer.ahead_head[1]$_DFF_PN0_/D
     - +1.369 ns, rec_ready to u_packer.ahead_word[0][1]$_DFFE_PP_/D
     - +1.369 ns, rec_ready to u_packer.ahead_word[0][1]$_DFFE_PP_/D
   * - setup, func, fast
     - +2.117 ns, rec_ready to u_packer.ahead_head[1]$_DFF_PN0_/D
     - +2.060 ns, rec_ready to u_packer.ahead_word[0][1]$_DFFE_PP_/D
     - +2.060 ns, rec_ready to u_packer.ahead_word[0][1]$_DFFE_PP_/D
   * - setup, shift, slow
     - +24.414 ns, core_rst_n to u_cfg.g_sync[1].u_hi_gate.u_cell/GATE
     - +24.419 ns, core_rst_n to u_cfg.g_sync[0].u_hi_gate.u_cell/GATE
     - +24.419 ns, core_rst_n to u_cfg.g_sync[0].u_hi_gate.u_cell/GATE
   * - setup, shift, typ
     - +26.140 ns, core_rst_n to u_cfg.g_sync[1].u_hi_gate.u_cell/GATE
     - +26.136 ns, core_rst_n to u_cfg.g_sync[0].u_hi_gate.u_cell/GATE
     - +26.136 ns, core_rst_n to u_cfg.g_sync[0].u_hi_gate.u_cell/GATE
   * - setup, shift, fast
     - +27.122 ns, core_rst_n to u_cfg.g_sync[1].u_hi_gate.u_cell/GATE
     - +27.114 ns, core_rst_n to u_cfg.g_sync[0].u_hi_gate.u_cell/GATE
     - +27.114 ns, core_rst_n to u_cfg.g_sync[0].u_hi_gate.u_cell/GATE
   * - hold, func, slow
     - +0.046 ns, u_corr.write_window[63]$_SDFF_PP0_/Q to u_corr.u_win_hi.u_mem/B_DIN[31]
     - +0.079 ns, u_corr.read_ch[6]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[6]
     - +0.079 ns, u_corr.read_ch[6]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[6]
   * - hold, func, typ
     - +0.088 ns, u_corr.s11_ch[3]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/B_ADDR[3]
     - +0.054 ns, u_corr.read_ch[6]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[6]
     - +0.054 ns, u_corr.read_ch[6]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[6]
   * - hold, func, fast
     - +0.011 ns, u_corr.write_window[63]$_SDFF_PP0_/Q to u_corr.u_win_hi.u_mem/B_DIN[31]
     - +0.036 ns, u_corr.read_ch[6]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[6]
     - +0.036 ns, u_corr.read_ch[6]$_DFF_P_/Q to u_corr.u_win_lo.u_mem/A_ADDR[6]
   * - hold, shift, slow
     - +0.240 ns, u_fft.u_stage_4.line_q[19]$_DFF_P_/Q to u_packer.buffer_write_addr[0]$_DFF_PN0_/SCD
     - +0.264 ns, u_fft.u_stage_3.line_q[2][8]$_DFF_P_/Q to u_disc.s9_cfo[10]$_DFF_P_/SCD
     - +0.264 ns, u_fft.u_stage_3.line_q[2][8]$_DFF_P_/Q to u_disc.s9_cfo[10]$_DFF_P_/SCD
   * - hold, shift, typ
     - +0.136 ns, u_fft.u_stage_4.line_q[19]$_DFF_P_/Q to u_packer.buffer_write_addr[0]$_DFF_PN0_/SCD
     - +0.146 ns, u_fft.u_stage_2.line_q[26][6]$_DFF_P_/Q to u_corr.s11_first1$_DFF_P_/SCD
     - +0.146 ns, u_fft.u_stage_2.line_q[26][6]$_DFF_P_/Q to u_corr.s11_first1$_DFF_P_/SCD
   * - hold, shift, fast
     - +0.059 ns, u_ring.data_hold[5]$_DFFE_PP_/Q to u_ring.reg_wdata[5]$_DFFE_PP_/D
     - +0.063 ns, u_fft.u_stage_2.line_q[26][6]$_DFF_P_/Q to u_corr.s11_first1$_DFF_P_/SCD
     - +0.063 ns, u_fft.u_stage_2.line_q[26][6]$_DFF_P_/Q to u_corr.s11_first1$_DFF_P_/SCD

The two thin paths of release 1.1 stay positive in r14 and r15: the u_disc.u_prev_bin read
into the stage 4 adder and the window word into u_corr.u_win_hi. r12s's only miss, rec_ready to
u_packer.ahead_head[1] at the slow corner (-0.016 ns), is closed; the worst setup path at the
slow corner is now inside u_disc (+0.079 ns), and rec_ready's worst path ends on
u_packer.ahead_word[0][1] (+1.369 ns typical, +2.060 ns fast).

The cause of r12s's miss, read in trial t1: the path crosses the record buffer's macro between
the record channel and the strip below the stack (u_packer._3291_, a NOR2, drives the record
port's four enable buffers and wire17780 and wire17779, the long-wire buffers that repair put
round the macro's west end). No cell of it changed in the ECO, and on 5_route's wires it had
+0.143 ns, above the functional pass's 100 ps margin, so no repair touched it. The pass's
router rerouted the NOR2's output net among the new nets in the record channel: 56 fF of wire
became 78 fF, the NOR2's slew rose from 0.57 to 0.72 ns and the path lost 0.16 ns. The record
port's reference register (40 ps apart between the flow's two corners and sign-off's three)
was not the cause: loading the typical corner in r12c left the ECO's database as it was.

The ECO's last pass now repairs setup on the extracted result of the earlier passes by sizing
cells and swapping pins alone, with 50 ps of margin, after its electrical repair and before
its hold repair. In r14 (as in t1 and p1) it found 3 endpoints under its margin, the worst at
-0.015 ns, and sized cells up to +0.054 ns on its estimates; over the whole pass six buffers were sized
up (place14359 on the ahead_head path from buf_2 to buf_4 among them; three of the six by the
electrical repair) and two hold buffers added. Sign-off then measured +0.079 ns.

Two flow faults were found on the way. The global-route repair in r12a-1 left a cross-macro
net driven by a NOR2 (0.34 pF), which the ECO's functional pass mended. A full setup repair in
the ECO's last pass stops on RSZ-0074, so the functional pass keeps 100 ps of setup margin and
the last pass sizes cells only.
