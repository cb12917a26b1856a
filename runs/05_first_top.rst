First placements of the top level
=================================

The top level landed with NUM_HYP at 8 (RTL at 9cf43e5). Synthesis gave 55,118 cells, and the
placed slack on core_clk was -1.147 ns over 88 endpoints, 106 of the 300 worst starting at one
register::

   u_disc -> u_corr   106   -1.147  u_disc.disc_clear$_DFF_P_/Q -> u_corr.s11_partial[116]$_DFF_P_/D
   u_disc -> u_disc    79   -0.238  u_disc.s9_y[16]$_DFF_P_/Q -> u_disc.hist_write[29]$_DFF_P_/D

The clear fanned out through the window to every compare in the same cycle. The RTL then took
the clear off the compare inputs (72f9abb), and NUM_HYP went to 4 (e4040fa).

The flow's part showed in the same run: repair_timing reported -0.17 ns, yet the design read
-1.15 ns after legalization, because moving repair buffers out of the channels stretched the
nets they drove. A second repair round after legalization recovers it. Nets of 1.2 to 1.6 ns
slew, inside the kit's 2.5 ns limit, were left unbuffered; the flow now holds signal slews to
1 ns, which sign-off does not require.

With NUM_HYP at 4 the sync word guide of the trial placement no longer paid: without it the
compare trees sit at the second channel's mouth, and the guide was removed.

======================================  ========  ========  =========
Run                                     WNS ns    TNS ns    Failing
======================================  ========  ========  =========
top-1, one repair round                 -1.147    -51.302   88
top-2, two rounds, 1 ns slews, guide    -0.029    -0.073    3
top-3, without the guide                +0.005    0.000     0
======================================  ========  ========  =========

In top-3 the other clocks have +8.558 ns (adc_clk) and +27.733 ns (ring_clk), and reset
recovery +0.544 ns. Global routing with the closing notes' layer adjustments reports no
overflow, at 23.8% of the routing resources, with the densest tiles south of the third pair
where the packer, tracker and register block meet.

Hold at the fast corner reads -0.299 ns with ideal clocks, on 260 endpoints, all of them SRAM
data and address pins (B_DIN of u_rec_buf first). That is the hold the plan pays with the early
macro clocks and one delay cell per data input; it is not repaired at placement.

Cells by unit of top-3, before buffer removal and scan (the floorplan then removes 2,689
synthesis buffers, turns 6,145 flops into scan flops and counts 6,951 tie cells):

============  ======  ===========  ======  =========
Unit          Cells   No buffers   Flops   Cell um2
============  ======  ===========  ======  =========
u_fft         21,990  20,874       2,526   301,842
u_disc        18,243  17,385       1,408   223,086
u_packer      3,225   2,894        633     53,134
u_corr        3,187   3,165        296     41,570
u_cfg         2,344   2,159        486     40,311
u_adc         1,999   1,903        444     35,581
u_ring        802     757          180     14,002
u_tracker     659     623          205     13,964
resets        21      21           6       426
total         52,471  49,782       6,184   723,921
============  ======  ===========  ======  =========

The die is 1867.32 x 1436.40 um and the core 1847.04 x 1413.72 um, sized for 55.8% with the
macros (56% rounded up to whole rows); the east stack needs 1161.82 um of it. After placement
and repair the core holds 60,575 cells and is 57.1% full.
