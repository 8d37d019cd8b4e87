Closure run
===========

This run judged the block after the changes of the closure work: the
capture-mode testbench run, the controller check on the layout's delays, the
interpolator at 23 taps, the 1.6:1 die, the scan chain ends kept off
synchronizers and crossings, and the pending list emptied. It is ``make
signoff`` in a fresh clone of commit f9e50e5 with an empty build folder, the
sign-off command's whole run and the project's own checks on the layout that
the clone built.

Testbench and mutants
---------------------

The ten testbench runs take 5.9 s together (``rtl_simulation_s``). The new
``capture`` run enters test mode from two running channels, gives capture
requests with new DFE words and ring bytes, and checks at the ports that each
request moves the pulse words by exactly two model steps and the ring by one
byte, with the first requests after power-on, a clk_dsm reset taken in test
mode, and the resets and restart after test mode. Five faulty copies of the
top level (ring clock mux held on its functional clock, clk_dsm controller
request tied off, one clk_bb pulse per request, ``rst_dsm_n`` ignored in test
mode, the clk_dsm pair 11 ns late) each fail it and pass the nine older runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Before (record r05)
     - After
   * - over all modules
     - 26 of 30
     - 25
     - 26
   * - control logic
     - 14 of 20
     - 18
     - 18

The capture run catches mutant 14, the reset value of the capture request
flop. These survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test within the specification reaches it
   * - 5
     - bit 9 of the alignment stage's 40-bit sum stuck at 0
     - the rounded value is ``(S + 2^15)[39:16]``, which is ``S[39:16] +
       S[15]``, because the constant has zeros in bits 0 to 14, so no bit of
       ``S`` below 15 reaches the output or its saturation
   * - 16
     - clock of the clk_bb controller's clock gate inverted
     - moves the clk_bb domain by half a cycle; every DFE sample is still
       taken inside the input window of 50 to 710 ps, and the other effects
       are crossing latencies that the specification leaves free
   * - 19
     - functional enable of the clk_dsm output gate stuck at 1
     - matters only if ``scan_en`` rose during a pulse pair, which the
       specification forbids
   * - 25
     - input of the clk_bb controller's scan_en latch stuck at 1
     - the latch is transparent while ``scan_clk`` is low, the only time that
       ``scan_en`` may change, so it always equals ``scan_en``
   * - 91 (control)
     - clear of a gap flag in the alignment history removed
     - needs a clear of exactly one clk_bb cycle while samples arrive, which
       the two-cycle reset rule and the start sequence never give
   * - 93 (control)
     - playback table read pending in every cycle while the channel plays
     - the command controller takes read data only in its wait state, which
       it never enters while the channel runs

For mutant 5 the written argument on the old pending row was checked by a
solver query over all values of the three partial sums: it found no input for
bits 0, 9 and 14 stuck at 0, stuck at 1 or inverted, and found inputs at once
for bits 15 and 16, which shows that the query can succeed. A count over all
786,432 combinations of the sum's low 16 bits with the three kinds of change
gave no difference for bit 9 and 524,288 for bit 15. The query was a script
outside the repository, because it copies the RTL's widths rather than
reading them. The count has since been committed as ``model/rounding_bits.py``,
with its widths and rounding taken from the specification (run record
"Release 1.1"); the solver query was not kept.

Layout
------

The clone synthesized in about 50 s and reached the GDS 6.7 minutes after
the clone was made. Its synthesized netlist and its final DEF, netlist and
SPEF are byte-identical to those of the working build. The stage times were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - floorplan, grid, scan swap, global placement, stitching, placement
     - 25
   * - clock tree
     - 102
   * - global route
     - 61
   * - detailed route
     - 47
   * - ECO
     - 37
   * - final checks and extraction
     - 40

Sign-off
--------

The sign-off command took 18 minutes of the run (``signoff run
signoff/rueda_dtx.toml``, default jobs) and ended SIGNOFF PASS, with nothing
on the pending list. The line of the ``lock`` check, not
applicable in a clone that has no locked copy beside it, is left out of the
excerpt:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  crossings    11 of 11 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  macros       19 of 19 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        54 of 54 items passed, 264 s
    PASS  corners      14 of 14 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 374 s
    PASS  routing      6 of 6 items passed, 679 s
    PASS  gatesim      20 of 20 items passed, 740 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  constrained  26 of 26 items passed, 866 s
    PASS  clocks       27 of 27 items passed, 866 s
    PASS  exceptions   3 of 3 items passed, 866 s
    PASS  sdc          32 of 32 items passed, 866 s
    PASS  power        6 of 6 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  rtl          7 of 7 items passed, 1097 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_samples_per_kcycle=1000 synth_cells=72343 die_area_um2=35541 core_area_um2=33260 cell_area_um2=11641 wire_length_um=3.7545e+05 power_mw=93.591 period_ns=0.8889 setup_slack_ns=0.022422 hold_slack_ns=0.009432 timed_endpoints=68041 exceptions=32 excepted_endpoints=2614 max_delays_ns=12.667
    SIGNOFF PASS rueda_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its notes say what the checks left out: DRC ran on 72 of the die's 360
windows and left 32,766 markers in 15 rules that stock blocks break too; the
macros are black boxes taken at their LEF pins in DRC and LVS, and typical
only in timing, power and the drop; the activity for power comes from a run
without cell delays; equivalence and the RTL check compare with ``scan_en``
at 0. The six survivors of the mutants check are those in the table above.

The project's own checks then passed on the same layout, 12 minutes in all,
most of it the timing target script's seven sessions:

.. code-block:: text

    OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 200 650 ps), 12 probes each, shortest phases in .../build/checks/occ/phases.txt
    SCAN PASS: 16 chains of 664-716 flops shift before and after a capture (build/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open

``make signoff`` ended with status 0 after 2,228 s (37 minutes). The timing
targets and the controller phases of the clone are identical to those of
the working build (run record r07 gives the phases).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r05 (31 taps, 1.583:1 die)
     - Closure run
   * - Verdict
     - SIGNOFF OPEN (mutants on the pending list)
     - SIGNOFF PASS, pending list empty
   * - Setup, worst of all modes and corners
     - +18.4 ps
     - +22.4 ps
   * - Hold, worst
     - +8.8 ps
     - +9.4 ps
   * - Cells, synthesized / placed
     - 76,219 / 81,788
     - 72,343 / 77,520
   * - Die, utilization placed
     - 235.872 x 149.040 um (35,154 um2), 58.5%
     - 238.464 x 149.040 um (35,541 um2), 57.0%
   * - Wire length
     - 390,918 um
     - 375,451 um
   * - Power, TT, workload run (estimate)
     - 95.4 mW
     - 93.6 mW
   * - Static drop, worst rail (estimate)
     - 1.03%
     - 1.01%
   * - Mutants, all modules / control
     - 25 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.9% / 97.5%
     - 99.6% / 98.9%
   * - DRC markers outside the stock rules, stock markers
     - 0, 32,641
     - 0, 32,766
   * - Scan chains
     - 698 to 716 flops (2.6%)
     - 664 to 716 flops (7.8%)
   * - Controller check
     - unit delays only
     - unit delays, SS and FF SDF, 12 probes, shortest switch phase 438.4 ps
   * - ``make signoff`` in a fresh clone
     - 54 minutes
     - 37 minutes

Not run or not checked
----------------------

The ``lock`` check had nothing to compare in the clone, which has no locked
copy beside it; in the working tree, whose signoff folder the clone
reproduces, it passed. DRC ran on the command's draw of windows, not on the
whole die. The RTL check leaves 1,449 of its 34,179 compare points (bits of
the alignment stage's partial sums among them) to 20,000 random cycles
rather than a proof; the equivalence check of the same netlist is a full
proof. The controller check probes five registers of each tree, and its
cell models run without timing checks. The capture run tests a clk_dsm reset
in test mode only; the rules for the other two resets there are derived, not
run.
