Power grid over the SRAMs
=========================

The first grid followed the plan word for word: Metal1 rails, horizontal Metal5 stripes across
the whole core, vertical TopMetal1 stripes, and stacked vias from the rails to TopMetal1. The
netlist was a stand-in that held the seven macros under their final instance names, before the
RTL existed.

pdngen stopped on it::

   [WARNING PDN-0178] Remaining channel (10.0800, 26.2400) - (825.6000, 41.8000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 52.7000) - (825.6000, 68.2600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs in the same direction as the rails, so each Metal5 stripe lies along a rail and
blocks every stacked via of the rails under it. Aligning the Metal5 stripes to rails of their
own net (a pitch of 52.92 um, seven row pairs) did not help either. The rails now reach
TopMetal1 directly, and Metal5 carries supply only over the macros, in a macro grid whose
16.8 um pitch puts a VDD stripe over every VDD! and VDDARRAY! pin range of both macro types in
either orientation. This also leaves Metal5 free for signals over the cell area.

The grid check was seen to fail before it was trusted. With the core grid alone, and no macro
grid, the floorplan stage stopped on the SRAM supply pins::

   [WARNING PSM-0039] Unconnected instance u_disc.u_prev_bin.u_mem/VDD! at location (1181.225um, 1071.125um).
   [WARNING PSM-0039] Unconnected instance u_disc.u_prev_bin.u_mem/VDDARRAY! at location (1181.225um, 1133.800um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

With the macro grid both nets read ``All shapes on net VDD are connected``.

=====================  ==========================  ===========================
Grid                   pdngen                      check_power_grid
=====================  ==========================  ===========================
Metal5 across the core PDN-0179, no grid           not reached
Rails to TopMetal1     grid built                  SRAM supply pins unconnected
With the macro grid    grid built                  VDD and VSS connected
=====================  ==========================  ===========================

Not checked yet: static IR drop, which needs the routed design and the workload's power. The
TopMetal1 stripes are 6 um wide at a 75.6 um pitch, and their via stacks take about a sixth of
the vertical tracks on Metal2 and Metal4, which shows as stripes in the congestion map.
