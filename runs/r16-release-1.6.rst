Release 1.6, ring-node fixes at 1.125 GHz
=========================================

Release 1.6 is release 1.1 with the two faults of the ring node that
release 1.5 mends in 1.4 (design review F1 and F2), at the requirements'
clocks. Releases 1.0 to 1.4 all have both faults and are withdrawn, and 1.0
and 1.1 were the only layouts signed off at 1.125 GHz, so the 1.125 GHz
grade needed a mended layout of its own. The layout is an ECO on 1.1's
routed database. Figures name the commit of their build.

Patches and tests
-----------------

``mend/rtl.patch`` is 1.5's RTL mend at the line numbers of 1.1's ring
node. ``mend/test.patch`` carries 1.5's two tests into 1.1's testbench, in
the ``fifo`` and ``tables`` runs after a power-on reset, so the bench keeps
its eleven runs. 1.1's bench model has no overload mute, which 1.5's test
used to find the step of a channel's first overload clear. The port runs a
copy of the model over the hot playback word, and at the sample whose push
raises the model's clear count it replays the sample's first step on a twin
to tell which of the two steps cleared. That gives steps 219 and 190 for the
two hot words, the steps that the 1.5 copy prints for the same words.

.. list-table::
   :header-rows: 1

   * - Run at 0.8889 ns
     - 1.1's ring node
     - 1.6's ring node
     - Simulated
   * - ``fifo``
     - FAIL, 8 errors: stopped 5 clk_dsm cycles after the gap word's step,
       STATUS 0x00 where GAP was expected; OVERLOAD lost in 4 of the 5
       stops after the clear
     - PASS, 86 checks
     - 27.7 us
   * - ``tables``
     - FAIL, 28 errors: TABLE_ADDR 0x2E1 after a playback write that ran
       on, 0x2E2 expected
     - PASS, 95 checks
     - 60.9 us

Both runs gave the same verdicts and errors in the simulator and in
Verilator, on copies outside the build, and the nine other runs passed on
the mended copy in the simulator. The configuration plants 1.1's status
block and 1.1's address step in the 1.6 copy as faults, with copies of
1.1's two polarity faults (``mend/fault_copies.sh``), and each of the four
also failed its run through ``tests/cases/expect_bench_fail.sh``.

Not tested: the stop sweep on channel B, the sine table with packets that
run on, and UNDERFLOW and OVERFLOW at a stop. A copy that puts ``&& enable``
back on the UNDERFLOW and OVERFLOW terms alone still passes ``fifo``.

ECO on 1.1's database
---------------------

``mend/mend.mk`` runs 1.1's recipes in ``build/mend`` with the 1.6 copy,
1.1's routed database as the base, the changed registers of the four sticky
bits and the table address, and the prefix ``eco_mend`` for new cells.

::

    ECO patch: 0 new registers, 28 changed, 85 gates added, 28 pins moved,
      78 gates swept, 0 changed by a single term, 80 nets proved equal,
      5 candidates refused
    ECO: 126 fillers removed to make room
    ECO: new cells at most 2.5 um from their targets
    ECO: 190 nets with changed pins
    ECO: 0 violations left by the router

The first layout passed every sign-off check but ``electrical``::

    fail slew/func/SS: 37 pins over; worst eco_mend_113/B 0.3455 ns (at most 0.32)

The patch had proved a net of channel B's new cones equal to ``net2609``,
which an INVx1 drives beside channel A's node, and hung 20 new loads on it,
some 50 um to the south. The repair stage (``eco/repair.tcl``) now reads the
slew violators, and when a net has new loads it moves them behind a BUFx4
placed in a filler gap at their centre, in a round of its own before the
timing repair. 1.6 then took that buffer and five hold buffers at the table
address's D pins (misses up to 9.5 ps in shift at FF). 1.1's ECO rebuilt
with the new script byte for byte (3_repair and final DEF, netlist, SPEF),
and so did 1.5's repair and final stages, since no net of theirs passes the
limit.

Sign-off
--------

The whole run of ``signoff/rueda_dtx_fixes.toml`` with ``--record`` on the
layout of 89191d0 ended SIGNOFF PASS with 30 checks in 22 minutes, largest
process 13.1 GB, and wrote the rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.6
   * - Setup, worst (func and capture at SS)
     - +22.4 ps
     - +22.4 ps
   * - Hold, worst (FF)
     - +9.4 ps
     - +9.4 ps
   * - Slew at SS, worst
     -
     - 238.1 ps (first layout 345.5 ps)
   * - Power on the workload run, TT (estimate)
     - 93.61 mW
     - 93.61 mW
   * - Cells added, removed, moved, resized; nets routed again
     -
     - 91, 78, 0, 0; 335 (goals 110, 78, 0, 0; 350)
   * - Synthesized cells, placed cells, wire
     - 71,561, 77,570, 376,891 um
     - 73,479, 77,583, 378,315 um
   * - Coverage, lines and branches; mutants, all and control
     - 99.6%, 98.9%; 26 of 30, 18 of 20
     - 99.6%, 98.9%; 26 of 30, 18 of 20, the same six survivors
   * - Faults caught
     - 2 of 2
     - 4 of 4

``make mend-checks`` passed on the same layout in 12 minutes: controller
pulses at SS and FF (shortest phase 438.4 ps at a switch, as 1.0), the
scan flush of 16 chains, the four-state reset, the timing targets (clk_dsm
mean arrival 253.4 ps at SS in its band) and the layout check.

Release bars, views, clean clone and CI
---------------------------------------

On the same build, ``make release-mend`` ended SIGNOFF PASS with 31 checks,
``lock`` and ``record`` among them, in 22 minutes (largest process 13.5 GB).
``make handoff``, which now writes the views of 1.6 and 1.5 alone, read both
sets back in 4 minutes and found 1.6's abstract equal to 1.5's (135 pins,
2,484 M7 obstructions). 1.6's timing views give a minimum period at SS of
873 ps for clk_dsm, 1,711 ps for clk_bb and 1,707 ps for clk_ring.

In a fresh clone of d9d5524 with an empty build folder, ``make signoff``
built 1.0's layout, 1.1's ECO and 1.6's ECO byte for byte as in the working
build (synthesized netlists, both netlist patches, DEF, netlists and SPEF;
GDS equal with the date records blanked), and ended SIGNOFF PASS for
``rueda_dtx-fixes`` with 30 checks (``record`` passed, ``lock`` not
applicable in a clone), with every project check passing on the ECO layout.
It then rebuilt 1.4's layout and 1.5's ECO byte for byte as in the clean
clone of 5358364 (synthesized netlists, netlist patch, DEF, netlists and
SPEF, GDS apart from date records), ended SIGNOFF PASS for
``rueda_dtx_g12-fixes`` with 30 checks and passed every project check on
1.5's layout. The whole run took 1 h 57 min, largest process 13.5 GB.

``.ci/run`` passed in a fresh clone of 4d57a21 with an empty HOME in 21.2
minutes, beside the clean-clone run; the lock check is not applicable in a
clone. Used memory on the machine peaked at 34.4 GB, with the release run,
the clean-clone run and the views side by side.

Not run: sign-off of release 1.5 at 1.125 GHz, and a clean-clone sign-off of
the withdrawn releases with the make files of this release (their targets
are unchanged apart from the views rules).
