Checks of the flow seen to fail
===============================

Each check that ``make ci-flow`` relies on was run once on a bad input, in a copy outside the
repository, before it was trusted.

Floorplan check. A placed database of the top level with u_corr/u_win_lo turned from MX to R0::

   FAIL  pair 2 channel: -36.97 um between u_corr/u_win_hi and u_corr/u_win_lo
   FAIL  pair 2 pins: u_corr/u_win_hi R0 faces south, u_corr/u_win_lo R0 faces south
   FAIL  gap after pair 2: 156.97 um
   FAIL  pair 3 order: u_tracker/u_pkt_state tops the pair at 637.18, expected 774.15
   FAIL  channel 2 fence: 0 exclusive fence over the channel
   check_floorplan: FAIL (5 failed)

An output without a delay. A copy of the functional constraints with rec_data's output delay
removed stopped the placement stage::

   rec_data[24]
   rec_data[25]
   Error: 64 unconstrained endpoints or ports

check_setup alone first passed this copy, as it lists unconstrained endpoints apart from ports
without a delay; the flow now asks for both, and accepts an input without a delay only where a
set_max_delay bounds it (the three pin resets).

A constraint that matches nothing. rec_ready misspelled::

   [WARNING STA-0366] port 'rec_readyy' not found.
   Error: constraints/func.sdc: Error: func.sdc, 41 get_ports rec_readyy matches nothing

An illegal macro. u_corr/u_win_lo moved 600 um west of the core's east edge::

   Error: u_corr.u_win_lo.u_mem lies outside the core

An unconnected supply is shown in the power grid record: the SRAM supply pins without the macro
grid stop the floorplan stage with PSM-0069.

The early sign-off run on top-3 passes the lock, constrained and exceptions checks and fails
sdc: the specification's limits give drivers, loads and budgets only for the functional ADC,
record and ring ports, so the drivers on the clock and reset pins, and every port of the shift
mode, have no limit to be held to. With three more port entries in the project's sign-off
configuration (scan ports at 2 ns in func, a driver and load for every other port in func, and
10 ns budgets with the same driver and load in shift) the same database gives SIGNOFF PARTIAL
with all four checks passing.
