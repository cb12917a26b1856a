# savona_rx

savona_rx is the demodulation block of a protocol-analyzer capture ASIC. It takes the whole
2.402 to 2.480 GHz band as complex ADC samples, splits every 1 us into 128 bins with a
streaming FFT, and demodulates all 79 Classic Bluetooth channels at once with a lag-product
discriminator. Each channel's last 64 bits are matched against loaded sync words, and matched
packets leave as timestamped 32-bit records on a valid/ready port. The block is written in
SystemVerilog and built flat for IHP SG13G2 at 144 MHz, with seven SRAM macros, three clocks,
full scan and clock gating.

![Routed layout of savona_rx, run full7](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them
are in [doc/design_review.rst](doc/design_review.rst). The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided something.
The integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is frozen at e4040fa (NUM_HYP 4), and `make signoff` has
run end to end from a clean checkout: run full7 on commit 9be11df
([runs/11_signoff.rst](runs/11_signoff.rst)), with every stage from synthesis, `signoff run`
with every check in both modes and at the slow, typical and fast corners, the skew schedule,
the scan shift and four-state simulations and the floorplan check.

Its verdict is `SIGNOFF FAIL`. 25 checks pass, among them drc, lvs, equiv, gatesim, rtl,
crossings, coverage, mutants, power, ir, routing, grid and macros. Slack, clocks and
electrical fail under their pending rows. Antenna and record failed only because their
pending rows had nothing left to cover (no net breaks an antenna rule, and the record was
written); those rows are now removed. A partial run on full7's database with the present
pending list (`--only antenna,slack,clocks,electrical`) gives antenna PASS and the other three
OPEN; the whole command has not been run again.
The floorplan check at the end of that `make signoff` failed on the routed database, so the
target exited with an error; the fixed check (below) passes on it. What is open stands in
[signoff/pending](signoff/pending) with its figure. The figures below are from full7 unless
the table says otherwise.

Commits after 9be11df change the flow and the project's own scripts, and have not been
through a whole run: the scan stitcher now follows inverters to a synchronizer's first stage
(a chain of run full6 ended on one, which the crossings check failed); the floorplan check
judges a routed database by its floorplan's fences and traces chains through buffers (it
failed on the routed databases of full6 and full7, which have no fences after the antenna
stage; the fixed check passes on both); and the repairs let the flow's legalization place
the cells that the resizer's own placement could not. Run full8, a third clean checkout on
9c769fc, stopped in the signal pass of routing on that last fault (28 hold buffers at macro
pins, DPL-0036); with the fix, its signal pass was run through global routing only.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, core cycles per frame | at most 144 | 144 | full7 bench, 9be11df |
| Channel decisions per frame | at least 79 | 79 | full7 bench, 9be11df |
| Sync-match latency from the FFT | 12 cycles, fixed | 12 | unit test disc_corr, 5e755cd |
| Setup on core_clk, slow corner, placed | WNS at least -0.35 ns at placement | +0.143 ns | full7, 9be11df |
| Setup, slow corner, routed | slack at least 0 | -0.203 ns, 2 endpoints (clock-gate enables) | full7, 9be11df |
| Hold, slow and fast corners, routed | slack at least 0 | +0.170 ns and +0.050 ns in func; -0.091 ns at the fast corner on 1 shift-mode endpoint | full7, 9be11df |
| Starting utilization | 56% | 55.9% at floorplan, 57.4% placed, 62.0% routed | full7, 9be11df |
| Outline | 1.3 : 1 | die 1837.84 x 1413.72 um (2.598 mm2), core 1817.28 x 1391.04 um | full7, 9be11df |
| Global-route overflow | none | 0 | full7, 9be11df |
| Placed cells | about 32,000 planned | 55,038 placed (52,460 synthesized), 59,755 in the routed database | full7, 9be11df |
| Core insertion delay (latest late arrival) | at most 2.7 ns | 2.777 ns slow | full7 `make skew`, 9be11df |
| Skew among sinks without an offset | at most 0.6 ns | 0.609 ns slow, 0.287 ns fast | full7 `make skew`, 9be11df |
| Scheduled macro clock offsets | within 0.7 ns | 0.475 to 0.643 ns slow, 0.199 to 0.295 ns fast | full7 `make skew`, 9be11df |
| Hold buffers | under 8% of cell area | 2.06% | full7 `make skew`, 9be11df |
| Static IR drop | within 2% per rail | 0.125% (1.50 mV) at 96.9 mW | full7, 9be11df |
| Power on the workload | reported | 96.94 mW | full7, 9be11df |
| DRC and LVS | no marker | pass (kit deck, no marker; LVS with the macros as black boxes) | full7, 9be11df |
| Antenna | no net over the ratio | pass, 0 nets | full7, 9be11df |
| Scan shift through every chain at 25 MHz (own script) | every chain shifts | 8 of 8 chains on the routed netlist | full7, 9be11df |
| Control outputs known after reset, four-state (own script) | none unknown | pass on the RTL | full7, 9be11df |
| Coverage of lines and branches | at least 90% each | 97.3% of lines, 96.0% of branches, no exclusion | full7, 9be11df |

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

It runs `signoff run signoff/savona_rx.toml --only lock,design,bench,coverage,mutants`, then the flow
through placement (which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), the floorplan and scan target check, and
`signoff run --early` on the placed database.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | `build/flow/1_synth.v`, `2_floorplan.odb`, `3_place.odb`; a stage reruns only when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make final` | scan chains, clock trees, routing (a tree pass that balances the clocks on the global routes, then a signal pass), the timing ECO on the extracted routed database, and the final database, netlist, DEF and GDS |
| `make skew` | the skew schedule table from the routed database |
| `make signoff` | every stage, `signoff run` with every check, the scan shift and four-state simulations and the floorplan check; `RECORD=1` renews `runs/signoff.csv` |
| `make check` | floorplan and scan targets of the placed database |
| `make images` | placement and congestion pictures |
| `scripts/run_bench.sh [RUN ...]` | the testbench runs on Verilator, with their CPU times |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/sweep.py offset`, `adjacent` | the demodulation limits that the specification states |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

The unit tests of each RTL unit are under `tests/unit/`, one script each.
