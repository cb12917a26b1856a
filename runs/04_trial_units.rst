Trial placement of the landed units
===================================

Before the top level and adc_if existed, the landed units were wired on a trial top with a
small stand-in for adc_if and placed on the designed floorplan, NUM_HYP at 8.

Synthesis first stopped on an array in the FFT's first stage written on two gated clocks::

   Not mapping memory \slot in module \fft_ram_stage$fft128.u_stage_1 (write clock 1 is incompatible with other clocks).
   Warning: Cell fft128.u_stage_1.slot is an unmapped internal cell of type $mem_v2.

Every memory of the design is a macro, so the RTL is now read with ``--no-implicit-memories``
and arrays become registers.

Cells by unit, before buffer removal and scan:

========  ======  ===========  =========
Unit      Cells   No buffers   Cell um2
========  ======  ===========  =========
u_disc    33,631  32,087       353,318
u_fft     28,540  27,019       379,184
u_corr    5,936   5,787        73,376
u_packer  3,215   2,885        53,467
u_cfg     2,621   2,427        53,453
u_ring    802     757          14,002
u_tracker 649     613          13,568
total     76,706  72,816       959,773
========  ======  ===========  =========

disc was four times its estimate. Each of its hand-written carry-save products was 4,637 cells,
where a plain signed 17 x 16 multiply with its final adder is 1,985 cells in the same flow.

Placement findings, each read from the worst paths by unit:

- The FFT and disc take the west and centre, disc split in two groups, one opposite the first
  pair and one near the tracker.
- corr's stage 10 read the window from the wrapper registers along the second channel, 700 um
  of wire from the mouth, then XORed and counted in the same cycle: -0.60 ns. The sync word
  registers in u_cfg pulled the compare trees south, away from the mouth. A region that guided
  those registers to the mouth took corr to +0.11 ns, but global placement keeps every other
  cell out of a region, inclusive or not, and charges every placement blockage against it, so
  the region had to be 330 um square and mostly empty.
- disc's CORDIC stage 7 holds three dependent add and subtract steps: 7.1 ns of gates, -0.55
  to -1.39 ns depending on placement.
- Under the functional case analysis the scan enable net is constant, so repair left it
  unbuffered (4.8 ns slews at the clock gates' SCE pins). The flow now leaves scan_en and
  scan_mode free and times them as core inputs; sign-off's modes still hold them.
- 10,667 tied pins each get their own tie cell, mostly on the reset pins of registers without
  a reset: 77,000 um2 that the core size did not count. The floorplan now counts them.
- A first repair_timing limited to five passes moved the worst slack from -2.00 to -0.60 ns.
