# savona_rx

savona_rx is the demodulation block of a protocol-analyzer capture ASIC. It takes the whole
2.402 to 2.480 GHz band as complex ADC samples, splits every 1 us into 128 bins with a
streaming FFT, and demodulates all 79 Classic Bluetooth channels at once with a lag-product
discriminator. Each channel's last 64 bits are matched against loaded sync words, and matched
packets leave as timestamped 32-bit records on a valid/ready port. The block is written in
SystemVerilog and built flat for IHP SG13G2 at 144 MHz, with seven SRAM macros, three clocks,
full scan and clock gating.

![Routed layout of the patched block, run r15 (release 1.2)](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them
are in [doc/design_review.rst](doc/design_review.rst). The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided something.
The integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is signed off. It puts 105 clusters of spare cells into the base layout and fixes
the loss flag of a DECISION record refused in the cycle of a packet event as a metal-only ECO
on four of them (see [doc/plan.rst](doc/plan.rst), sections Spare cells and ECO on spare
cells).

`make signoff RECORD=1` from a clean checkout of commit 6837977 at the Makefile's 8 threads
(run r15) signs off the base with `signoff/savona_rx.toml` and the patched block with
`signoff/savona_rx_eco.toml`:

- Base: `SIGNOFF PASS`, 28 checks passing (lock, frozen, rebuilt, levels, faults and record
  do not apply). It covers the frozen RTL, its bench, coverage and mutants, and the base
  layout with its spares: timing in both modes at three corners, the power grid and IR drop,
  DRC, LVS and antennas, and equivalence of its netlist with the frozen RTL.
- Patched block: `SIGNOFF PASS`, 31 checks passing (lock, levels and record do not apply).
  It covers the patched RTL and bench (the loss_flag run included), the patched layout with
  the same checks, the committed views against a rebuild, and the `[frozen]` figures against
  the base's final database: 0 cells added, removed, moved and resized, with 12 nets
  rerouted.
- `signoff run signoff/savona_rx_eco.toml --release` on that build (run rel3, from a clean
  clone of 5af499c beside the locked limits): `SIGNOFF PASS`, 33 checks
  passing (lock and record included; levels does not apply).
- The project's own scripts pass on both blocks: scan shift through 8 of 8 chains, four-state
  after reset, floorplan check, view check, 22 synchronizer pairs, record port, spare cells and
  the four ECO fault runs.

Worst setup is +0.079 ns and worst functional hold +0.036 ns (fast corner), on both blocks.
The rtl check, open on the patched block in runs r13 and r14, now passes: it paired the
registers of the RTL's unpacked arrays with the netlist's flat names by its sample draw and
failed on some draws. The netlist for sign-off and the final databases now name those 1,756
registers as the RTL does (u_fft.u_stage_3.line_q[0][11] rather than line_q[191]), while
placement and routing still run on the synthesized names (see [doc/plan.rst](doc/plan.rst),
section Register names). Every figure of run r15 equals run r14's. The record is
[runs/15_release_1_2.rst](runs/15_release_1_2.rst).

Release 1.1 is commit 9f2a2ec, signed off by run full19 (`SIGNOFF PASS`, 31 checks, and 32
with `--release`), recorded in [runs/14_release_1_1.rst](runs/14_release_1_1.rst). Release
1.0 is commit 92d47bd, signed off by run full16, recorded in
[runs/13_release.rst](runs/13_release.rst).

The RTL is frozen at e4040fa (NUM_HYP 4), and the base is built from it. The ECO's patch is
`eco/loss_flag.patch`, applied by make to a copy under `build/eco`; the bench run
`+test=loss_flag` fails on the frozen RTL (7 misplaced loss flags) and passes on the patched
copy. The outline is frozen in the floorplan script, and the LEF's pins, size and
obstructions are those of release 1.1. [signoff/pending](signoff/pending) holds one row, the
project's own, on the placed cell count against the requirement's estimate of about 32,000
(the locked limits state 64,000).

The figures below are run r15's, on the base (B) and the patched block (P) where they
differ.

| Target (specification) | Limit | Measured, release 1.2 (run r15) | Release 1.1 (full19) |
|---|---|---|---|
| Throughput, core cycles per frame | at most 144 | 144 | 144 |
| Channel decisions per frame | at least 79 | 79 | 79 |
| Setup, routed | slack at least 0 | +0.079 ns slow (u_disc.s5_lag_re to u_disc.s6_y0), +1.369 ns typical, +2.060 ns fast | +0.010, +1.465, +2.117 ns |
| Hold, every corner, both modes, routed | slack at least 0 | func +0.079 ns slow, +0.054 ns typical, +0.036 ns fast; shift +0.264, +0.146 and +0.063 ns | func +0.046, +0.088, +0.011; shift +0.240, +0.136, +0.059 ns |
| Electrical limits (slew, capacitance, fanout) | none over | none over at any corner in either mode (worst slew 0.589 ns against 0.595 ns) | none over (0.557 ns) |
| Clock pin slew | at most 150 ps | none over; worst 72 ps at the typical corner | 70 ps |
| Die area (frozen outline) | at most 2,598,192 um2 | 1837.84 x 1413.72 um (2,598,192 um2), core 1817.28 x 1391.04 um | same |
| Starting utilization | 56% | 58.1% placed (spares included), 62.2% routed | 57.4%, 61.6% |
| Placed cells | about 32,000 planned | 56,647 placed with 1,576 spares (52,460 synthesized), 60,950 in the routed database | 55,071, 59,388 |
| Spare cells (own report) | every gate within 100 um, 1 to 2% of the cell area | 105 clusters, 1,577 cells, 15,945 um2 (1.69%), every gate within 97.9 um of a cluster; 4 used by the ECO | none |
| ECO, metal only (sign-off frozen, P) | 0 cells added, removed, moved, resized | 0, 0, 0, 0; base layers, pins, pin order, outline and clock tree unchanged; 12 nets rerouted | no ECO |
| Core insertion delay (latest late arrival) | at most 2.7 ns | 2.018 ns slow, 0.930 ns fast | 2.001, 0.923 ns |
| Skew among core flops without an offset | at most 0.6 ns | 0.276 ns slow, 0.140 ns fast | 0.238, 0.119 ns |
| Scheduled macro clock offsets | within 0.7 ns | 0.439 to 0.592 ns slow, 0.194 to 0.261 ns fast | 0.443 to 0.586, 0.195 to 0.266 ns |
| Hold buffers | under 8% of cell area | 1.18% (684 cells, 244 at macro inputs) | 1.21% (689) |
| Static IR drop | within 2% per rail | 0.060% on VDD, 0.084% on VSS | 0.060%, 0.084% |
| Power on the workload | reported | 94.02 mW | 94.02 mW |
| DRC and LVS | no marker | pass, B and P (kit deck with 862 rules, no marker; LVS with the macros as black boxes) | pass |
| Antenna | no net over the ratio | pass, 0 nets, B and P | pass |
| Equivalence and RTL | proved | pass, B and P | pass |
| Committed views against a rebuild (sign-off's rebuilt, P) | equal | pass: LEF, both Liberty, both SDC and the skew schedule | pass |
| Hand-off views against the routed block (own script) | 10 ps or 1% at 0, 15 and 50 fF | pass on B and P: arcs within 1.4 ps slow and 0.6 ps fast at 15 fF, 3.0 and 2.8 ps at 50 fF (ring_out); LEF exact | pass (3.0 ps at 50 fF) |
| Scan shift through every chain at 25 MHz (own script) | every chain shifts | 8 of 8 chains on the base and on the patched netlist | 8 of 8 |
| Control outputs known after reset, four-state (own script) | none unknown | pass on the frozen and on the patched RTL | pass |
| Floorplan, synchronizer pairs, record port (own scripts) | every item | pass on B and P: floorplan check; 22 synchronizer pairs 3.78 um apart on one leaf net each (least setup 6.022 ns, hold 0.176 ns); record registers within 34.0 um of their pins | pass |
| Coverage of lines and branches | at least 90% each | 97.3% of lines, 96.2% of branches, no exclusion (B and P) | 97.3%, 96.2% |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | 30 of 30 and 20 of 20 (B and P) | 30 of 30, 20 of 20 |

The cell count is far above the requirement's estimate of 32,000 even with NUM_HYP at the
bottom of its range, so the specification's planned size is corrected (section "Sizes and
results" of the specification) and no logic was added or cut to reach a size.

Known weaknesses:

- Global placement with its timing-driven repair places a netlist differently when only its
  register names change (trial s2), and the cause in the placer was not traced. The RTL names
  are therefore given at the final stage, so the databases and reports before it (3_place to
  5_5_opens, reports/scan_chains.txt and the flow's logs) use the synthesized vector names;
  array_names.txt in the build folder maps them. The renaming stops synthesis on an array of
  a form that it cannot name (one-bit elements, a packed range that does not end at 0, an
  array in a generate scope), so such an array in later RTL needs the script extended first.
- `make signoff` ends without an error when a verdict is `SIGNOFF OPEN`, which is the
  command's exit status for an open item; read the SIGNOFF lines of its output.
- The functional hold margin at the fast corner is +0.036 ns (runs r14 and r15). The ECO's functional
  pass times the nets that it changes by their placement, and its router reroutes nets that
  no repair touched (893 nets changed by more than 2 fF in run r12s); the last pass mends
  setup by sizing alone, so a miss that sizing cannot mend would stay. The flow's skew script
  loads two corners where sign-off loads three, and the record port's reference register
  differs by 40 ps between them.
- The loss_flag run relies on the DECISION request coming two cycles after the visit at
  position 127, which the ports cannot show, and on the bench's clock setup (an exact 9/4
  ADC ratio, the ADC start phase and the cycle at which it lets words through). A START-spacing
  check at the port guards the clock phase only, so a change of that latency could leave the
  run passing on the frozen RTL.
- Spare flops are outside the scan chains and have no clock, so an ECO that uses one adds a
  clock sink and leaves that bit out of scan. About one flop stands within reach of any
  place, so a register stage wider than one or two bits needs a base change.
- One spare tie net (spare_c064_low1) is whole in the DEF but extracts in two parts; the final
  stage splits it with a tie of its own. The cause in the router's wire or the extractor was
  not traced.
- The bench catches mutants 8, 93 and 103 (the ring link's run held on its first hold cycle,
  and the lost resets of `u_disc.s8_last` and `u_packer.dec_drop`) only through timed events
  in the reset_core and backpressure runs: a core reset pulse in scan mode 18 or 26 core
  cycles after the last ADC word, and ring reads timed to the core's hold. The timings were
  taken from the frozen RTL's simulation, so a change of the pipeline's latency would leave
  both runs passing on good RTL while they no longer catch these mutants. With scan_mode at 0
  the two lost resets cannot be seen at the ports at all.
- Two record outputs' port nets route longer than the 50 um aimed at, although every record
  register stands within 34 um of its pin: rec_data[27] (70.7 um) and rec_data[31] (50.8 um).
  The rule that the floorplan check holds is the register's distance from the core edge.
- The placement rule covers the record port only. ring_out and the scan outputs are placed by
  the timing-driven placer, and only the view check, which holds every output at 50 fF, would
  show one of their registers drifting from its pin.
- The record port's cells are found by tracing the netlist (the registers that drive the
  record outputs, their hold loops and the gates between rec_ready and them). The trace stops
  with an error beyond 24 levels (`make record-trace-test`), but a new stage between rec_ready
  and a register within the limit would join the fence without a review.
- Release 1.0's synchronizer check did not find the two one-bit synchronizers of the ring
  node's toggles, and on its database the request toggle's capturing flop was clocked 76 ps
  ahead of the first; release 1.1 finds and stacks all 22 pairs.
- The global-route database (`5_1_grt.odb`) differs in its bytes between clean builds of one
  commit while its DEF and route guides are identical, and everything after it is identical;
  the cause was not traced.

## Building and testing

You need the tools that the machine image provides: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. The kit is IHP SG13G2 under `$PDK_ROOT` with the flow
platform under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/savona_rx.toml --only lock,design,bench,coverage,mutants`, the
same with `--only lock,design,bench` on the ECO's configuration `signoff/savona_rx_eco.toml`
(after `make eco-rtl` writes the patched copy), then the flow through placement (which fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan target check, the record-port trace test, the
register naming test, and `signoff run --early` on the placed database.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place.odb`; a stage reruns only when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make final` | scan chains, clock trees, routing (a tree pass that balances the clocks on the global routes, then a signal pass), the timing ECO on the extracted routed database (a `func` pass, a `shift` hold pass on the result extracted again, and a last pass on that result extracted again that repairs the electrical limits, setup by sizing cells alone and functional hold), and the final database, netlist, DEF and GDS |
| `make skew` | the skew schedule table from the routed database |
| `make views` | the hand-off views from the final database in `build/flow/views`: LEF, Liberty at slow_1p08V_125C and fast_1p32V_m40C, standalone SDC of each mode, the skew schedule table, and copies of the GDS, netlist and SPEF |
| `make check-views` | compares the views with flat timing of the routed block (arcs at 0, 15 and 50 fF) and with the database, within the specification's tolerances |
| `make update-views` | copies the patched block's LEF, Liberty, SDC and skew schedule views into `views/`, where they are committed |
| `make signoff` | every stage of the base and of the ECO, the views and their check, `signoff run` with every check on both configurations, and on each the scan shift and four-state simulations, the floorplan check, the synchronizer pairs and the record port report, then the spare report and the ECO fault runs; `RECORD=1` renews `runs/signoff.csv` |
| `signoff run signoff/savona_rx_eco.toml --release --out build/signoff/release` | the release bars on a finished build: every check in one run on the patched block, with the committed views equal to the rebuilt ones |
| `make eco-rtl`, `make eco-synth` | the patched RTL copy in `build/eco/rtl` with its `build/eco/design.json`, and its synthesized netlist |
| `make eco-final`, `make eco-skew`, `make eco-views` | the metal-only ECO on the base's final database (`flow/spare_eco.tcl` with `eco/loss_flag.eco`), the patched block's final database, netlist, DEF and GDS in `build/eco/flow`, its skew schedule and its views |
| `make eco-scan-shift`, `make eco-fourstate`, `make eco-sync-pairs`, `make eco-record-port` | the own checks on the patched block |
| `make spares` | the spare clusters of the base and of the patched block: count, mix, area share, the largest distance from a gate to a cluster, the used spares and a picture |
| `make eco-faults` | the ECO script on four bad change files (a missing spare, a wrong cell, a spare beyond 200 um, a used spare), each of which it must refuse |
| `make record-trace-test` | plants a chain of 30 buffers behind rec_ready and expects the record-port trace to stop at its limit |
| `make array-names-test` | runs `scripts/array_names.py`, which names the registers of unpacked arrays as the RTL does, on six small designs in `tests/cases/array_names`: a delay line whose flops must hold the bits their names say, and five arrays that it must refuse |
| `make sync-pairs` | the 22 synchronizer pairs of the final database: a cell between the two flops, flops more than 4 um apart or on two leaf clock nets fail it, and each pair's distance, arrival difference, setup and hold slack are written to `build/flow/reports/sync_pairs.txt` |
| `make record-port` | the record port of the final database at both corners: each pin's register, its distance and wire to the pin, the transition at 15 and 50 fF, and the Liberty arcs against flat timing, in `build/flow/reports/record_port_*.txt` |
| `make check` | floorplan and scan targets of the placed database |
| `make images` | placement and congestion pictures |
| `scripts/run_bench.sh [RUN ...]` | the testbench runs on Verilator, with their CPU times |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/sweep.py offset`, `adjacent` | the demodulation limits that the specification states |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

The unit tests of each RTL unit are under `tests/unit/`, one script each.
