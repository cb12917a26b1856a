Shared tie cells
================

The floorplan of run top-3 gave each of its 6,951 tied pins a tie cell of its own, 6,959 of the
60,575 placed cells and 50,121 um2 that the core was sized for. About 5,130 are reset pins of
registers without a reset. The rest are macro inputs: A_DLY, B_DLY and the write masks tied
high, and the BIST inputs, the read port's data inputs and the unused address bits tied low.

Placement now shares them. Each tied pin still gets its own tie for global placement, in the
fence of its pin, so that global placement sees no long tie nets. After global placement the
pins of one constant and one fence are grouped from the west. A group takes the westmost open
pin and its nearest open neighbours within 50 um, up to eight, which is the Liberty's
default_max_fanout (the constraints set no fanout limit of their own). A macro pin counts for
the channel fence whose reach holds it. The first pin's tie moves to the group's centre, held
inside its fence, the other pins move onto its net, and the ties left without pins are removed
before the first repair and legalization. The floorplan now sizes the core with one tie for
every eight tied pins of each constant, so the core still starts at 56%::

   floorplan: 5571 pins tied high and 1351 low share 866 tie cells of 6285 um2
   floorplan: die 1837.84 x 1413.72 um, core 1817.28 x 1391.04 um, utilization 55.9%
   [INFO RSZ-0042] Inserted 5571 tie sg13g2_tiehi instances.
   Removed 5916 unused instances and 5916 unused nets.
   place: 6922 tied pins share 1006 tie cells in place of 6922
   ties: 6922 tied pins hold their constants, from 1014 tie cells of at most 8 pins

The eight further ties hold the scan_out ports until scan stitching drives them. Groups at the
fence edges and among sparse registers hold fewer than eight pins, so placement keeps 140 ties
more than the floorplan counts, about 1,000 um2 or 0.04% of the core. Each channel now holds
about 90 ties in place of 650.

The first version removed the spare ties with odb::dbInst_destroy, and the repair after
timing-driven placement then crashed::

   Signal 11 received
    2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin
    3# sta::Network::isTopLevelPort(sta::Pin const*) const in /usr/local/bin/openroad.bin
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const in /usr/local/bin/openroad.bin
    5# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

sta::delete_instance_cmd crashed the same way, while a database read in a new session repaired
cleanly, so the resizer keeps the drivers it listed during timing-driven placement. The ties
are now removed by the resizer's own eliminate_dead_logic, and the flow stops unless it
removes exactly the spare ties, since nothing else in the design is dead.

With the old repair sequence the smaller core read -0.068 ns (ties-1) on a record packer path
whose nets had 1.36 ns slews, above the flow's 1 ns. A new estimate of that database found 53
slew violations, and one more repair took it to +0.044 ns. The resizer keeps the wire estimates
of cells from before legalization moved them, and the stray eviction moves up to 135 cells
across the stack. The flow now estimates the wires again after each legalization. On the
netlist of top-3 that alone takes one tie per pin from +0.003 to +0.038 ns, and shared ties
reach +0.044 ns (ties-2). On the synthesis of 711ee2e it takes one tie per pin from -0.175 to
+0.056 ns, and shared ties reach +0.068 ns (ties-3). The gain in the table below therefore
comes from the estimates, and sharing the ties costs no slack.

A check in the placement stage records the constant of every pin on the floorplan's tie nets.
After the sharing, and again before the database is saved, each such pin must be driven by a
tie of its constant, every tie must hold one to eight pins with ports counted, and sit in the
fence of its pins. A copy of the flow that moved one reset pin onto a low tie after the sharing
stopped::

   place: 6951 tied pins share 1034 tie cells in place of 6951
   u_disc.s6_q\[5\]$_DFF_P_/RESET_B is driven by sg13g2_tielo, not a tie to 1
   Error: place.tcl, 234 1 tie faults

On the placed database the check also failed for that pin left open, for a ninth pin on one tie
(``holds 9 pins``) and for a channel's tie taken out of its fence, and passed again once each
was undone.

Both runs below start from the synthesis of 711ee2e (724,384 um2, 49,769 cells after buffer
removal). The first is that commit's flow, with one tie per pin.

=================================  ======================  ======================
Figure                             One tie per pin         Shared ties (ties-3)
=================================  ======================  ======================
Die                                1867.32 x 1436.40 um    1837.84 x 1413.72 um
Core                               1847.04 x 1413.72 um    1817.28 x 1391.04 um
Cell area at the floorplan         827,907 um2             783,955 um2
Utilization at the floorplan       55.8%                   55.9%
Placed cells                       61,159                  55,029
Tie cells                          6,930                   1,014
Tie cell area                      50,295 um2              7,359 um2
Placed cell area                   867,421 um2             823,494 um2
Placed utilization                 57.3%                   57.4%
core_clk WNS, slow                 -0.175 ns               +0.068 ns
core_clk TNS, slow                 -1.070 ns               0.000 ns
Hold at the fast corner, ideal     -0.299 ns               -0.299 ns
Tie net length (HPWL)              49.4 mm                 53.5 mm
Farthest pin from its tie          29.8 um                 61.4 um
Total HPWL after placement         2,123 mm                2,032 mm
=================================  ======================  ======================

adc_clk has +8.552 ns, ring_clk +27.776 ns and reset recovery +0.913 ns after the change.
Global routing with the layer adjustments of the congestion target reports no overflow at
24.85% of the resources, against 23.84% for top-3 on its larger core. ``make place check``
passes the floorplan checks (check_floorplan reads 55.6% at the floorplan, whose database holds
only the synthesis ties), and the early sign-off run gives SIGNOFF PARTIAL with lock,
constrained, exceptions and sdc passing.

Not run on the new placement: scan stitching, the clock tree, routing and sign-off beyond the
early checks, so the routed length of the tie nets is not known. The specification's floorplan
table and the README's outline row still give the outline of top-3.
