# savona_rx

savona_rx is the demodulation block of a protocol-analyzer capture ASIC. It takes the whole
2.402 to 2.480 GHz band as complex ADC samples, splits every 1 us into 128 bins with a
streaming FFT, and demodulates all 79 Classic Bluetooth channels at once with a lag-product
discriminator. Each channel's last 64 bits are matched against loaded sync words, and matched
packets leave as timestamped 32-bit records on a valid/ready port. The block is written in
SystemVerilog and built flat for IHP SG13G2 at 144 MHz, with seven SRAM macros, three clocks,
full scan and clock gating.

![Routed layout of savona_rx, run full1](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them
are in [doc/design_review.rst](doc/design_review.rst). The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided something.

## Status

The design is not signed off. The RTL, its reference model and testbench, the constraints and
the flow through placement are done and pass their checks. Two passes have gone through scan, the
clock trees with the early macro clocks and routing. Run full1 had a whole `signoff run`
([runs/08_first_route.rst](runs/08_first_route.rst)), in which 20 checks pass, DRC and LVS
among them; run full2 ([runs/09_second_route.rst](runs/09_second_route.rst)) fixed and passed
the rtl, parasitics, shift-mode sdc, power and IR drop checks. Setup, hold, the electrical
limits, clock slew, antennas and the routed clock tree's targets are open, each in
[signoff/pending](signoff/pending) with its figure. The RTL is not
frozen yet.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, core cycles per frame | at most 144 | 144 | bench workload, 5e755cd |
| Channel decisions per frame | at least 79 | 79 | bench workload, 5e755cd |
| Sync-match latency from the FFT | 12 cycles, fixed | 12 | unit test disc_corr, 5e755cd |
| Setup on core_clk, slow corner, placed | WNS at least -0.35 ns at placement | +0.068 ns | ties-3, 883f580 |
| Setup on core_clk, slow corner, routed | slack at least 0 | -2.189 ns, 91 endpoints | full2, f713a10 |
| Hold, both corners, routed | slack at least 0 | -0.419 ns slow, -0.263 ns fast, 111 endpoints | full2, f713a10 |
| Starting utilization | 56% | 55.9% at floorplan, 57.4% placed | ties-3, 883f580 |
| Outline | 1.3 : 1 | die 1837.84 x 1413.72 um, core 1817.28 x 1391.04 um | ties-3, 883f580 |
| Global-route overflow | none | 0 | ties-3 and full1 |
| Placed cells | about 32,000 planned | 55,029 (52,471 synthesized) at NUM_HYP 4 | ties-3, 883f580 |
| Core insertion delay | at most 2.7 ns | 3.462 ns routed | full2, f713a10 |
| Skew among sinks without an offset | at most 0.6 ns | 1.126 ns routed | full2, f713a10 |
| Scheduled macro clock offsets | within 0.7 ns | -0.006 to 0.731 ns routed | full2, f713a10 |
| Hold buffers | under 8% of cell area | 2.11% | full2, f713a10 |
| Static IR drop | within 2% per rail | 0.205% at 102.1 mW on the workload | full2, f713a10 |
| DRC and LVS | no marker | pass | full1, e4040fa |
| Scan shift through every chain at 25 MHz (own script) | every chain shifts | 8 of 8 chains pass on the routed netlist | full1, e4040fa |
| Control outputs known after reset, four-state (own script) | none unknown | pass on the RTL | 883f580 |
| Sign-off lock, design, bench, mutants | pass | pass | `make ci`, 5e755cd |
| Sign-off early (constraints) | PARTIAL | PARTIAL, 4 of 4 checks pass | ties-3 placement |

The cell count is far above the requirement's estimate of 32,000 even with NUM_HYP at the
bottom of its range, so the specification's planned size is corrected (section "Sizes and
results" of the specification) and no logic was added or cut to reach a size. The locked limits
state 64,000 cells.

## Building and testing

You need the tools that the machine image provides: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. The kit is IHP SG13G2 under `$PDK_ROOT` with the flow
platform under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/savona_rx.toml --only lock,design,bench,mutants`, then the flow
through placement (which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), the floorplan and scan target check, and
`signoff run --early` on the placed database.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place.odb`; a stage reruns only when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make final` | scan chains, clock trees, routing and the final database, netlist, DEF and GDS |
| `make skew` | the skew schedule table from the routed database |
| `make signoff` | every stage, `signoff run` with every check, the scan shift and four-state simulations and the floorplan check |
| `make check` | floorplan and scan targets of the placed database |
| `make images` | placement and congestion pictures |
| `scripts/run_bench.sh [RUN ...]` | the testbench runs on Verilator, with their CPU times |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/sweep.py offset`, `adjacent` | the demodulation limits that the specification states |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

The unit tests of each RTL unit are under `tests/unit/`, one script each.
