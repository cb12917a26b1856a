run,netlist,stage,core_wns_ns,core_tns_ns,hold_fast_ns,overflow,drc,synth_cell_area_um2,placed_utilization_pct,record
grid-1,stand-in with the seven macros,floorplan failed (PDN-0179),,,,,not routed,223673,,01_power_grid.rst
grid-2,stand-in with the seven macros,floorplan,,,,,not routed,223673,,01_power_grid.rst
sram-lib,stand-in with the seven macros,placement failed (RSZ-0169),,,,,not routed,223673,,02_sram_liberty.rst
fences-1,stand-in with the seven macros,placement failed (DPL-0036),,,,,not routed,223673,,03_channel_fences.rst
fences-2,stand-in with the seven macros,placement,-1.435,-69.129,-0.308,0,not routed,223673,52.3,03_channel_fences.rst
trial-1,landed units on a trial top,placement,-1.998,-177.374,-0.299,,not routed,959773,,04_trial_units.rst
trial-2,landed units on a trial top,placement with repair_timing,-0.604,-20.021,-0.297,0,not routed,959773,61.0,04_trial_units.rst
trial-3,landed units on a trial top,placement with the sync word guide,-1.394,-34.168,-0.298,,not routed,959773,,04_trial_units.rst
trial-4,landed units on a trial top,placement with free scan controls,-0.922,-37.782,-0.298,,not routed,959773,,04_trial_units.rst
top-1,RTL at 9cf43e5 (NUM_HYP 8),placement,-1.147,-51.302,-0.298,,not routed,766781,,05_first_top.rst
top-2,RTL at e4040fa (NUM_HYP 4),placement with two repair rounds and 1 ns slews,-0.029,-0.073,-0.298,0,not routed,723921,57.0,05_first_top.rst
top-3,RTL at e4040fa (NUM_HYP 4),placement without the sync word guide,0.005,0.000,-0.299,0,not routed,723921,57.1,05_first_top.rst
ties-1,RTL at e4040fa (NUM_HYP 4),placement with shared ties,-0.068,-0.094,-0.299,,not routed,723921,57.4,07_shared_ties.rst
ties-2,RTL at e4040fa (NUM_HYP 4),placement with shared ties and wires estimated after each legalization,0.044,0.000,-0.299,,not routed,723921,57.4,07_shared_ties.rst
ties-3,RTL at e4040fa with the synthesis of 711ee2e,placement with shared ties and wires estimated after each legalization,0.068,0.000,-0.299,0,not routed,724384,57.4,07_shared_ties.rst
full1,RTL at e4040fa (NUM_HYP 4) placed as top-3,routed and signed off (FAIL: 20 checks pass),-1.981,-264.1,-0.103,0,0 router and KLayout markers; 44 antenna nets,723921,57.1,08_first_route.rst
full2,RTL at f713a10 with shared ties and -nordff,routed; sign-off of timing and layout checks (drc and lvs not run),-2.189,-55.51,-0.263,0,0 router markers; 36 antenna nets,724384,57.4,09_second_route.rst
full3,RTL at e4040fa (frozen),routed; make skew and OpenSTA on the skew script's wires (no sign-off run),-2.304,,-0.124,0,not run; 0 antenna nets after the fence-free antenna stage,724384,,10_clock_tree.rst
tree-1,scan database of full3,tree and global route only,,,,0,not routed,724384,,10_clock_tree.rst
tree-2,scan database of full3,tree and global route only,,,,0,not routed,724384,,10_clock_tree.rst
tree-3,scan database of full3,tree and global route only,-1.386,,-0.148,0,not routed,724384,,10_clock_tree.rst
full4,RTL at e4040fa with read registers alone in the channels,stopped at the tree pass of routing,-0.637,,-0.444,0,not routed,724384,,10_clock_tree.rst
tree-4a,scan database of full4,tree and global route only,,,,0,not routed,724384,,10_clock_tree.rst
tree-4,scan database of full4,tree and global route only,-0.589,,-0.138,0,not routed,724384,,10_clock_tree.rst
full5,RTL at e4040fa with read registers alone in the channels (d5ed58f),placement failed (GPL-0305 in the discriminator's nearly empty channel),,,,,not routed,724384,,11_signoff.rst
full6,RTL at e4040fa (bcfdf3b),make signoff from a clean checkout: SIGNOFF FAIL with 24 checks passing,-0.372,,-0.007,0,0 markers; 0 antenna nets,724384,57.4,11_signoff.rst
full7,RTL at e4040fa (9be11df) with the routed ECO,make signoff from a clean checkout: SIGNOFF FAIL with 25 checks passing (OPEN with the present pending list),-0.203,,0.050,0,0 markers; 0 antenna nets,724384,57.4,11_signoff.rst
full8,RTL at e4040fa (9c769fc),stopped in the signal pass of routing (DPL-0036 in the hold repair's own placement),,,,0,not routed,724384,,11_signoff.rst
full9,RTL at e4040fa (9478b99) with the frozen outline,make signoff from a clean checkout: SIGNOFF OPEN with 26 checks passing (slack; clocks; electrical open),-1.744,,0.042,0,0 markers; 0 antenna nets,724384,,12_closure.rst
full10,RTL at e4040fa (933695b) with clock gate copies and the two-mode ECO,make signoff from a clean checkout: SIGNOFF FAIL with 26 checks passing (slack failed only on its stale pending row; clocks; electrical open),0.073,,0.053,0,0 markers; 0 antenna nets,724384,,12_closure.rst
full11,RTL at e4040fa (c1f5a02) with the per-pass ECO and gate copies in channels,make signoff from a clean checkout: SIGNOFF FAIL with 27 checks passing (electrical failed only on its stale pending row; clocks open; check-views 2 arcs over),0.010,,0.042,0,0 markers; 0 antenna nets,724384,61.7,12_closure.rst
full12,RTL at e4040fa (6a76b07) with gate copies for the strip below the stack,make signoff from a clean checkout: SIGNOFF FAIL with 27 checks passing (slack: one hold endpoint -0.002 ns at the slow corner; clocks failed only on its stale pending row; check-views pass),0.036,,0.027,0,0 markers; 0 antenna nets,724384,57.5,12_closure.rst
hold-1,full12's ECO result (e914e1d),functional hold pass of the ECO on 5_3_shift; sign-off slack alone: 42 of 42 items pass,0.037,,0.050,0,not checked,724384,,12_closure.rst
rep-1,RTL at e4040fa (9981bee),two clean builds side by side stopped during routing: identical netlists; floorplan databases differ in fence member order,,,,,not routed,724384,,13_release.rst
rep-2,RTL at e4040fa (9981bee),as rep-1,,,,,not routed,724384,,13_release.rst
det-1,RTL at e4040fa (27053ce) at 2 threads,through 4_cts: byte-identical to det-2 at every stage,,,,,not routed,724384,57.5,13_release.rst
det-2,RTL at e4040fa (27053ce) at 2 threads,as det-1,,,,,not routed,724384,57.5,13_release.rst
full14,RTL at e4040fa (27053ce) with the ECO's hold pass and fence members by name,make signoff from a clean checkout: SIGNOFF FAIL with 30 checks passing (rebuilt: the committed skew schedule was full12's),0.038,,0.050,0,0 markers; 0 antenna nets,724384,57.5,13_release.rst
full15,RTL at e4040fa (27053ce),flow and views from a clean checkout beside full14: byte-identical databases and views; signoff run stopped,,,,0,not checked,724384,57.5,13_release.rst
full16,RTL at e4040fa (92d47bd) with full14's views,make signoff from a clean checkout: SIGNOFF PASS with 31 checks passing; signoff run --release on its build: SIGNOFF PASS with 32 checks passing (release 1.0),0.038,,0.050,0,0 markers; 0 antenna nets,724384,57.5,13_release.rst
sync-1,full16 database (92d47bd) with scripts/sync_pairs.tcl,the synchronizer pair check on the final database (make sync-pairs on full14's identical database gives the same table): 20 pairs with no cell between; 8 on two leaf clock nets (at most 29 ps); least setup slack 5.922 ns at slow,,,,,,,,13_release.rst
rel10,RTL at e4040fa (2f31030),release 1.0 rebuilt from a clean checkout through the views for the before figures: view check with the 50 fF bar FAIL (82 rec_data arcs); pair check with 22 pairs FAIL (10 on two leaf nets),,,,,not checked,724384,57.5,14_release_1_1.rst
port-1,RTL at e4040fa (working tree),record port in a fence of its own at the pins: global placement stopped (RSZ-2008) then diverged (GPL-0307),,,,,not routed,724384,,14_release_1_1.rst
port-2,RTL at e4040fa (working tree),record registers and hold loops in the record channel's fence and locked at their pins: -0.757 ns at global routing after repair; stopped,-0.757,,,,not routed,724384,57.4,14_release_1_1.rst
port-3,RTL at e4040fa (working tree),with rec_ready's gates at the port: make signoff SIGNOFF FAIL with 29 checks passing (electrical on 13 scan_en pins; rebuilt and record for the changed layout); view check PASS (3.0 ps at 50 fF),0.042,,0.050,0,0 markers; 0 antenna nets,724384,57.4,14_release_1_1.rst
full17,RTL at e4040fa (d0e2a0f),22 stacked pairs and the lifted scan_en repair: sign-off stopped after electrical failed on two ECO-routed nets (0.367 pF against 0.30 pF),,,,0,not checked,724384,57.4,14_release_1_1.rst
full18,RTL at e4040fa (aadde77),full17's build again from the ECO with the electrical repair in the hold pass: 14 sign-off checks PASS; views committed in 9f2a2ec,0.010,,0.011,0,not checked,724384,57.4,14_release_1_1.rst
full19,RTL at e4040fa (9f2a2ec) with full18's views,make signoff from a clean checkout: SIGNOFF PASS with 31 checks passing and every own script passing; signoff run --release from a clean clone of faab928 on its build: SIGNOFF PASS with 32 checks passing (release 1.1),0.010,,0.011,0,0 markers; 0 antenna nets,724384,57.4,14_release_1_1.rst
place-sp,RTL at e4040fa (working tree),spare clusters after global placement: 105 clusters and 15938 um2; placement WNS as in release 1.1,0.061,0.000,,,not routed,724384,58.1,15_release_1_2.rst
r12a-1,RTL at e4040fa (6986d04),base with spares through the routed ECO: setup -0.003 ns (u_disc.s1_visit) after the functional pass,-0.003,,0.036,0,not checked,724384,58.1,15_release_1_2.rst
r12v1,RTL at e4040fa (2ae1cba) and the loss-flag ECO,sign-off of r12a-2's base and ECO: FAIL on parasitics (spare_c064_low1) and slack (-0.004 ns); ECO frozen and equiv PASS,-0.004,,0.036,0,0 markers,724384,58.1,15_release_1_2.rst
r12a-3,RTL at e4040fa (a79cbd7),ECO functional pass with 100 ps of setup margin: +0.021 ns in the flow's extraction,0.021,,0.036,0,not checked,724384,58.1,15_release_1_2.rst
r12b,RTL at e4040fa (816249a) and the loss-flag ECO,make signoff on r12a-3's build: FAIL on parasitics and slack (-0.016 ns rec_ready to u_packer.ahead_head[1]); ECO rtl fails on u_fft.u_stage_3.delayed_q[11],-0.016,,0.036,0,0 markers,724384,58.1,15_release_1_2.rst
r12s,RTL at e4040fa (bc4c704) and the loss-flag ECO,make signoff RECORD=1 on r12a-4's build (split tie net): base and ECO FAIL on slack alone (-0.016 ns); ECO rtl as a tool row,-0.016,,0.036,0,0 markers,724384,58.1,15_release_1_2.rst
t1,RTL at e4040fa (working tree),ECO last pass with a setup repair by sizing on r12s's 5_3_shift: 3 cells sized; +0.039 ns setup slow and +0.036 ns hold fast with sign-off's constraints before the antenna stage,0.039,,0.036,,not checked,724384,58.1,15_release_1_2.rst
p1,RTL at e4040fa (12efb8a) and the loss-flag ECO,make eco-views on a copy of r12a-4's build: ECO last pass sized against setup; sign-off slack PASS (setup +0.079 ns; hold +0.036 ns); views committed in 5319843,0.079,,0.036,0,not checked,724384,58.1,15_release_1_2.rst
r13,RTL at e4040fa (12efb8a) and the loss-flag ECO,make signoff RECORD=1 from a clean checkout: base SIGNOFF PASS (28 checks); ECO rebuilt fails (views of r12a-4) and rtl open; own scripts pass,0.079,,0.036,0,0 markers; 0 antenna nets,724384,58.1,15_release_1_2.rst
x1 x2 x4 x5 x6,RTL at e4040fa (5319843) and the loss-flag ECO,rtl check alone on r13's netlists: patched RTL fails in rtl/ as in build/eco; --seed 7 moves the unpaired delay-line bit to u_fft.u_stage_4 and fails the base as well,,,,,not checked,724384,58.1,15_release_1_2.rst
r14,RTL at e4040fa (5319843) and the loss-flag ECO,make signoff RECORD=1 from a clean checkout: base SIGNOFF PASS (28 checks); ECO SIGNOFF OPEN (30 checks pass; rtl open on its tool row); own scripts pass; databases equal r13's,0.079,,0.036,0,0 markers; 0 antenna nets,724384,58.1,15_release_1_2.rst
rel1,RTL at e4040fa (5319843) and the loss-flag ECO,signoff run --release of the ECO configuration on r13's build: SIGNOFF FAIL on rtl alone (31 checks pass),0.079,,0.036,0,0 markers; 0 antenna nets,724384,58.1,15_release_1_2.rst
rel2,RTL at e4040fa (a78fe38) and the loss-flag ECO,signoff run --release of the ECO configuration on r14's build: SIGNOFF FAIL on rtl alone (31 checks pass; record 17 of 17),0.079,,0.036,0,0 markers; 0 antenna nets,724384,58.1,15_release_1_2.rst
y1,RTL at e4040fa (204e6b9) and the loss-flag ECO,rtl check on a copy of r14's patched database with u_fft.u_stage_3.line_q renamed to 2-D names: line_q pairs by name but line_i goes unpaired (180) and 216 registers fail,,,,,not checked,724384,58.1,15_release_1_2.rst
y2 y3,RTL at e4040fa (fe2cf2c) and the loss-flag ECO,rtl check on copies of r14's final databases with every unpacked array's registers renamed to RTL names: passes on both blocks at the default draw and with --seed 7; equiv passes,,,,,not checked,724384,58.1,15_release_1_2.rst
s1 s2,RTL at e4040fa (working tree),synthesis with RTL register names: same logic but global placement differs (257 of about 60700 cells in r14's places after 3_1_global),,,,,not routed,724384,,15_release_1_2.rst
n1,RTL at e4040fa (working tree),final stage renames r14's 5_5_opens by array_names.txt: 1756 flops and 1594 nets; netlist and DEF equal r14's up to names; rtl and equiv pass,,,,,not checked,724384,58.1,15_release_1_2.rst
n2,RTL at e4040fa (6837977),fail-once runs of the final stage's rename checks and make array-names-test,,,,,not checked,724384,,15_release_1_2.rst
r15,RTL at e4040fa (6837977) and the loss-flag ECO,make signoff RECORD=1 from a clean checkout with RTL register names: base SIGNOFF PASS (28 checks); ECO SIGNOFF PASS (31 checks; rtl passes); own scripts pass; figures equal r14's,0.079,,0.036,0,0 markers; 0 antenna nets,724384,58.1,15_release_1_2.rst
rel3,RTL at e4040fa (5af499c) and the loss-flag ECO,signoff run --release of the ECO configuration on r15's build: SIGNOFF PASS (33 checks; lock and record pass),0.079,,0.036,0,0 markers; 0 antenna nets,724384,58.1,15_release_1_2.rst
