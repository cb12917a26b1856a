# savona_rx

savona_rx is the demodulation block of a protocol-analyzer capture ASIC. It takes the whole
2.402 to 2.480 GHz band as complex ADC samples, splits every 1 us into 128 bins with a
streaming FFT, and demodulates all 79 Classic Bluetooth channels at once with a lag-product
discriminator. Each channel's last 64 bits are matched against loaded sync words, and matched
packets leave as timestamped 32-bit records on a valid/ready port. The block is written in
SystemVerilog and built flat for IHP SG13G2 at 144 MHz, with seven SRAM macros, three clocks,
full scan and clock gating.

![Routed layout of savona_rx, run full16 (release 1.0)](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them
are in [doc/design_review.rst](doc/design_review.rst). The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided something.
The integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is commit 92d47bd. Run full16, `make signoff RECORD=1` from a clean checkout of
that commit at the Makefile's 8 threads, ends in `SIGNOFF PASS`: 31 checks pass in both modes
at the slow, typical and fast corners, and frozen, levels and record do not apply. The
project's own scripts that it runs pass too (scan shift through all 8 chains, four-state,
floorplan check, view check). `signoff run signoff/savona_rx.toml --release`, from a second
clean clone of the commit on that build, also ends in `SIGNOFF PASS` with 32 checks passing.
Its DRC leaves out the kit's extra rules at this size, which full16's own DRC ran with no
marker, and neither run checks metal density.
The run is recorded in [runs/13_release.rst](runs/13_release.rst), and the closure that led
to it in [runs/12_closure.rst](runs/12_closure.rst).

The RTL is frozen at e4040fa (NUM_HYP 4). The flow repeats byte for byte from a clean
checkout: runs full14 and full15, two clean builds of 27053ce side by side, wrote identical
netlists and databases from synthesis to `6_final.odb` (one intermediate database aside, see
the weaknesses) and identical views, and full16 rebuilt the views committed from them. The
outline is frozen in the floorplan script. The one row in [signoff/pending](signoff/pending)
is the project's own: the placed cell count against the requirement's estimate of about
32,000, which the locked limits state as 64,000.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, core cycles per frame | at most 144 | 144 | full16 bench, 92d47bd |
| Channel decisions per frame | at least 79 | 79 | full16 bench, 92d47bd |
| Sync-match latency from the FFT | 12 cycles, fixed | 12 | unit test disc_corr, 5e755cd |
| Setup, slow corner, routed | slack at least 0 | +0.038 ns slow, +1.480 ns typical, +2.142 ns fast | full16, 92d47bd |
| Hold, every corner, both modes, routed | slack at least 0 | func +0.070 ns slow, +0.068 ns typical, +0.050 ns fast; shift +0.200, +0.123 and +0.062 ns | full16, 92d47bd |
| Electrical limits (slew, capacitance, fanout) | none over | none over at any corner in either mode (worst slew 0.569 ns against 0.595 ns) | full16, 92d47bd |
| Clock pin slew | at most 150 ps | none over; worst 135 ps at the typical corner | full16, 92d47bd |
| Die area (frozen outline) | at most 2,598,192 um2 | 1837.84 x 1413.72 um (2,598,192 um2), core 1817.28 x 1391.04 um | full16, 92d47bd |
| Starting utilization | 56% | 55.6% at floorplan, 57.5% placed, 61.8% routed | full16, 92d47bd |
| Placed cells | about 32,000 planned | 55,291 placed (52,460 synthesized), 59,633 in the routed database | full16, 92d47bd |
| Core insertion delay (latest late arrival) | at most 2.7 ns | 2.141 ns slow, 0.985 ns fast | full16 `make skew`, 92d47bd |
| Skew among core flops without an offset | at most 0.6 ns | 0.279 ns slow, 0.149 ns fast | full16 `make skew`, 92d47bd |
| Scheduled macro clock offsets | within 0.7 ns | 0.434 to 0.611 ns slow, 0.217 to 0.289 ns fast | full16 `make skew`, 92d47bd |
| Hold buffers | under 8% of cell area | 1.16% (662 cells) | full16 `make skew`, 92d47bd |
| Static IR drop | within 2% per rail | 0.053% on VDD, 0.047% on VSS | full16, 92d47bd |
| Power on the workload | reported | 95.96 mW | full16, 92d47bd |
| DRC and LVS | no marker | pass (kit deck, no marker; LVS with the macros as black boxes) | full16, 92d47bd |
| Antenna | no net over the ratio | pass, 0 nets | full16, 92d47bd |
| Hand-off views against the routed block (own script) | within the specification's tolerances | pass: arcs within 11.2 ps slow and 13.2 ps fast at 15 fF, SDC slack within 0.4 ps, LEF exact | full16, 92d47bd |
| Committed views against a rebuild (sign-off's rebuilt) | equal | pass: LEF, both Liberty, both SDC and the skew schedule | full16, 92d47bd |
| Scan shift through every chain at 25 MHz (own script) | every chain shifts | 8 of 8 chains on the routed netlist | full16, 92d47bd |
| Control outputs known after reset, four-state (own script) | none unknown | pass on the RTL | full16, 92d47bd |
| Floorplan, outline and scan targets (own script) | every item | pass | full16, 92d47bd |
| Synchronizer pairs, no cell between the two flops (own script) | every pair | 20 of 20; 8 on two leaf clock nets, least setup slack 5.922 ns | sync-1, full16's database |
| Coverage of lines and branches | at least 90% each | 97.3% of lines, 96.2% of branches, no exclusion | full16, 92d47bd |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | 30 of 30 and 20 of 20 | full16, 92d47bd |

The cell count is far above the requirement's estimate of 32,000 even with NUM_HYP at the
bottom of its range, so the specification's planned size is corrected (section "Sizes and
results" of the specification) and no logic was added or cut to reach a size.

Known weaknesses, none of which a check fails on:

- The bench catches mutants 8, 93 and 103 (the ring link's run held on its first hold cycle,
  and the lost resets of `u_disc.s8_last` and `u_packer.dec_drop`) only through timed events
  in the reset_core and backpressure runs: a core reset pulse in scan mode 18 or 26 core
  cycles after the last ADC word, and ring reads timed to the core's hold. The timings were
  taken from the frozen RTL's simulation, so a change of the pipeline's latency would leave
  both runs passing on good RTL while they no longer catch these mutants. With scan_mode at 0
  the two lost resets cannot be seen at the ports at all.
- The Liberty views lump each output's own wire at its driver. The rec_data registers sit in
  the strip below the macro stack and their pins at the third channel's mouth, so at a 50 fF
  load the model is up to 43 ps faster than the block (reported by the view check, not held to
  its tolerance), and at the 15 fF port load the largest difference, 13.2 ps at the fast
  corner, lies close to the tolerance of 1% of an arc of about 1.3 ns. Run full11's view check
  failed there by 0.4 ps. Placing the record registers at the pins (or the pins at the strip)
  would remove the wire; the floorplan is not changed.
- Nothing in the flow keeps the two flops of a synchronizer on one clock net. On full16's
  database 8 of the 20 pairs hang on two leaf nets, with the capturing flop at most 29 ps
  early and at least 5.922 ns of setup slack left to settle (run sync-1). The check, `make
  sync-pairs`, fails only when a cell sits between the two flops. It joined `make signoff`
  after release 1.0, so the release run did not include it.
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

It runs `signoff run signoff/savona_rx.toml --only lock,design,bench,coverage,mutants`, then the flow
through placement (which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), the floorplan and scan target check, and
`signoff run --early` on the placed database.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place.odb`; a stage reruns only when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make final` | scan chains, clock trees, routing (a tree pass that balances the clocks on the global routes, then a signal pass), the timing ECO on the extracted routed database (a `func` pass, then a `shift` hold pass on the result extracted again), and the final database, netlist, DEF and GDS |
| `make skew` | the skew schedule table from the routed database |
| `make views` | the hand-off views from the final database in `build/flow/views`: LEF, Liberty at slow_1p08V_125C and fast_1p32V_m40C, standalone SDC of each mode, the skew schedule table, and copies of the GDS, netlist and SPEF |
| `make check-views` | compares the views with flat timing of the routed block and with the database, within the specification's tolerances |
| `make update-views` | copies the LEF, Liberty, SDC and skew schedule views into `views/`, where they are committed |
| `make signoff` | every stage, the views and their check, `signoff run` with every check, the scan shift and four-state simulations and the floorplan check; `RECORD=1` renews `runs/signoff.csv` |
| `signoff run signoff/savona_rx.toml --release --out build/signoff/release` | the release bars on a finished build: every check in one run, with the committed views equal to the rebuilt ones |
| `make sync-pairs` | the synchronizer pairs of the final database: a cell between the two flops fails it, and each pair's leaf clock nets, arrival difference and setup slack are written to `build/flow/reports/sync_pairs.txt` |
| `make check` | floorplan and scan targets of the placed database |
| `make images` | placement and congestion pictures |
| `scripts/run_bench.sh [RUN ...]` | the testbench runs on Verilator, with their CPU times |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/sweep.py offset`, `adjacent` | the demodulation limits that the specification states |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

The unit tests of each RTL unit are under `tests/unit/`, one script each.
