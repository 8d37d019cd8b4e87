Runs
====

One row per run that reached a stage. Timing is setup at SS with 5% OCV and
3% uncertainty, hold at FF, both from the flow's own analysis unless the row
says sign-off. Overflow is the global router's, DRC the detailed router's
count. Each row links the record that explains it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_dsm / clk_bb (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
   * - :doc:`r01-first-synthesis`
     - 0fc3b2c
     - synthesis
     - 0 / met (synthesis estimate)
     - 
     - 
     - 
     - 
     - 72,012, 52.3%
   * - :doc:`r02-first-layout`
     - 0fc3b2c
     - placement
     - -75.6 / -3.1
     - -7,045 / -3.5
     - 
     - 
     - 
     - 74,798, 55.6%
   * - :doc:`r02-first-layout`
     - 0fc3b2c
     - clock tree
     - +1.4 / +60.7
     - 0
     - +10.0
     - 
     - 
     - 
   * - :doc:`r02-first-layout`
     - 0fc3b2c
     - global route
     - -1.4 / +60.8
     - -1.7 / 0
     - +10.1
     - 0
     - 
     - 57.1%
   * - :doc:`r03-second-layout`
     - 17d2ee8
     - placement
     - -9.1 / -28.0
     - -27.7 / -68.6
     - 
     - 
     - 
     - 76,115 synthesized
   * - :doc:`r03-second-layout`
     - 17d2ee8
     - detailed route
     - +14.2 / +125.3
     - 0
     - +8.3
     - 0
     - 0
     - 81,182, 58.2%
   * - :doc:`r04-first-signoff`
     - 12b0b16 (RTL)
     - sign-off, whole
     - +22.0 (worst of all clocks)
     - 0
     - +9.3
     - 0
     - 0
     - 81,260, 58.4%
   * - :doc:`r04-first-signoff`
     - grid at 2.7 um
     - sign-off, layout groups
     - +18.0 (worst of all clocks)
     - 0
     - +9.3
     - 0
     - 0
     - 81,270, 58.4%
   * - :doc:`r04-first-signoff`
     - controller regions
     - sign-off, layout groups
     - +18.4 (worst of all clocks)
     - 0
     - +8.8
     - 0
     - 0
     - 81,788, 58.5%
   * - :doc:`r05-final-signoff`
     - 3f62b19 (rebuilt from a clean clone of 23486a4)
     - sign-off, whole
     - +18.4 (worst of all clocks)
     - 0
     - +8.8
     - 0
     - 0
     - 81,788, 58.5%
   * - :doc:`r06-taps-and-outline`
     - 25b0e9d (23 taps)
     - synthesis
     - estimate -187 (clk_bb, before repair)
     - 
     - 
     - 
     - 
     - 72,343
   * - :doc:`r06-taps-and-outline`
     - a6e46f0 (1.6:1 die)
     - placement
     - -16.9 / -20.5
     - -96.9 / -49.4
     - 
     - 
     - 
     - 74,972, 56.0%
   * - :doc:`r06-taps-and-outline`
     - a6e46f0 (1.6:1 die)
     - detailed route
     - +13.2 / +129.6
     - 0
     - +9.7
     - 0
     - 0
     - 78,039, 57.1%
   * - :doc:`r06-taps-and-outline`
     - a6e46f0 (1.6:1 die)
     - sign-off, layout groups
     - +19.6 (worst of all clocks)
     - 0
     - +9.5
     - 0
     - 0
     - 78,039, 57.1%
   * - :doc:`r07-controller-timing`
     - e384ed6 layout, 0fd3208 check
     - controller simulation, SDF at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 9 of 9 runs, two full pulses per capture at 12 probes
   * - :doc:`r08-closure-run`
     - f9e50e5 (rebuilt from a clean clone)
     - sign-off, whole: SIGNOFF PASS
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,520, 57.0%
   * - :doc:`r09-release-1.0`
     - f9e50e5 (build of the closure run)
     - sign-off, release bars: SIGNOFF PASS
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,520, 57.0%
   * - :doc:`r10-release-1.1-polarity-eco`
     - b803b57 (release 1.1 ECO on the 1.0 database, clean clone)
     - ECO stages to GDS
     - +16.6 / +66.8
     - 0
     - +9.5
     - 
     - 0
     - 77,570, 57.1%
   * - :doc:`r10-release-1.1-polarity-eco`
     - a98ecd9 (rebuilt from a clean clone)
     - sign-off of rueda_dtx-polarity, whole: SIGNOFF PASS
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,570, 57.1%
   * - :doc:`r10-release-1.1-polarity-eco`
     - a98ecd9 (build of the row above)
     - sign-off of rueda_dtx-polarity, release bars: SIGNOFF PASS
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,570, 57.1%
   * - :doc:`r11-bench-clock-periods`
     - 9ceea71 (testbench and own checks at a configured period, clean clone)
     - sign-off of rueda_dtx and rueda_dtx-polarity, whole: SIGNOFF PASS
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,520 and 77,570, 57.0% and 57.1%
   * - :doc:`r12-release-1.2`
     - 1f2710e layout, 44f597c record (release 1.2 at 833.3 / 1,666.6 ps)
     - sign-off of rueda_dtx_g12, whole and release bars: SIGNOFF PASS
     - +13.1 (worst of all clocks)
     - 0
     - +9.3
     - 0
     - 0
     - 77,833, 57.2%
   * - :doc:`r13-release-1.3`
     - fe669ae (release 1.3, metal-only fix on 1.2's database); clean clone of 095622c
     - sign-off of rueda_dtx_g12-mute, whole (``--record``) and release bars: SIGNOFF PASS;
       ``make signoff`` of all four releases in the clean clone, byte for byte: SIGNOFF PASS
     - +13.1 (worst of all clocks)
     - 0
     - +9.3
     - 0
     - 0
     - 77,833, 57.2% (no cell added)
   * - :doc:`r14-release-1.4`
     - b680669 layout (release 1.4, clock gating at the grade's clocks); clean clone of 05a5419
     - sign-off of rueda_dtx_g12-gated, whole and release bars (``--record``): SIGNOFF PASS;
       ``make signoff`` of all five releases in the clean clone, 1.0 to 1.3 byte for byte: SIGNOFF PASS
     - +11.1 (worst of all clocks)
     - 0
     - +8.2
     - 0
     - 0
     - 79,689, 57.6%
   * - :doc:`r15-release-1.5`
     - first attempt: 1.4's flow from synthesis on the mended copy (first RTL patch, working tree on 5c743e7)
     - sign-off slack, power and clocks (``--only``): power 98.834 mW over the window, above the goal of 98.231 mW
     - +13.2 (worst of all clocks)
     - 0
     - +9.3
     - 0
     - 0
     - 80,872, 58.3%
   * - :doc:`r15-release-1.5`
     - 1ed4962 layout (release 1.5, ECO on 1.4's routed database)
     - sign-off of rueda_dtx_g12-fixes, whole (``--record``): SIGNOFF PASS, 97.714 mW
     - +11.1 (worst of all clocks)
     - 0
     - +8.2
     - 0
     - 0
     - 79,705, 57.6% (95 cells added, 79 removed)
   * - :doc:`r16-release-1.6`
     - first layout on e85f36d (release 1.6, ECO on 1.1's routed database)
     - sign-off of rueda_dtx-fixes, whole (``--record``): SIGNOFF FAIL, electrical (slew 345.5 ps at SS on 37 pins of one net)
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,582, 57.1% (90 cells added, 78 removed)
   * - :doc:`r16-release-1.6`
     - 89191d0 layout (release 1.6, with the slew round of the ECO repair)
     - sign-off of rueda_dtx-fixes, whole (``--record``): SIGNOFF PASS, 93.608 mW
     - +22.4 (worst of all clocks)
     - 0
     - +9.4
     - 0
     - 0
     - 77,583, 57.1% (91 cells added, 78 removed)
