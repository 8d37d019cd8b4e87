Bench clocks from the run's period
==================================

The next grade of the block runs clk_dsm at 1.2 GHz (0.8333 ns) and clk_bb at
600 MHz (1.6667 ns) with the same function and pins. Its testbench had to be
settled before that work starts, so that the push for speed cannot change
what the bench checks. Until now the testbench fixed clk_dsm at 444/445 ps
half periods and clk_bb at 889 ps, and sign-off's ``bench`` check wants some
run to toggle each clock at the period of the configuration's design.json,
within 1%. This run makes the testbench, and the project's own checks that
hold a fast period, follow the period that they are given. No design file,
constraint or layout changed, and no release was made.

Testbench
---------

The testbench takes clk_dsm's period from ``+period_ns``, which sign-off adds
last to every run, rounds it to the 1 ps step and runs clk_bb at exactly
twice that period with its 300 ps offset. Without the plusarg it runs at
889 ps as before. What followed from the fast periods is now derived from
the run's period:

.. list-table::
   :header-rows: 1

   * - Constant
     - Before
     - Now
   * - clk_dsm high / low
     - 444 / 445 ps
     - half the period, the high phase the shorter when it is odd
   * - clk_bb half period
     - 889 ps
     - one clk_dsm period
   * - FIFO run, clk_dsm at half rate
     - 444 ps stretch
     - the clk_dsm high phase
   * - FIFO run, clk_bb at two thirds of its rate
     - 445 ps stretch
     - half the clk_bb half period, rounded up
   * - capture pair and settling windows
     - 20 ns
     - 20 ns at 889 ps, scaled with the period (about 22.5 cycles)
   * - capture samples in the pair window
     - 22
     - window over period (22 at all three periods)
   * - watchdog
     - 1 ms
     - 100,000 clk_ring cycles

The test patch of release 1.1 was rebuilt on the new testbench. Its polarity
run takes its stretches from the same variables, and both faulty patches
still apply to the patched copy.

At 0.8889 ns both released configurations were compared run by run.
``signoff run --only design,bench`` was run on a clean clone of 7bbce00 and on
this tree, and each run's log was compared line by line. The 10 runs of
``rueda_dtx`` and the 11 of ``rueda_dtx-polarity`` are identical apart from
one new line that prints the periods, the source line of ``$finish`` and the
simulator's wall-clock figures. Checks, errors, steps, simulated time and the
FIGURE line are the same.

Every run was then made at the three periods, on 1.0's RTL and on 1.1's
patched copy, in Verilator (sign-off's build, its command line with
``+period_ns`` changed) and in the simulator (``tools/sim_bench.sh`` on copies
of the sources whose design.json gives the period):

.. list-table::
   :header-rows: 1

   * - Release
     - Runs
     - 0.8889 ns
     - 0.8333 ns
     - 0.8 ns
   * - 1.0
     - 10
     - pass, pass
     - pass, pass
     - pass, pass
   * - 1.1
     - 11
     - pass, pass
     - pass, pass
     - pass, pass

Each entry gives Verilator, then the simulator. The checked counts do not
depend on the period (529 checks in the capture run, 191 in the polarity
run, 573 in the ring run), while the number of pulse steps grows with the
clock, for example 850 / 865 / 878 steps of channel A in the last capture
start. At 0.8 ns the two simulators differ by one step in the polarity run
(1,106 against 1,105 for channel A), which passes in both.

A race in the reset watch
-------------------------

The first run at 0.8 ns failed the resets run in the simulator, and passed in
Verilator:

.. code-block:: text

    ERROR at 93438.400 ns: pulse_A = 1001 during rst_dsm_n
    ERROR at 93438.400 ns: pulse_B = 0110 during rst_dsm_n

The testbench started its rst_dsm_n watch at 93436.0 ns, on a clk_ring
falling edge that fell on a clk_dsm falling edge as well (at 0.8 ns they
coincide every other clk_ring cycle). The simulator ran the pulse monitor
after the watch had cleared its step count, so that edge was counted, and
the reset, driven on the next clk_dsm falling edge, was judged one cycle
early. The outputs went idle on the third clk_dsm edge after the reset, as
they do at every period. This is a testbench fault, not a design fault. The
watch now counts the clk_dsm rising edges that see rst_dsm_n low and wants
idle outputs from the third, which gives the same bound wherever no edges
coincide and does not depend on the order of processes. The same coincidence
can occur at 0.8889 ns, about every 8.9 us, but no watched reset fell on it.

The period rule at the grade's clocks
-------------------------------------

A copy of ``signoff/rueda_dtx.toml`` was made outside the repository, with
its name changed to ``rueda_dtx-fast`` and its ``design`` key pointing at a
copy of design.json in which clk_dsm states 0.8333 ns and clk_bb 1.6667 ns
(period and target). The same was done for ``rueda_dtx-polarity`` with the
patched copy's design.json. ``signoff run --only design,bench`` passes on
both. On the testbench of 7bbce00 the same copy fails:

.. code-block:: text

    7bbce00   fail clock/clk_dsm: period_ns is 0.8333; the runs applied 0.889 ns
              fail clock/clk_bb: period_ns is 1.6667; the runs applied 1.778 ns
    now       pass clock/clk_dsm: period_ns is 0.8333; the runs applied 0.833 ns
              pass clock/clk_bb: period_ns is 1.6667; the runs applied 1.666 ns

The copies are not committed as configurations.

Own checks
----------

The controller, scan, four-state and timing target checks held 1.7778 ns,
and the timing target script held a Gray pointer bound of 888.9 ps. They now
read clk_dsm and clk_bb from the design.json that ``DESIGN_JSON`` names,
through ``tests/clock_periods.py``, and run clk_bb at twice clk_dsm. The
controller run keeps the share of the clk_bb period between its request
times and scales its clk_dsm phases (0, 200 and 650 ps at 888.9 ps become 0,
187 and 609 ps at 833.3 ps). The timing target script bounds the Gray skew
by one configured clk_dsm period and prints a note when the constraints time
another period, since its timing still comes from the committed
constraints.

At 0.8889 ns the outputs of all four checks were compared with those of the
scripts of 7bbce00, on the same 1.0 layout and on the ECO layout and RTL:
``phases.txt``, every controller run log, both SDFs, the scan and four-state
logs, and every timing target result and session log are identical apart
from paths and testbench line numbers. On the 1.0 layout at 0.8333 ns all
four pass:

.. code-block:: text

    OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 187 609 ps), 12 probes each
    SCAN PASS: 16 chains of 664-716 flops shift before and after a capture
    XPROP PASS: 20733 output samples, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    NOTE the constraints time clk_dsm at 888.9 ps, the configuration gives 833.3 ps

Each check was run on every broken input of ``tests/cases`` with the checks
at both periods (the layouts are those of the 1.0 build):

.. list-table::
   :header-rows: 1

   * - Broken input
     - Check
     - 0.8889 ns
     - 0.8333 ns
   * - ``occ-and-gate``
     - controller
     - FAIL, 0 of 9 runs
     - FAIL, 0 of 9 runs
   * - ``occ-open-gate``
     - controller
     - FAIL, 0 of 9 runs
     - FAIL, 0 of 9 runs
   * - ``late-scan-enable``
     - controller, scan
     - FAIL, 0 of 9 runs; FAIL, 15 chains
     - FAIL, 0 of 9 runs; FAIL, 15 chains
   * - ``stuck-scan-enable``
     - scan
     - FAIL, chain 5
     - FAIL, chain 5
   * - ``weak-clock-leaf``
     - controller
     - FAIL, clock slew of 200.4 ps
     - FAIL, clock slew of 200.4 ps
   * - ``slow-output-gate`` (SDF)
     - controller
     - FAIL, 6 of 9 runs
     - FAIL, 6 of 9 runs
   * - ``unannotated-latch`` (SDF)
     - controller
     - FAIL, 6 of 9 runs
     - FAIL, 6 of 9 runs
   * - ``all-slvt`` (layout)
     - timing targets
     - FAIL, SLVT share 100%
     - FAIL, SLVT share 100%
   * - ``early-register`` (layout)
     - timing targets
     - FAIL, 7 targets
     - FAIL, 7 targets
   * - ``slow-gray-bit`` (layout)
     - timing targets
     - FAIL, Gray skew 2,364.3 ps at SS against 888.9
     - FAIL, Gray skew 2,364.3 ps at SS against 833.3
   * - ``late-register``
     - timing targets
     - FAIL, clk_dsm tree 725.7 ps, insertion 808.3 ps at SS
     - FAIL, the same
   * - ``ring-counter`` (RTL)
     - four-state
     - FAIL
     - FAIL
   * - ``design_stale_clk_bb.json``
     - all four
     - FAIL before any run
     - the file is the configuration

Three broken inputs did not do what their help said, with the old scripts as
with the new ones, and were mended:

- ``late-scan-enable`` chose the controller gate's pin by the net name
  ``scan_clk``. In the routed netlist the scan clock reaches the gate on a
  clock-tree net (``clknet_leaf_1_scan_clk``), so the registered enable went
  onto the functional side. The controller check failed for that reason and
  the scan check passed. The fault now traces each clock input back through
  buffers to the scan_clk port, and both checks fail on it.
- ``slow-gray-bit`` put 80 buffers before the first synchronizer stage in the
  synthesized netlist, and timing-driven global placement removed them all,
  so the Gray skew reached only 136.5 ps and the check passed. A chain of
  AND gates survived placement, but the flow's repair then broke its SLVT
  cap and stopped. The fault now goes into the layout with clock trees, as
  ``break_layout.py slow-gray-bit``: 80 buffers on the synchronizer's place,
  timed with a placement estimate.
- ``late-register`` looked for scan flops in the synthesized netlist, which
  has none since scan is inserted in the layout flow. It now takes the flop
  as synthesized. The tree builder balances the other registers against the
  late one, so the check fails on the tree latency and the insertion, not on
  the skew.

Sign-off
--------

``signoff run --only design,bench,coverage,mutants,gatesim`` passed on both
released configurations in the working build, with the recorded figures:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines / branches
     - Mutants, all / control
     - Survivors
     - Gate simulation
     - Time
   * - ``rueda_dtx``
     - 99.6% / 98.9%
     - 26 of 30 / 18 of 20
     - 5, 16, 19, 25, 91, 93
     - 20 of 20 items
     - 5.6 min
   * - ``rueda_dtx-polarity``
     - 99.6% / 98.9%
     - 26 of 30 / 18 of 20
     - 5, 16, 19, 25, 91, 93
     - 22 of 22 items
     - 5.1 min

Then ``make signoff`` ran in a fresh clone of 9ceea71 with an empty build
folder and ended with exit 0 after 74 minutes. It rebuilt 1.0 and the ECO,
and the synthesized netlists, DEF, final netlists and SPEF of both, and the
ECO's patch, are byte for byte those of the working build from the design
files of 7bbce00. The GDS files differ only in their 246 date records.

.. code-block:: text

    SIGNOFF PASS rueda_dtx: 28 passed
    OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 200 650 ps), 12 probes each
    SCAN PASS: 16 chains of 664-716 flops shift before and after a capture (build/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open
    SIGNOFF PASS rueda_dtx-polarity: 30 passed
    SCAN PASS: 16 chains of 664-718 flops shift before and after a capture (build/eco/pnr/final.v)
    FAULT PASS polarity_idle_inverted: +test=polarity fails, 41 errors
    FAULT PASS polarity_mid_stream: +test=polarity fails, 18 errors

Setup (+22.4 ps), hold (+9.4 ps), power (93.59 and 93.61 mW), drop (1.01%), clock
slew (26.1 and 31.4 ps) and the ECO's 50 cells and 113 nets are those of the
releases. ``.ci/run`` in a fresh clone of 1912efc with an empty HOME passed
in 12.0 minutes (719 s).

Not checked
-----------

- Coverage, mutants and gate simulation were run at 0.8889 ns only, the
  period of the released configurations.
- The constraints keep 888.9 ps, so sign-off's timing and the timing target
  script time the layout at the released period. The faster grade will set
  them.
- The testbench computes its band plan words from the nominal 562.5 MHz and
  1.125 GHz rates. At another period it drives the same words, and the
  notches and offsets move with the clock in frequency. The model is exact
  in words, so the checks are unchanged.
- The four-state testbench keeps a 1 ps time step, so its clk_bb and clk_dsm
  half periods are rounded and the two clocks are not exactly 2:1, as was
  already the case at 0.8889 ns.
- ``tests/cases/design_stale_clk_bb.json`` was run at its own periods only,
  since it is the configuration.
