# savona_rx

savona_rx is the demodulation block of a protocol-analyzer capture ASIC. It takes the whole
2.402 to 2.480 GHz band as complex ADC samples, splits every 1 us into 128 bins with a
streaming FFT, and demodulates all 79 Classic Bluetooth channels at once with a lag-product
discriminator. Each channel's last 64 bits are matched against loaded sync words, and matched
packets leave as timestamped 32-bit records on a valid/ready port. The block is written in
SystemVerilog and built flat for IHP SG13G2 at 144 MHz, with seven SRAM macros, three clocks,
full scan and clock gating.

![Routed layout of savona_rx, run full18 (release 1.1)](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them
are in [doc/design_review.rst](doc/design_review.rst). The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided something.
The integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is commit 9f2a2ec. It changes the layout only: the registers of the record port
stand at their pins, the two flops of each of the 22 synchronizers are stacked and hang on one
leaf clock net, and the view check holds the Liberty arcs at 50 fF to the same tolerance as at
0 and 15 fF. Run full19, `make signoff RECORD=1` from a clean checkout of that commit at the
Makefile's 8 threads, ends in `SIGNOFF PASS`: 31 checks pass in
both modes at the slow, typical and fast corners (rebuilt among them: the committed views equal
the ones it built), and frozen, levels and record do not apply. The project's own scripts that
it runs pass too (scan shift through all 8 chains, four-state, floorplan check, view check
with the 50 fF bar, the 22 synchronizer pairs). `signoff run signoff/savona_rx.toml
--release`, from a second clean clone on that build at faab928 (which adds the recorded
figures), also ends in `SIGNOFF PASS` with 32 checks passing. Its DRC leaves out the kit's
extra rules at this size, which full19's own DRC ran with no marker, and neither run checks
metal density. The record of the release is
[runs/14_release_1_1.rst](runs/14_release_1_1.rst), with each figure against release 1.0.

Release 1.0 is commit 92d47bd, signed off by run full16 (`SIGNOFF PASS`, 31 checks, and 32
with `--release`), recorded in [runs/13_release.rst](runs/13_release.rst).

The RTL is frozen at e4040fa (NUM_HYP 4). The flow repeats byte for byte from a clean
checkout at a fixed thread count (runs full14 and full15 of release 1.0; full18 and full19
here, see the record). The outline is frozen in the floorplan script, and the LEF's pins, size
and obstructions are those of release 1.0. The one row in [signoff/pending](signoff/pending)
is the project's own: the placed cell count against the requirement's estimate of about
32,000, which the locked limits state as 64,000.

The figures below are run full18's, the build whose views 9f2a2ec commits; full19 rebuilt
them from a clean checkout (see the record).

| Target (specification) | Limit | Measured, release 1.1 | Release 1.0 (full16) |
|---|---|---|---|
| Throughput, core cycles per frame | at most 144 | 144 | 144 |
| Channel decisions per frame | at least 79 | 79 | 79 |
| Sync-match latency from the FFT | 12 cycles, fixed | 12 (unit test disc_corr, 5e755cd) | 12 |
| Setup, routed | slack at least 0 | +0.010 ns slow, +1.465 ns typical, +2.117 ns fast | +0.038, +1.480, +2.142 ns |
| Hold, every corner, both modes, routed | slack at least 0 | func +0.046 ns slow, +0.088 ns typical, +0.011 ns fast; shift +0.240, +0.136 and +0.059 ns | func +0.070, +0.068, +0.050; shift +0.200, +0.123, +0.062 ns |
| Electrical limits (slew, capacitance, fanout) | none over | none over at any corner in either mode (worst slew 0.557 ns against 0.595 ns) | none over (0.569 ns) |
| Clock pin slew | at most 150 ps | none over; worst 70 ps at the typical corner | 135 ps |
| Die area (frozen outline) | at most 2,598,192 um2 | 1837.84 x 1413.72 um (2,598,192 um2), core 1817.28 x 1391.04 um | same |
| Starting utilization | 56% | 55.6% at floorplan, 57.4% placed, 61.6% routed | 55.6%, 57.5%, 61.8% |
| Placed cells | about 32,000 planned | 55,071 placed (52,460 synthesized), 59,388 in the routed database | 55,291, 59,633 |
| Core insertion delay (latest late arrival) | at most 2.7 ns | 2.001 ns slow, 0.923 ns fast | 2.141, 0.985 ns |
| Skew among core flops without an offset | at most 0.6 ns | 0.238 ns slow, 0.119 ns fast | 0.279, 0.149 ns |
| Scheduled macro clock offsets | within 0.7 ns | 0.443 to 0.586 ns slow, 0.195 to 0.266 ns fast | 0.434 to 0.611, 0.217 to 0.289 ns |
| Hold buffers | under 8% of cell area | 1.21% (689 cells, 251 at macro inputs) | 1.16% (662) |
| Static IR drop | within 2% per rail | 0.060% on VDD, 0.084% on VSS | 0.053%, 0.047% |
| Power on the workload | reported | 94.02 mW | 95.96 mW |
| DRC and LVS | no marker | pass (kit deck with its extra rules, no marker; LVS with the macros as black boxes) | pass |
| Antenna | no net over the ratio | pass, 0 nets | pass |
| Hand-off views against the routed block (own script) | 10 ps or 1% at 0, 15 and 50 fF | pass: arcs within 1.4 ps slow and 0.7 ps fast at 15 fF, 3.0 and 2.8 ps at 50 fF; SDC slack within 1.8 ps; LEF exact | 11.2 and 13.2 ps at 15 fF; 32.6 and 43.4 ps at 50 fF (then not judged) |
| Record registers at their pins (own report) | wire under 50 um aimed | registers 13.0 to 34.0 um from their pins; port nets 11.0 to 70.7 um, over 50 um on 2 pins | 219 to 408 um; port nets up to 2,018 um |
| Committed views against a rebuild (sign-off's rebuilt) | equal | pass in full19 and in the release run: LEF, both Liberty, both SDC and the skew schedule | pass |
| Scan shift through every chain at 25 MHz (own script) | every chain shifts | 8 of 8 chains on the routed netlist (full19) | 8 of 8 |
| Control outputs known after reset, four-state (own script) | none unknown | pass on the RTL (full19) | pass |
| Floorplan, outline and scan targets (own script) | every item | pass (full19), record registers within 38.4 um of the core edge | pass |
| Synchronizer pairs (own script) | no cell between, at most 4 um apart, one leaf net | 22 of 22: 3.78 um apart, one leaf net each; least setup slack 6.021 ns, least hold slack 0.176 ns | 20 found, 8 split (22 with both ring toggles: 10 split, 9.4 to 17.2 um apart) |
| Coverage of lines and branches | at least 90% each | 97.3% of lines, 96.2% of branches, no exclusion | 97.3%, 96.2% |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | 30 of 30 and 20 of 20 | 30 of 30, 20 of 20 |

The cell count is far above the requirement's estimate of 32,000 even with NUM_HYP at the
bottom of its range, so the specification's planned size is corrected (section "Sizes and
results" of the specification) and no logic was added or cut to reach a size.

Known weaknesses, none of which a check fails on:

- The timing margins are thin: +0.010 ns of setup at the slow corner (a read of
  u_disc.u_prev_bin into the stage 4 adder) and +0.011 ns of hold at the fast corner (a window
  word into u_corr.u_win_hi's data input). Sign-off's extraction is the flow's own, so the
  figures agree, but a chip that adds on-chip variation beyond the specification's derates has
  no room left on these paths.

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
  record outputs, their hold loops and the gates between rec_ready and them), so a change of
  the RTL that adds a stage between rec_ready and a register, or more than 12 levels of logic,
  would leave cells out of the fence without an error.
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
unconnected supply), the floorplan and scan target check, the record-port trace test, and
`signoff run --early` on the placed database.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place.odb`; a stage reruns only when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make final` | scan chains, clock trees, routing (a tree pass that balances the clocks on the global routes, then a signal pass), the timing ECO on the extracted routed database (a `func` pass, then a `shift` hold pass on the result extracted again), and the final database, netlist, DEF and GDS |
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
| `make sync-pairs` | the 22 synchronizer pairs of the final database: a cell between the two flops, flops more than 4 um apart or on two leaf clock nets fail it, and each pair's distance, arrival difference, setup and hold slack are written to `build/flow/reports/sync_pairs.txt` |
| `make record-port` | the record port of the final database at both corners: each pin's register, its distance and wire to the pin, the transition at 15 and 50 fF, and the Liberty arcs against flat timing, in `build/flow/reports/record_port_*.txt` |
| `make check` | floorplan and scan targets of the placed database |
| `make images` | placement and congestion pictures |
| `scripts/run_bench.sh [RUN ...]` | the testbench runs on Verilator, with their CPU times |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/sweep.py offset`, `adjacent` | the demodulation limits that the specification states |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

The unit tests of each RTL unit are under `tests/unit/`, one script each.
