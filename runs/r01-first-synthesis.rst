First synthesis
===============

The whole RTL at commit 0fc3b2c, 31 interpolator taps, synthesized flat at SS
with RVT and LVT first and a leakage price on SLVT (``make synth``, 50 s on
four threads).

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Cells
   * - clk_dsm
     - 7,341
     - 51,810
   * - clk_bb
     - 2,870
     - 16,371
   * - clk_ring
     - 840
     - 3,314

The netlist holds 72,012 cells (14 macros), 11,054 registers and 3.6% SLVT
cells, and meets clk_dsm by the synthesizer's layout estimate. A first
attempt without a leakage price took 20% SLVT and still missed clk_dsm by
43 ps, so the price stays.

Size. The requirements estimate 50,000 cells. The two fourth-order modulators
of each channel take 7,800 cells each, because every product of a state by a
coefficient is formed from the coefficient's signed digits at every step, and
the interpolator takes 6,200. At 19 taps the block would still hold about
68,000 cells, so the planned size is corrected to the measured one and
``INTERP_TAPS`` stays at 31 (see the size section of the specification).

Scan. Sixteen chains within 10% need the ring domain's one chain between
F/17.6 and F/16 flops, 628 to 691 here. The ring domain held 840, so the best
split (11, 4 and 1 chains) ranged from 666 to 840 flops. Two copies in the
ring domain that no function needs (the staging word copied at each table
command and the active plan index) were taken out afterwards; the record of
the next synthesis gives the new count.

Worst paths at synthesis: in clk_dsm from a level register of the
fourth-order modulator to its P1 term, and in clk_bb from the alignment
filter's history to its partial sum (-142 ps with wire load by fan-out).
