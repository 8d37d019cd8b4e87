First layout
============

The netlist of the first synthesis (commit 0fc3b2c) through floorplan, grid,
scan swap, global placement, scan stitching, placement, clock trees and
global routing, with the layout flow as committed in 305f698. About 30 s to
placement, 60 s for the trees and 80 s for global routing, on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dsm WNS / TNS (ps)
     - clk_bb WNS (ps)
     - Hold (ps)
   * - Placement
     - -75.6 / -7,044.7 (354 endpoints)
     - -3.1
     - 
   * - Clock trees
     - +1.4
     - +60.7
     - +10.0
   * - Global route
     - -1.4 / -1.7 (2 endpoints)
     - +60.8
     - +10.1

Utilization was 55.6% after placement (with taps, scan and macros) and 57.1%
after global routing, with no overflow and 527 mm of wire. The clock trees
measured, from the pins at SS, 291 to 323 ps of insertion with 32 ps of
spread on clk_dsm and 303 to 354 ps with 51 ps on clk_bb, within 420 ps and
80 ps. Hold needed 755 buffers at the clock tree and 248 more after routing.

The placement miss did not meet the bar of about -44 ps on clk_dsm. The worst
paths ran in the fourth-order modulators, from the level register to the P1
term (``u_dsm4_*.y_x1`` to ``minus_p1``), which depends on the last level and
was summed in one cycle with several products. Repair was kept away from
SLVT in this run, after an earlier trial in which repair took SLVT to 71% of
cells; it ended at 3.3%. The cure belongs in the RTL, by taking the
level-dependent sums off that cycle.

Scan balance failed with the ring chain at 840 flops (26.1% spread), as
expected from the synthesis counts. A grid analysis of the placed design with
3 mW on each macro and 20 mW of logic, fed along the M9 straps, gave 0.8% on
VDD and 0.9% on VSS, worst at channel B's register file; this rests on the
specification's macro power and is an estimate.

Not run: detailed routing, GDS, sign-off.
