Fences in the stack's channels
==============================

Each channel of the east stack is an exclusive fence that holds the registers on its two
macros' pins, the gates that drive macro inputs, and their tie cells. Global placement kept
other cells out, but detailed placement then failed on cells that joined no group::

   [INFO DPL-0034] Detailed placement failed on the following 145 instances:
   [INFO DPL-0035]  u_disc.u_soft_hist.rd_data\[19\]$_DFF_P__1628
   [INFO DPL-0035]  place9470
   [ERROR DPL-0036] Detailed placement failed.

The first names are tie cells on the reset pins of the read data registers, which have no
reset, and the rest are buffers that repair added after the fences were drawn. The fences now
take the ties of their members when they are drawn, and before each legalization a buffer,
inverter, delay cell or tie cell inside a fence joins it when it serves only that fence's cells
or a port. The record port's buffers sit at the third channel's east mouth for that reason.

On the units' first trial top, legalization failed again on cells that timing-driven placement
had pulled onto a macro or into a gap between pairs, up to 575 um from a legal row. A cell
there is now moved to the stack's west edge, or below the FFT macro, before legalization. A
later run showed the opposite fault: a buffer that drove both a register inside the second
channel and compare logic outside had joined the fence, so the outside branch detoured 700 um
through the channel. Such a buffer now stays out.

==========================  ======================  ===========================
Stand-in netlist            Detailed placement      Largest displacement
==========================  ======================  ===========================
Fences only                 145 cells unplaced      failed
Ties and repair cells join  legal                   21.5 um
==========================  ======================  ===========================
