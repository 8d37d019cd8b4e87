First whole sign-off run
========================

``signoff run signoff/rueda_dtx.toml`` on the routed layout of the second
layout run, rebuilt from the frozen RTL (commit 12b0b16) with the constraints
that bound the scan ports outside shift, in 29 minutes. 27 checks passed, the
mutants check is open on its pending row, and the record check has no
``runs/signoff.csv`` row yet, which the run with ``--record`` that followed
writes. The verdict was SIGNOFF FAIL on that check alone.

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: 28638 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rueda_dtx: run once with --record, and commit it
    figures: synth_cells=76219 cell_area_um2=12253 wire_length_um=3.8957e+05 power_mw=95.386
             period_ns=0.8889 setup_slack_ns=0.021992 hold_slack_ns=0.00932

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, all modes, SS/TT/FF
     - +22.0 ps (func and capture at SS)
   * - Worst hold slack
     - +9.3 ps (FF)
   * - Clock skew at port registers, clock slew at TT
     - 46.0 ps, 27.8 ps
   * - Power at TT on the workload run
     - 95.4 mW, of which 68.6 mW macros (42 mW of them from the specification's 3 mW per SRAM)
   * - Static drop
     - 1.67% (11.7 mV), worst at the FIFO register files
   * - Placed cells, utilization
     - 81,260, 58.4%
   * - Wire, vias, router violations
     - 390 mm, 707,782, 0
   * - DRC
     - no marker outside the 16 rules that stock blocks break (72 of 360 windows)

The DRC deck first failed on rule M4.S.2 at the SRAM pins, because the merged
GDS carried the macros' LEF pins, where each fakeram signal pin stands 24 nm
from its own supply pin. The merge now leaves the SRAM and register file
cells empty, so the deck sees them as black boxes, and it passed on two draws
of windows (seeds 1 and 7).

The layout was rebuilt while this run went on: at 11:28 the flow replaced
the routed database with one whose M6 and M8 straps run every 2.7 um instead
of 5.4 um, to bring the drop of 1.67% under the block's 1.5% share, so the
checks that started after that read the new layout. The layout groups were
then run again on the new layout alone, and all passed:

.. code-block:: text

    PASS  placement, macros, grid, routing (0 router violations), lvs, drc (0), clocks, electrical
    PASS  power  95.4 mW
    PASS  ir     1.03%
    PASS  slack  setup_slack_ns=0.017987 hold_slack_ns=0.009271

The netlist-level checks (gate simulation, rtl, equivalence, structure and
crossings) were not repeated on the new layout.

Figures that rest on the SRAM and register file models (their timing, power
and drop) are estimates, since the kit has typical views only. The survivors
of the mutants check are listed in ``signoff/pending`` with the reason for
each. Not run in this session: a second whole run with ``--record``; the
record was written by a partial run of the lock, design, bench, size,
placement and slack groups.

A last rebuild held each clock controller in a region at its own clock pin
(global placement had put both beside the scan_clk pin). On that layout the
same layout groups pass again in 19 minutes (setup +18.4 ps, hold +8.8 ps,
drop 1.03%, 81,788 cells, no DRC or router violation), and ``make
check-targets`` now passes: the controllers take 76.1 and 76.7 ps of the
insertion (130 ps planned) and the whole insertion is 257 and 267 ps of
420. The netlist-level checks and ``make handoff`` were not rerun on it.
