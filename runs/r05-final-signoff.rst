Whole sign-off of the final layout, and a rebuild from a clean checkout
=====================================================================

The routed layout with each clock controller held at its own clock pin (the
design inputs of commit 3f62b19, RTL frozen at 12b0b16) was judged by three
runs of the sign-off command and rebuilt once from an empty build folder.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 23486a4, with an empty build
folder, synthesized in 52 s and reached the GDS 9.5 minutes after the clone.
Its final DEF, netlist and SPEF are byte-identical to those of the working
build, and KLayout's layout comparison finds the two GDS files identical
(they differ only in their date stamps). The stage times were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - floorplan, grid, scan swap, global placement, stitching, placement
     - 34
   * - clock tree
     - 115
   * - global route
     - 90
   * - detailed route
     - 73
   * - ECO
     - 61
   * - final checks and extraction
     - 59

The whole target took 54 minutes, 35 of them in the sign-off command. The
sign-off run in the clone passed 26 checks; ``lock`` had nothing to compare
there, since the clone has no locked copy beside it, the mutants check stayed
open on its pending row, and the record check failed for the reason below.
The project's own checks then passed on the routed netlist:

.. code-block:: text

    OCC PASS: 3 runs, clk_bb_int: 8 of 8 captures with two pulses, shortest phase 888.9 ps; clk_dsm_int: 8 of 8 captures with two pulses, shortest phase 444.4 ps
    SCAN PASS: 16 chains of 698-716 flops shift before and after a capture (build/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open

Whole run in the working build
------------------------------

``signoff run signoff/rueda_dtx.toml -j 8`` on the same layout took 42
minutes. 27 checks passed, the netlist-level checks (gate simulation from
three random starts and from all ones, rtl, equiv, structure and crossings)
among them, which the earlier record had left out on this layout:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1564 of 35865 compare points rest on 20000 random cycles (u_chan_a.u_align.partial_early[10], ...)
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       27 of 27 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 32641 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  record       9 of 10 items passed
            fail listed: 6 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, power_mw, timed_endpoints and 1 more
    SIGNOFF FAIL rueda_dtx (not signed off): 27 passed; failed: record; open: mutants

The record check failed only because ``runs/signoff.csv`` had been written by
a partial run. A run of the sdc, constrained, exceptions, power and routing
checks with ``--record`` (28 minutes) then wrote the six figures
(commit 6a9863b).

.. list-table:: Figures of the whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +18.4 ps (func and capture at SS, clk_dsm, in the interpolator's pair
       sums)
   * - Worst hold slack
     - +8.8 ps (FF, a shift path of the I/Q alignment stage)
   * - Pulse outputs at SS, setup and hold
     - +241 ps, +123 ps
   * - Port-register skew, clock slew
     - at most 13.5 ps (scan_clk); 26.5 ps of 60
   * - Power at TT on the workload run
     - 95.4 mW, of which 68.6 mW in the macros' Liberty and the
       specification's 3 mW per SRAM
   * - Static drop
     - 1.03% (7.2 mV on VSS), worst at the FIFO register file of channel B
   * - Placed cells, utilization
     - 81,788, 58.5%
   * - Wire, vias, router violations
     - 391 mm, 704,750, 0
   * - DRC
     - no marker outside the 15 rules that stock blocks break (72 of 360
       windows)
   * - Coverage
     - 98.9% of lines, 97.5% of branches
   * - Mutants
     - 25 of 30 over all modules (26 needed), 18 of 20 in control logic (14
       needed)

Mutant survivors
----------------

The five survivors over all modules are those of the earlier run, and the
reasons on the pending row still hold. The command's own proofs of survivors
5, 14, 19 and 25 ended on its limit of 20 s of processor time with no answer,
and that of survivor 16 found a difference; that proof lets the inputs change
at any time, which the DFE input window does not. Run again by hand with ten
minutes of processor time each, the proof for the scan_en latch of the clk_bb
controller (survivor 25) found a difference in its first step from a start of
zeros. Read in the RTL, a difference needs scan_en high while the latch still
holds 0, which in use only a change of scan_en while scan_clk is high can
give, and the specification forbids that. The proof for bit 9 of the alignment
stage's sum (survivor 5) ended undecided after ten minutes; by the reasoning
on the pending row the bit cannot reach the rounded result, but no proof shows
it. A patience setting large enough for that proof would multiply every other
time limit of the command, so it was not raised.

The control-logic draw passes with two survivors, which were read in the
mutated netlist and the RTL but given no test. Survivor 91 takes the clear
away from the shift enable of the second gap-flag entry of channel A's
alignment history only; the entry is still cleared, and it can take a stale
flag only if run falls for exactly one clk_bb cycle while samples arrive,
which the start sequence (tens of cycles from a disable to the next start)
never allows. The ``tables`` run, which stops both channels after gaps and
checks that GAP stays clear at the next start, passes with this mutant on.
Survivor 93 makes the playback table report a read in every cycle while it
plays; the command controller takes read data only in its wait state, which
it never enters while the channel runs, and READBACK loads only when a read
command ends.

More DRC windows
----------------

The deck runs on 72 of the die's 360 windows, drawn by a seed. Three more
runs of the drc check alone on the same GDS, with seeds 2, 3 and 4 (about 29
minutes each, side by side), passed: no marker outside the rules that stock
blocks break (32,680, 32,171 and 32,265 markers in 16, 15 and 14 such
rules). How many windows the four draws share was not counted.

Hand-off views
--------------

``make handoff`` on the same layout wrote the LEF, netlist, SPEF and SDC of
each mode and a Liberty view for each corner, one session a corner, and read
them back:

.. code-block:: text

    PASS abstract: 133 pins match the netlist's ports on their edges, 42 M9 supply straps, 1229 reserved M7 tracks free, 235.872 x 149.040 um
    PASS timing views: SS, TT and FF, 133 ports as in the netlist, arcs as func mode expects, minimum period clk_bb SS 1687 FF 904, clk_dsm SS 877 FF 506, clk_ring SS 1375 FF 821, ...

Whole run after the record
--------------------------

``make signoff`` in the working build at commit 6a9863b, with nothing left
to rebuild, ran the whole sign-off command on all cores and then the
project's checks, in 30 minutes. The record check now passes against the
renewed figures, and the verdict is open on the mutants row alone:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN rueda_dtx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    OCC PASS: 3 runs, clk_bb_int: 8 of 8 captures with two pulses, shortest phase 888.9 ps; clk_dsm_int: 8 of 8 captures with two pulses, shortest phase 444.4 ps
    SCAN PASS: 16 chains of 698-716 flops shift before and after a capture (build/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open

Its figures equal those of the first whole run above.
