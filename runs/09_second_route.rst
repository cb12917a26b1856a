Second routed pass
==================

Run full2 is ``make skew`` on f713a10: the synthesis that keeps the twiddle table registers
(-nordff), shared tie cells, the scan input buffers named without brackets, shift-mode port
delays from the mean arrival, and antenna diodes adopted by the channels at the global route.
Routing converged to no violations; the post-route antenna round failed in detailed placement
as in run full1, and the detailed route was kept.

``signoff run --only rtl,equiv,parasitics,slack,clocks,electrical,sdc,power,ir,antenna,routing,crossings``
(drc, lvs and the function checks were not run on this pass)::

   PASS  equiv, crossings, routing; rtl, parasitics, sdc, power and ir pass but for their stale pending rows
   fail setup/func/slow_1p08V_125C: -2.1888 ns (at least 0), u_packer.buffer_read_addr[5]$_DFF_PN0_/Q to u_packer.buffer_read_addr[5]$_DFF_PN0_/D; 91 of 12596 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.41908 ns (at least 0), u_packer.buffer_write_data[23]$_DFF_P_/Q to u_packer.u_rec_buf.u_mem/B_DIN[23]; 111 of 12574 endpoints miss
   fail slew/func/slow_1p08V_125C: 108 pins over; worst u_packer.buffer_read_addr[0]$_DFF_PN0_/D 5.734 ns (at most 2.507)
   fail nets: 36 nets break an antenna rule: energy_thresh[16] on Metal4 at u_disc._6616_/A (ratio 283.78, at most 200.00)

========================  ==========  ==========
Figure                    full1       full2
========================  ==========  ==========
Setup WNS, slow           -1.981 ns   -2.189 ns
Setup failing endpoints   248         91
Hold WNS, fast            -0.103 ns   -0.263 ns
Antenna nets              44          36
Power, workload           not run     102.1 mW
Static IR drop            not run     0.205% (2.46 mV)
Latest core flop arrival  2.940 ns    3.462 ns
Skew without offset       0.890 ns    1.126 ns
Hold buffers              1.83%       2.11%
========================  ==========  ==========

The RTL check, the parasitics, the shift constraints, power and IR drop now pass, so their
pending rows are removed. The tree and the electrical limits are worse than in full1: with no
repair after the tree and the global route, the record buffer's address registers drive their
macro pins and the FIFO compare 400 um away through 5.7 ns slews, which is also the worst setup
path, and the core flop arrivals spread to 1.126 ns. Repair after the global route, an address
register copy at the macro, and a post-route re-tune of the tree come next.
