Release 1.2, the 1.2 GHz grade
==============================

Release 1.2 is a faster grade of the block for the same chip: clk_dsm at
1.2 GHz (833.3 ps) and clk_bb at 600 MHz (1666.6 ps), with release 1.1's
function, ports, memories, modes and clock controllers, 1.1's pins and
outline, and a new layout with spare cells. This record follows the grade
from the timing of 1.1's layout at the new clocks to sign-off.

Release 1.1's layout at the grade's clocks
------------------------------------------

Before any change we timed 1.1's routed layout (``build/eco/pnr/final``,
DEF and SPEF) with the grade's constraints, each mode and corner in an
OpenROAD session of its own, and sorted the failing endpoints by class with
``scripts/endpoint_classes.tcl``. Func mode is timed through the flow's
constraints, because with test_mode held at 0 this timer passes no rising
edge through the controllers' clock gates.

.. code-block:: sh

   CLASSES_DEF=build/eco/pnr/final.def CLASSES_SPEF=build/eco/pnr/final.spef \
   CLASSES_SDC=constraints/g12/shift.sdc CLASSES_CORNER=FF CLASSES_OUT=shift.ff.tsv \
     openroad -no_splash -exit -no_init scripts/endpoint_classes.tcl

.. list-table:: Failing setup endpoints at SS, func (capture gives the same)
   :header-rows: 1

   * - Class
     - Clock
     - Endpoints
     - Worst slack (ps)
   * - channel A, fourth-order loops (``u_dsm4_i``, ``u_dsm4_q``)
     - clk_dsm
     - 151
     - -34.4
   * - channel A, second-order loops (``u_dsm2_i``, ``u_dsm2_q``)
     - clk_dsm
     - 60
     - -33.1
   * - channel B, fourth-order loops
     - clk_dsm
     - 169
     - -31.6
   * - channel B, second-order loops
     - clk_dsm
     - 57
     - -36.0
   * - interpolator
     - clk_dsm
     - 112
     - -31.9
   * - I/Q alignment (``u_align``)
     - clk_bb
     - 3
     - -40.8
   * - NCO and mixer
     - clk_bb
     - 0
     - 
   * - FIFO and Gray synchronizers
     - both
     - 0
     - 
   * - pulse outputs, DFE inputs
     - 
     - 0
     - 
   * - controllers
     - 
     - 0
     - 

No endpoint failed in shift at SS, and none failed setup or hold in any mode
at FF, so the controllers' hold in shift had its margin before the grade's
cells went in. Capture at SS lists exactly the func endpoints. The loops
need 32 to 36 ps, the interpolator 32 ps and the alignment 41 ps, in line
with the minimum periods of 872 and 1,711 ps that release 1.0's timing views
give. The two scan_en paths into the controllers' latches show at 0.0 ps in
every session, because a latch that borrows keeps zero slack.

Constraints
-----------

The periods now come from one file for each configuration:
``constraints/periods.sdc`` holds 1.0 and 1.1's, and
``constraints/g12/periods.sdc`` the grade's. The grade's mode files name
their periods file and source the shared ones, and every bound that was
typed as one period (synchronizer inputs, reset ports, clk_bb to clk_dsm,
ring to clk_bb in func and scan_clk to clk_bb in capture, and the capture
request in shift) takes the period from there. No exception was added or
widened. Releases 1.0 and 1.1 rebuilt byte-identical from the new files
(synthesized netlist, DEF, netlist and SPEF of every stage, ECO patch).

Each mode's constraints were written back by OpenSTA on 1.1's netlist from
both folders and compared. Apart from the lines below, both files are the
same, line for line, in all three modes:

.. code-block:: text

   < create_clock -name clk_dsm -period 888.9000 [get_ports {clk_dsm}]
   < set_clock_uncertainty -setup 26.6670 clk_dsm
   > create_clock -name clk_dsm -period 833.3000 [get_ports {clk_dsm}]
   > set_clock_uncertainty -setup 25.0000 clk_dsm
   < create_clock -name clk_bb -period 1777.8000 [get_ports {clk_bb}]
   < set_clock_uncertainty -setup 53.3340 clk_bb
   > create_clock -name clk_bb -period 1666.6000 [get_ports {clk_bb}]
   > set_clock_uncertainty -setup 50.0000 clk_bb
   func     set_max_delay 888.9 > 833.3 on 3 lines, 1777.8 > 1666.6 on 1
   capture  set_max_delay 888.9 > 833.3 on 3 lines, 1777.8 > 1666.6 on 2
   shift    set_max_delay 888.9 > 833.3 on 1 line

The sign-off command's ``sdc`` and ``exceptions`` checks passed on the
grade (32 exceptions, 2,630 excepted endpoints). The timing targets now fail
when the constraints' clk_dsm or clk_bb period differs from the
configuration's: 1.1's layout against the grade's ``design.json`` with
1.1's constraints gave six period errors and TARGETS FAIL.

Closure
-------

The grade is synthesized from 1.1's patched copy with its own functional
constraints, so that synthesis maps the loops for 833.3 ps. Its estimate
met the clock by 2.5 ps with 2.9% SLVT and 31% LVT cells (71,293 cells,
against 71,561 for 1.1 at 888.9 ps). The layout then runs the released flow
with three changes in the grade's settings file (``flow/grade_g12.tcl``):
pins from release 1.1's table, spare cells after global placement, and
leakage recovery after the ECO. Floorplan, macro placement, grid, tree
settings and repair are 1.0's. No RTL changed, no loop got a pipeline
stage, and no exception or uncertainty moved.

The table follows the final run (commit 1f2710e), in the flow's own timing
(func at SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dsm / clk_bb setup (ps)
     - Hold (ps)
     - Cells
     - SLVT
   * - global placement
     - -5.8 / +41.0
     -
     - 74,172
     - 2.3%
   * - placement
     - -26.6 / +31.1
     -
     - 74,435
     - 2.3%
   * - clock tree
     - +17.3 / +36.0
     - +10.1
     - 77,236
     - 2.0%
   * - global route (no overflow)
     - +6.8 / +33.8
     - +10.0
     - 77,833
     - 2.0%
   * - detailed route (0 violations)
     - +11.2 / +43.0
     - +9.4
     - 77,833
     - 2.0%
   * - ECO and leakage recovery
     - +10.0 / +10.9
     - +9.4
     - 77,833
     - 2.0%

Threshold assignment by slack did the work in both directions. The setup
repair after the tree sizes cells and, where paths still fail, swaps them to
SLVT, which took the loops from -26.6 to +17.3 ps at 2.0% SLVT, a fourteenth
of the 28% allowed. After routing, the recovery swaps LVT and SLVT cells
back to RVT by slack (next section). The ECO stage found nothing to repair
on the extracted wires.

The first layouts placed their own pins and failed sign-off's ``frozen``
check on 82 pins and 85 places in the pin order. The pins now come from
``grade/release_1_1_pins.txt``, which ``grade/release_pins.py`` writes from
1.1's final DEF and which the grade's checks compare with that DEF. Func at
SS stood at +4.2 ps after detailed route with placed pins, +5.8 ps with
1.1's pins, and +11.2 ps in the final run with the spares, and ``frozen``
passed on ports, pins, pin order and outline from the second run on.

Leakage recovery
----------------

``flow/leakage.tcl`` runs at the end of the ECO stage. LVT and SLVT cells
off the clock trees, outside the controllers, the ring mux and the spares,
go to RVT when every pin keeps more setup slack than a step (150, 100, 60,
40, then 25 ps). After each step, swapped cells on any path below 10 ps of
setup slack, or below the hold floor, go back and stay. The flavours share
footprint and pins, so no wire moves.

Two faults showed on the way. Without naming its scenes the timer judged
the flow mode's first scene only, and a func path fell from 15.1 to 9.1 ps.
And a round can push a path below the floor by loading its nets, with only
earlier rounds' swaps on it. Both are mended: every scene is timed, and a
restore takes a swapped cell of any round. The final run swapped 13,721
cells, and func at SS ends at +10.0 ps.

.. list-table:: Standard-cell leakage, ``scripts/power_by_group.tcl`` on
   the detailed route and the final DEF of the final run
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LVT / RVT / SLVT cells
     - 36,925 / 39,364 / 1,544
     - 23,205 / 53,085 / 1,543
   * - leakage at SS, flops + logic
     - 147 + 354 uW
     - 147 + 272 uW (-16%)
   * - leakage at TT, flops + logic
     - 14.8 + 39.3 uW
     - 14.8 + 30.5 uW (-16%)

The flops keep their flavour, because none has the slack on its data pin.
The macros' 1.8 mW of leakage, from their Liberty, is the larger share at
either corner. Sign-off's power on the workload run at TT went from
97.18 mW on an earlier layout without recovery to 96.72 mW, most of it
dynamic, so that comparison is across layouts and only indicative.

Hold
----

Hold closed in the flow at FF in every mode with the released margin of
10 ps and 8 ps of uncertainty. Sign-off's worst hold is +9.3 ps at FF,
within the scan side of the clk_dsm domain (``u_dsm2_i.a_1[3]`` to the SI
pin of ``u_dsm_ctrl.active[6]``), in func, shift and capture alike, so no
path around the controllers is the worst in shift. Nothing was widened and
no exception was added.

Spare cells
-----------

The plan is ``doc/spares.rst``. The final run placed 75 clusters at a
21.6 um pitch, 687 spare cells (600 gates and 87 flops: 42 clk_dsm, 36
clk_bb, 9 clk_ring) and 150 tie cells, 0.88% of the 77,683 placed cells
that the check counts.

.. list-table:: ``make g12-check-spares`` on the final DEF (limit 25 um)
   :header-rows: 1

   * - Largest distance
     - Value
   * - logic cell to cluster
     - 21.0 um
   * - clk_dsm register to a clk_dsm spare flop
     - 21.0 um
   * - clk_bb register to a clk_bb spare flop
     - 20.9 um
   * - clk_ring register to a clk_ring spare flop
     - 18.3 um
   * - spare cell to its cluster's centre (limit 6 um)
     - 3.7 um

``make g12-spares-fault`` strips the clk_ring spare flops from the final
DEF, and the check fails on the copy ("clk_ring has 700 registers and no
spare flop"). The spread limit was added after a cluster laid across a
row's end was split by legalization, 26.3 um from its centre; the check
fails on that layout too. Spare nets first took their tie cells' names,
which stopped sign-off's netlist reader; they are now named apart.

Sign-off
--------

``signoff run signoff/rueda_dtx_g12.toml --record`` on the final layout of
commit 1f2710e ended SIGNOFF PASS with 30 checks passed (antenna, rebuilt,
levels and record not applicable), and wrote the grade's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       2 of 2 items passed
   figures: ... power_mw=96.716 period_ns=0.8333 setup_slack_ns=0.01311 hold_slack_ns=0.009344
   SIGNOFF PASS rueda_dtx_g12: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Worst slack by mode and corner (sign-off ``slack``)
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func and capture, SS
     - +13.1, ``u_chan_a.u_dsm4_q.minus_a_digits_4[15]`` to ``x1h_copy[6]``
     - +28.2, ``u_chan_b.u_dsm4_i.y_ahead[0]`` to ``y_ahead[2]``/SI
   * - func and capture, TT
     - +238.9, ``u_chan_a.u_dsm4_q.minus_a_digits_3[1]`` to ``rest[14]``
     - +16.7, as at SS
   * - func and capture, FF
     - +358.0, as at TT
     - +9.3, ``u_chan_b.u_dsm2_i.a_1[3]`` to ``u_dsm_ctrl.active[6]``/SI
   * - shift, SS
     - +351.7, ``u_occ_dsm.pulse_count[0]`` to the clock gate's enable
     - +28.2, as in func
   * - shift, FF
     - +564.3, as at SS
     - +9.3, as in func
   * - pulse outputs, SS / FF
     - +211.9 (``pulse_b[3]``)
     - +35.4 at FF (``pulse_a[2]``)

.. list-table:: Clock trees
   :header-rows: 1

   * - Figure
     - clk_dsm
     - clk_bb
     - Run
   * - mean arrival at the registers, SS / FF
     - 238.7 / 145.1 ps (1.1: 251.7 / 151.0)
     - 226.7 / 138.1 ps (1.1: 225.0 / 135.2)
     - sign-off ``clocks``
   * - the same, the targets' own measurement (band ±15 ps)
     - 237.7 / 143.8 ps
     - 226.0 / 137.2 ps
     - ``make g12-checks``
   * - insertion from the pin, SS / FF (limit 420 ps)
     - 264.8 / 160.3 ps
     - 259.6 / 162.0 ps
     - ``make g12-checks``
   * - skew over the registers, SS / FF (limit 80 ps)
     - 7.0 / 7.4 ps
     - 21.0 / 22.4 ps
     - ``make g12-checks``
   * - controller, SS (plan 130 ps)
     - 77.5 ps
     - 77.7 ps
     - ``make g12-checks``
   * - Gray pointer skew, SS (limit 833.3 ps)
     - at most 148.0 ps
     -
     - ``make g12-checks``

Clock slew at the registers is at most 29.8 ps at TT (limit 60 ps), and
clk_ring reaches its registers 208.3 ps after its pin at SS with 32.7 ps of
skew. The clk_dsm tree came out faster than 1.1's: its mean arrival at SS
is 13.0 ps under the published figure by sign-off's measure and 14.0 ps by
the targets script's, inside the 15 ps band by 2.0 and 1.0 ps. Both fast
trees are within the band at SS and FF, but clk_dsm at SS has the least
margin of any target in this release.

.. list-table:: Other figures of the final layout
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - SLVT share
     - 1.98% (1,543 of 77,833 cells; limit 28%)
     - ``make g12-checks``
   * - cells, synthesized and placed
     - 71,293 and 77,833
     - sign-off ``size``, flow report
   * - utilization with taps and macros
     - 57.2%
     - flow report
   * - scan chains
     - 16 of 664 to 717 flops (8.0%), one domain each; shift and capture
       flush passed
     - ``scripts/check_layout.py``, ``make check-scan``
   * - controller pulses per capture
     - two full pulses, no runt, at SS and FF with the layout's delays, nine
       runs at 0, 187 and 609 ps of clk_dsm phase
     - ``make check-occ``
   * - power on the workload run, TT
     - 96.72 mW (estimate; 93.61 mW for 1.1 at 1.125 GHz)
     - sign-off ``power``
   * - static drop, VDD / VSS (limit 1.5%)
     - 1.009% / 1.055%, at the channel B FIFO register file
     - sign-off ``ir``
   * - coverage, lines / branches; mutants
     - 99.6% / 98.9%; 26 of 30 and 18 of 20, the survivors of 1.1
     - sign-off ``coverage``, ``mutants``
   * - both polarity faults
     - caught (``bench:run/test=polarity`` fails on each)
     - sign-off ``faults``

The hand-off (``make g12-handoff``) read back its abstract and its SS, TT
and FF views, and the abstract equals 1.1's in size, all 135 pins with the
two supply pins, and all 2,484 M7 obstructions. The timing views give a
minimum clk_dsm period of 823 ps at SS (478 ps at FF) and 1,656 ps for
clk_bb.

.. image:: ../doc/layout_g12.png
   :width: 600

The final layout, drawn by ``make g12-image``: the spare clusters as large
squares, cyan where they hold clk_ring flops, over the clock trees of
clk_bb (blue) and clk_dsm (orange). The clusters sit on a 21.6 um grid
wherever the rows hold logic, and the cyan ones follow the ring registers
along the boundary between the domains.

Clean clone
-----------

A fresh clone of commit 44f597c with an empty build folder ran ``make
signoff``. It ended with exit 0 after 11,677 s; for its first 13 minutes CI
ran beside it in another clone, and for about an hour a rebuild of commit
a98ecd9.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Project checks
   * - ``rueda_dtx``
     - SIGNOFF PASS, 28 checks
     - +22.4 / +9.4
     - pass (controllers, scan, reset, targets, layout)
   * - ``rueda_dtx-polarity``
     - SIGNOFF PASS, 30 checks
     - +22.4 / +9.4
     - pass, and both faulty patches fail the polarity run
   * - ``rueda_dtx_g12``
     - SIGNOFF PASS, 30 checks
     - +13.1 / +9.3
     - pass (pins, controllers at 0/187/609 ps, scan 664 to 717, reset,
       targets, layout, spares 21.0 um, spare fault fails)

The grade's summary line there reads ``synth_cells=71293``,
``wire_length_um=3.726e+05``, ``power_mw=96.716``, ``setup_slack_ns=0.01311``
and ``hold_slack_ns=0.009344``, the figures recorded from the build of
commit 1f2710e, and its ``record`` check passed 16 of 16. The targets
script gave the same means as on that build (clk_dsm 237.7 / 143.8 ps, clk_bb
226.0 / 137.2 ps) and the spare check the same distances.

Releases 1.0 and 1.1 were built a second time in another fresh clone, at
commit a98ecd9, from which 1.1 was signed off. Their final DEF, netlist and
SPEF, both synthesized netlists and the ECO's patch are byte-identical with
those of the clone of 44f597c, and KLayout's ``LayoutDiff`` finds both GDS
files identical; the bytes differ in the GDS date records.

``.ci/run`` in a fresh clone of 44f597c with an empty HOME passed in 770.8 s,
beside the start of that ``make signoff``. It ran the grade's lock, design
and bench groups (lock not applicable in a clone), its flow through scan
stitching with the layout check, and the sign-off command's early check on
``build/g12/pnr/5_scan_stitch.def``.

In the same clone, after ``make signoff``, ``signoff run
signoff/rueda_dtx_g12.toml --release --out build/signoff-release-g12``
passed the release bars in 2,058 s: SIGNOFF PASS, 30 checks, with lock,
antenna, rebuilt and levels not applicable (the clone has no lock folder to
compare; ``signoff lock`` in the working checkout passed). Its summary line
equals the whole run's. ``make handoff`` there then passed every read-back
in 526 s; for the grade::

    PASS timing views: SS, TT and FF, 133 ports as in the netlist, arcs as func mode expects,
      minimum period clk_bb SS 1656 FF 890, clk_dsm SS 823 FF 478, clk_ring SS 1338 FF 793, ...
    PASS reference abstract: size, 135 pins (2 supply) and 2484 M7 obstructions as in build/eco/handoff/rueda_dtx.lef

What failed or was not checked
------------------------------

- The SLVT fallback of the setup repair is broad. In one trial layout, with
  pins placed by the flow, it took 20,886 cells to SLVT for one endpoint
  that missed by 1.56 ps at global route (16.5% SLVT, 11.2% after
  recovery). The final layout never needed it, but a changed netlist may.
- The clk_dsm mean arrival at SS is 1.0 to 2.0 ps inside its band. A root
  buffer on the clk_dsm tree would centre it and was not tried.
- The spare check does not judge a placement before legalization: at
  5_scan_stitch the placer's repair buffers stand up to 49.6 um from any
  cluster.
- Leakage was compared on one layout before and after the recovery, with
  the timer's default activity. The workload power of a layout without the
  recovery comes from an earlier run.
- No chip-level timing was run with the grade's views, and the grade's
  scan patterns were not generated.
- The testbench's band plan words stay those of the nominal 1.125 GHz and
  562.5 MHz rates, so at 1.2 GHz the plans' notches move with the clock,
  as the bench record notes.
