Release 1.2
===========

Release 1.1 had no spare cells, so no logic change could be made in metal once its base layers
were made, and its record port gave the loss flag of a DECISION record refused in the cycle of
a packet event to a later record. Release 1.2 puts 105 clusters of spare cells into the base
and makes the loss-flag change as a metal-only ECO on four of them. The base is built from the
RTL frozen at e4040fa, and every run here is at the Makefile's 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 11 79

   * - Run
     - Commit
     - What it carried and its verdict
   * - place-sp
     - working tree
     - The spare clusters placed after global placement of release 1.1's floorplan. 105
       clusters, every placed cell within 97.5 um of a site, 15,938 um2 of spares; core_clk
       WNS +0.061 ns at placement, as in release 1.1.
   * - r12a-1
     - 6986d04
     - The base from a clean clone (synthesis and floorplan copied from place-sp, whose
       stamps they matched). The global-route repair left rec_ready's path to the read-ahead
       queue at -1.747 ns: u_packer._4065_ in the record channel drove u_packer._4067_ below
       the record buffer's macro through 0.34 pF of wire around the macro's west end (in
       release 1.1 a buf_8 drove that wire). The routed ECO mended it, but its functional pass
       left u_disc.s1_visit at -0.003 ns once routed, after +0.052 ns on its estimates.
   * - r12a-2
     - de045c8
     - A setup repair added to the ECO's last pass stopped at once on RSZ-0074 (a net that an
       earlier pass had routed again, whose global route reached 1 of its 4 pins), and the
       miss stayed. Removed again.
   * - r12v1
     - 2ae1cba
     - Sign-off of r12a-2's base and of the ECO on it, to find what else fails. Base: FAIL on
       parasitics and slack (-0.004 ns, rec_ready to u_packer.ahead_head[1]). ECO: the same,
       and rebuilt and record as expected before the views and figures were committed;
       frozen, equiv, gatesim, mutants, drc, lvs and the rest passed. The parasitics failure
       is one spare tie net, spare_c064_low1, whose wire is whole in the DEF but which the
       extractor joins only in part (four of its seven loads apart).
   * - r12a-3
     - a79cbd7
     - The ECO's functional pass keeps 100 ps of setup margin: worst setup +0.021 ns, hold
       +0.079 ns slow and +0.036 ns fast in the flow's own extraction.
   * - r12b
     - 816249a
     - ``make signoff RECORD=1`` on a copy of r12a-3's build, with its views committed.
       Both sign-offs FAIL: parasitics (spare_c064_low1) and slack, -0.016 ns on rec_ready to
       u_packer.ahead_head[1] at the slow corner; the ECO's rtl check failed on one register
       (below). rebuilt passed.
   * - r12a-4
     - 0e97b0f
     - The final stage splits a spare tie net that extracts open (spare_c064_low1 gave four
       pins to a new tie spare_c064_tie4). No net extracts open after it, and the slacks did
       not change.
   * - r12a-5
     - RELEASE_COMMIT
     - The ECO passes read the extracted wires before the constraints. RESULT_R12A5
