Release 1.0
===========

Release 1.0 of the block is the layout that ``make signoff`` builds from
commit f9e50e5. It was judged by the sign-off command's release bars on the
build of the closure run, in the same fresh clone with its own empty build
folder, and its hand-off views were built and read back there.

Build
-----

The clone was made at 17:51 and reached the GDS at 17:58, 6.7 minutes later.
``make signoff`` ended SIGNOFF PASS after 37 minutes (run record "Closure
run"), with a synthesized netlist and a final DEF, netlist and SPEF
byte-identical to those of the working build.

Release run
-----------

``signoff run signoff/rueda_dtx.toml --release --out build/signoff-release``
on that build took 20 minutes and ended SIGNOFF PASS, with the release flag
set in its report and no check left out. The line of the ``lock`` check, not
applicable in a clone that has no locked copy beside it, is left out of the
excerpt:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  crossings    11 of 11 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  bench        16 of 16 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        54 of 54 items passed, 261 s
    PASS  corners      14 of 14 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 362 s
    PASS  macros       19 of 19 items passed, 393 s
    PASS  routing      6 of 6 items passed, 619 s
    PASS  gatesim      20 of 20 items passed, 771 s
    PASS  power        6 of 6 items passed, 817 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  constrained  26 of 26 items passed, 872 s
    PASS  clocks       27 of 27 items passed, 873 s
    PASS  exceptions   3 of 3 items passed, 873 s
    PASS  sdc          32 of 32 items passed, 873 s
    PASS  mutants      2 of 2 items passed, 889 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  rtl          7 of 7 items passed, 1180 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_samples_per_kcycle=1000 synth_cells=72343 die_area_um2=35541 core_area_um2=33260 cell_area_um2=11641 wire_length_um=3.7545e+05 power_mw=93.591 period_ns=0.8889 setup_slack_ns=0.022422 hold_slack_ns=0.009432 timed_endpoints=68041 exceptions=32 excepted_endpoints=2614 max_delays_ns=12.667
    SIGNOFF PASS rueda_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars count no extra bench and no pending row; the project has
neither. ``lock`` has nothing to compare in a clone without the locked copy
beside it, and passed in the working tree against the locked limits. Among
the notes, besides those of the closure run, the RTL check says that 1,449
of its 34,179 compare points (bits of the alignment stage's partial sums
among them) rest on 20,000 random cycles rather than a proof; the
equivalence check of the same netlist with the RTL is a full proof.

The project's own checks were not run again for the release, because the
layout and the scripts are those of the closure run, where they passed:

.. code-block:: text

    OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 200 650 ps), 12 probes each, ...
    SCAN PASS: 16 chains of 664-716 flops shift before and after a capture (build/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open

Hand-off views
--------------

``make handoff`` on the same build took 89 s and wrote ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS
     - ``rueda_dtx.gds``
     - 94.2 MB
   * - LEF abstract
     - ``rueda_dtx.lef``
     - 118 kB
   * - Liberty, SS, TT and FF
     - ``lib/rueda_dtx_{ss,tt,ff}.lib``
     - 347 to 355 kB each
   * - Gate netlist
     - ``rueda_dtx.v``
     - 13.8 MB
   * - SPEF, per corner
     - ``spef/rueda_dtx_{ss,tt,ff}.spef``
     - 70.6 MB each
   * - SDC, func, shift and capture
     - ``sdc/{func,shift,capture}.sdc``
     - 69 to 79 kB each

Its read-back checks passed:

.. code-block:: text

    PASS abstract: 133 pins match the netlist's ports on their edges, 42 M9 supply straps, 1242 reserved M7 tracks free, 238.464 x 149.040 um
    PASS timing views: SS, TT and FF, 133 ports as in the netlist, arcs as func mode expects, minimum period clk_bb SS 1711 FF 914, clk_dsm SS 872 FF 495, clk_ring SS 1538 FF 897, ...

The abstract shows the 238.464 x 149.040 um outline, the 133 signal pins on
M4 on the west and east edges and on M5 on the north edge, the 42 M9 straps
as the only supply pins, M1 to M6 and M8 obstructed, and M7 obstructed on the
block's own tracks only, so the 1,242 reserved tracks are free. The views are
built by make and not committed, as the layout itself is not.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run
     - Release run
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS with the release bars, 28 checks
   * - Setup / hold, worst
     - +22.4 / +9.4 ps
     - +22.4 / +9.4 ps
   * - Cells, synthesized / placed
     - 72,343 / 77,520
     - 72,343 / 77,520
   * - Power, drop (estimates)
     - 93.6 mW, 1.01%
     - 93.6 mW, 1.01%
   * - Mutants, all modules / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Time of the sign-off command
     - 18 minutes
     - 20 minutes

Open and not checked
--------------------

Nothing is open at the release. Not checked: timing at the chip level; the
SRAM and register file views are typical only, so the timing of paths that
touch them, the power and the drop are estimates; DRC covered 72 of the
die's 360 windows; the macros are black boxes in DRC and LVS; power rests on
one workload run without cell delays; the six mutant survivors have
reasons, and that of mutant 5 a solver query, but no test.
