The 64x64 SRAM's capacitance limit
==================================

The first timing-driven placement stopped as soon as the resizer looked at the FFT delay line::

   [ERROR RSZ-0169] Max cap for driver u_fft.u_fft_dly.u_mem/A_DOUT[9] of type
   RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF.

The flow platform's copy of the 64x64 Liberty gives A_DOUT ``max_capacitance : "6.4e-14"``,
a value in farads in a file whose unit is the picofarad. The kit's own SRAM folder has the same
views with ``max_capacitance : 0.064`` and is otherwise identical, LEF included. The flow now
reads every SRAM view from the kit's SRAM folder.

Sign-off takes a macro's views from the flow platform first, so its electrical check would
read the same near-zero limit unless the configuration names the kit's SRAM folder for this
macro.
