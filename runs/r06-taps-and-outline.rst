Interpolator at 23 taps and a 1.6:1 die
=======================================

Two findings on the finished block changed its inputs. The size section had
kept the interpolator at 31 taps on the grounds that this length balances
the scan chains, without trying the shorter ones. And only the core was
1.6:1: with 2.16 um margins all round, the die of 235.872 x 149.040 um was
1.583:1.

Trial syntheses
---------------

The frozen RTL was synthesized at 19, 23 and 27 taps beside the 31-tap
netlist, each with the project's synthesis script at SS and four threads, and
the scan flops were counted by domain. Only the clk_dsm domain changes. The
specification's size section gives the table. At 19 taps the clk_dsm chains
would hold 644 or 645 flops against 716 in the clk_bb chains, a spread of
11.2% under the best split (11, 4 and 1 chains), so 23 taps is the shortest
length that meets the 10% target. The synthesis at 23 taps gave 72,343 cells,
3,876 fewer than at 31, and 10,886 flops. The synthesis estimates before any
repair (ideal clocks, wires by fan-out) moved between -121 ps (31 taps) and
-187 ps (23 taps, a clk_bb path in channel A's complex mixer) on paths that
the interpolator does not touch, so they show the synthesizer's spread
between runs rather than an effect of the length. The layout flow repairs
such paths.

``INTERP_TAPS`` was set to 23 (commit 25b0e9d). The testbench passed its nine
runs at the new length (29 s), and the two model analyses that run the whole
channel were run again at 23 taps: the quarter-rate image stays within 0.7 dB
of the 31-tap figures, and the five-switch run at 0.9 of full scale has 49
steps with ``abs(X1H)`` of 16,384 or more, against 69.

Outline
-------

The core is sized from the 23-tap netlist for 52% (10,044 um2 of cells and
7,246.8 um2 of macros): 229.824 x 144.720 um, 51.99%. A die of 238.464 x
149.040 um is exactly 1.6:1 and lies on both the 2.16 um row grid and the
1.728 um site and M7 grid, so the core is centred in it with 4.32 um margins
east and west and 2.16 um north and south. The die area, 35,541 um2, is
within the locked goal of 34,500 to 35,600 um2. The target check now holds the
die's aspect (within 0.5%), the die and core sizes of the settings and the
centring of the core. On the previous layout's DEF it fails on all three::

    FAIL: die 235.872 x 149.040 um, aspect 1.5826 (within 0.5% of 1.6), long sides north and south
    FAIL: core 231.552 x 144.720 um, 229.824 x 144.720 in the settings
    FAIL: die 235.872 x 149.040 um, 238.464 x 149.040 in the settings

and on the new layout with its east die edge moved in by 2.592 um
(``tests/cases/break_layout.py narrow-die``) it fails on the aspect, the
centring and the die size.

Layout
------

The whole flow ran from the floorplan on the 23-tap netlist. The target check
then failed on one item: the ring chain ended on
``u_chan_a.u_node.u_sync_underflow.stage1``. The stitching moved a first
stage at the end of a strip back by swapping it with its neighbour, and here
two first stages met at the end, so the swap only traded them. The stitching
now moves the strip's last plain flop to the end (commit a6e46f0), and the
flow ran again from the stitching. The target check then passed, with chains
of 664 to 716 flops (7.8%).

.. list-table::
   :header-rows: 1

   * - Figure
     - 31 taps, 1.583:1 die (r05)
     - 23 taps, 1.6:1 die
   * - Cells placed (synthesized)
     - 81,788 (76,219)
     - 78,039 (72,343)
   * - Utilization, routed
     - 58.5%
     - 57.1%
   * - Die
     - 235.872 x 149.040 um
     - 238.464 x 149.040 um
   * - Setup, flow, clk_dsm / clk_bb at SS
     - +18.4 / met
     - +13.2 / +129.6 ps
   * - Setup, sign-off, worst of all clocks and modes
     - +18.4 ps
     - +19.6 ps
   * - Hold, sign-off
     - +8.8 ps
     - +9.5 ps
   * - Router violations
     - 0
     - 0
   * - Scan chains
     - 698 to 716 (2.6%)
     - 664 to 716 (7.8%)
   * - clk_bb / clk_dsm tree cells
     - 98 / 232
     - 106 / 181

The layout and timing groups of the sign-off command (slack, electrical,
clocks, placement, macros, grid, routing; ``make signoff-layout``, about 15
minutes) passed on the new layout::

    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  macros       19 of 19 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  slack        54 of 54 items passed, 341 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  clocks       27 of 27 items passed, 899 s
    figures: die_area_um2=35541 core_area_um2=33260 cell_area_um2=11665 wire_length_um=3.8206e+05 period_ns=0.8889 setup_slack_ns=0.019592 hold_slack_ns=0.009503

``make check-targets`` on the routed layout gave the whole fast trees, over
every register behind each controller:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mode
     - Skew SS / FF (ps)
     - Insertion SS / FF (ps)
     - Of which the controller, SS (ps)
   * - clk_bb
     - func
     - 9.9 / 10.8
     - 251.8 / 151.3
     - 76.8
   * - clk_bb
     - capture
     - 9.9 / 10.8
     - 251.7 / 151.3
     - 76.7
   * - clk_dsm
     - func
     - 10.1 / 9.6
     - 265.5 / 159.4
     - 79.3
   * - clk_dsm
     - capture
     - 10.1 / 9.6
     - 265.4 / 159.4
     - 79.1

The limits are 80 ps of skew and 420 ps of insertion (130 ps of it in the
controller, by the plan). The FIFO Gray pointers arrive within 149.8 ps of
each other at SS, against one clk_dsm period, and 0.63% of the cells are
SLVT.

The whole sign-off of this layout, with the rest of the checks, is in the
record of the closure run.
