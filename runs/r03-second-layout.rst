Second layout: trimmed ring domain, shorter modulator paths
===========================================================

The RTL of commit 17d2ee8 (ring domain without its two redundant copies,
modulator sums taken off the level paths) through the whole flow from an
empty build folder, in 531 s on four threads: synthesis 43 s, floorplan to
placement 22 s, clock trees 135 s, global route 117 s, detailed route 76 s,
ECO 72 s, final reports 72 s, GDS 38 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dsm WNS (ps)
     - clk_bb WNS (ps)
     - Hold (ps)
     - Cells
   * - Synthesis
     - met (estimate)
     - met (estimate)
     - 
     - 76,115
   * - Placement
     - -9.1 (10 endpoints)
     - -28.0 (7 endpoints)
     - 
     - 
   * - Clock trees
     - +20.0
     - +95.7
     - +10.0
     - 80,553
   * - Global route
     - +7.2
     - +115.5
     - 
     - 81,182
   * - Detailed route, extracted
     - +14.2
     - +125.3
     - +8.3 (FF)
     - 

Against the first layout, placed clk_dsm WNS went from -75.6 ps to -9.1 ps,
inside the bar of about -44 ps, and clk_bb from -3.1 ps to -28.0 ps, inside
its bar of about -89 ps. Global routing ended with no overflow (28 edges,
then 3, then 0), utilization 58.2%, and detailed routing with no router
violation. SLVT fell to 0.6% of cells, because the modulator paths no longer
need it. The scan chains hold 698 to 716 flops (spread 2.6%), and the layout
check passes on the routed DEF.

The ECO stage found nothing to repair. Its mechanics were tried on a copy with
the margins forced to 20 ps of setup and 12 ps of hold: 914 hold buffers and a
few setup repairs went in, 2,037 nets were rerouted, and the router ended with
no violation in 159 s.
