Controller pulses with the routed layout's delays
================================================

The controller check simulated the routed netlist with unit delays, 1 ps an
arc and no wires. Its shortest phase was then half the functional period by
construction, and it said nothing about the duty cycle at the leaves or about
a runt at a mode switch. The check now runs the same netlist with the delays
of its own layout at SS and at FF. It watches the output gate of each
controller and five register clock pins of each tree, and it judges every
phase against the full pulse and runt limits that the clock section of the
implementation plan now gives.

Method
------

``scripts/write_sdf.tcl`` writes the SDF of each corner in an OpenSTA session
of its own, from the netlist, the corner's Liberty of all three flavours, the
flow's constraints with propagated clocks and the layout's SPEF. The SS runs
take the late value of each triple, the FF runs the early one. The netlist and
the SDF name the LVT and SLVT instances as their RVT twins, because the kit
has cell models for RVT only, and the SDF is matched by instance name. The
setup sums the SDF's delays along the path to each probe, and the testbench
compares every followed edge with that sum. Every cell on the functional
clock paths is LVT, the AO22 and the clock gate of each controller included,
and in every SS and FF run 4,770 edges agreed with the sums within 1 ps. The renamed
cells therefore run with the delays of their real masters.

As a cross-check, the sums at SS on the 31-tap layout reach the output gates
72.4 ps (clk_bb) and 72.9 ps (clk_dsm) after the pins. With the constraints'
5% late derate that is 76.0 and 76.6 ps, against 76.1 and 76.7 ps from the
timing targets on the same layout.

The probes on each tree are the registers with the earliest and the latest
rising arrival at SS, and those placed farthest north, farthest south and
farthest from the clock pin. On the 31-tap layout, for example:

.. code-block:: text

   probe bb_earliest: u_chan_b.u_playback.ram_wdata[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R) at (109.2, 26.5) um
   probe bb_latest: u_chan_a.u_playback.ram_wdata[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R) at (73.3, 101.8) um
   probe dsm_earliest: u_chan_a.u_dsm4_q.u_2[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) at (190.3, 117.2) um
   probe dsm_latest: u_chan_b.u_dsm_ctrl.status_report[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R) at (112.7, 55.4) um
   probe dsm_far: u_chan_a.u_dsm2_i.minus_a_digits_2[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L) at (106.6, 77.0) um

The runt limits were first read from the Liberty at a clock slew of 40 ps,
which covered the 31-tap layout (35.6 ps at SS). The first 23-tap layout
(record "Interpolator at 23 taps and a 1.6:1 die") reached 45.5 ps at SS,
and the SDF script stopped on it. The limits are now read at
80 ps, which raises them from 97 to 101 ps high and 61 to 81 ps low at SS,
and to 81 ps either way at FF.

Layouts
-------

The check ran with the scripts of this change on top of commit 44b0cc8, on
two routed layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells in the SDF
     - IOPATH applied, SS / FF
     - INTERCONNECT applied
     - LVT and SLVT renamed
     - Clock slew, SS / FF
   * - 31 taps, 235.872 x 149.040 um die (``build/pnr-31taps``), the final
       layout of the record "Whole sign-off of the final layout, and a
       rebuild from a clean checkout"
     - 81,659
     - 954,268 / 960,282
     - 231,085
     - 36,441
     - 35.6 / 23.1 ps
   * - 23 taps, 238.464 x 149.040 um die, chains closed off the crossings
       (``build/pnr`` of commit e384ed6), the layout of the closure run
     - 77,391
     - 989,635 / 994,609
     - 223,399
     - 34,667
     - 37.0 / 22.8 ps

On both, all nine runs passed, each with every capture giving two full pulses
at all twelve probes:

.. code-block:: text

   PROBE ss dsm_output output: 8 of 8 captures with two full pulses, 510 lags as in the SDF, 0 errors
   PROBE ff dsm_far leaf: 8 of 8 captures with two full pulses, 510 lags as in the SDF, 0 errors
   OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 200 650 ps), 12 probes each, ...

Shortest phases
---------------

The shortest phases over the three clk_dsm phase settings and over the
probes of each kind, in ps, high and then low, on the 31-tap layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Probes
     - func
     - func to shift
     - shift to capture
     - capture to shift
   * - unit
     - clk_bb output and leaves
     - 888.9, 888.9
     - 888.9, 888.9
     - 888.9, 888.9
     - 5,000, 60,223
   * - unit
     - clk_dsm output and leaves
     - 444.4, 444.4
     - 444.4, 444.4
     - 444.4, 444.4
     - 5,000, 56,906
   * - SS
     - clk_bb output
     - 891.0, 886.8
     - 891.0, 886.8
     - 891.0, 886.8
     - 5,003.8, 60,176
   * - SS
     - clk_bb leaves
     - 892.7, 884.8
     - 892.7, 884.8
     - 892.7, 884.8
     - 5,005.5, 60,174
   * - SS
     - clk_dsm output
     - 446.5, 442.4
     - 446.5, 442.4
     - 446.5, 442.4
     - 5,005.6, 56,021
   * - SS
     - clk_dsm leaves
     - 449.6, 438.3
     - 449.6, 438.3
     - 449.6, 438.3
     - 5,008.8, 56,017
   * - FF
     - clk_bb output
     - 887.8, 890.0
     - 887.8, 890.0
     - 887.8, 890.0
     - 5,002.4, 60,206
   * - FF
     - clk_bb leaves
     - 889.2, 888.0
     - 889.2, 888.0
     - 889.2, 888.0
     - 5,003.7, 60,204
   * - FF
     - clk_dsm output
     - 443.3, 445.6
     - 443.3, 445.6
     - 443.3, 445.6
     - 5,003.4, 56,444
   * - FF
     - clk_dsm leaves
     - 445.6, 442.7
     - 445.6, 442.7
     - 445.6, 442.7
     - 5,005.7, 56,441

and on the final 23-tap layout (the layout of the closure run), where the
unit-delay runs gave the same figures within 1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Probes
     - func
     - func to shift
     - shift to capture
     - capture to shift
   * - SS
     - clk_bb output
     - 890.9, 886.9
     - 890.9, 886.9
     - 890.9, 886.9
     - 5,009.6, 60,201
   * - SS
     - clk_bb leaves
     - 891.9, 885.0
     - 891.9, 885.0
     - 891.9, 885.0
     - 5,010.5, 60,199
   * - SS
     - clk_dsm output
     - 446.2, 442.7
     - 446.2, 442.7
     - 446.2, 442.7
     - 5,009.9, 56,026
   * - SS
     - clk_dsm leaves
     - 448.4, 438.4
     - 448.4, 438.4
     - 448.4, 438.4
     - 5,012.1, 56,021
   * - FF
     - clk_bb output
     - 887.8, 890.0
     - 887.8, 890.0
     - 887.8, 890.0
     - 5,005.0, 60,226
   * - FF
     - clk_bb leaves
     - 890.2, 886.8
     - 890.2, 886.8
     - 890.2, 886.8
     - 5,007.4, 60,222
   * - FF
     - clk_dsm output
     - 443.3, 445.5
     - 443.3, 445.5
     - 443.4, 445.5
     - 5,003.2, 56,449
   * - FF
     - clk_dsm leaves
     - 446.2, 442.4
     - 446.2, 442.4
     - 446.2, 442.4
     - 5,006.1, 56,446

No phase at any switch came near a runt. The shortest phase of every switch
is a whole functional half period, because the last functional pulse before
test mode and the capture pulses are full, and the switch back to shift ends
with the long low phase after the capture. The worst duty distortion is at
the clk_dsm leaves at SS on the final 23-tap layout, 448.4 ps high against
438.4 ps low, which leaves 38 ps to the 400 ps of a full pulse. In shift every probe
kept scan_clk's 5 ns phases within 18 ps.

``make check-occ`` took 2 minutes 8 s on the 31-tap layout and 2 minutes 1 s
on the final 23-tap one, on four threads with other jobs on the machine: about 75 s
for the two SDFs, 14 s for the setup, which reads both, and 3 to 6 s for each
of the nine runs.

The unit-delay runs are kept. With no wire and 1 ps an arc they follow the
source clocks within a few ps, so a miss that shows only in the SS or FF runs
comes from the delays and one that shows in all three from the logic.

Broken inputs
-------------

On the 31-tap layout the check was seen to fail on each of these:

.. list-table::
   :header-rows: 1

   * - Input
     - Runs passed
     - First miss
   * - SS SDF with 400 ps added to the rising A1 to Y delay of the clk_dsm
       output gate (``break_sdf.py slow-output-gate``)
     - 6 of 9
     - ``dsm_output: runt, high phase of 46.5 ps``, and 1,518 to 1,524 runt
       errors in each SS run
   * - SS SDF without the entry of the clk_dsm scan_en latch
       (``break_sdf.py unannotated-latch``)
     - 6 of 9
     - the SS runs are not fully annotated (one instance left at the model's
       zero delays), although their own pulse checks passed
   * - netlist whose clk_dsm clock gate is a plain AND gate
       (``break_netlist.py occ-and-gate``)
     - 0 of 9
     - runts of 62.0 ps (unit) and 87.9 ps (SS) at the clk_dsm output in
       capture, and at FF a slice of 194.5 ps, so three pulses a capture
   * - netlist whose busiest clock leaf buffer is a BUFx2
       (``break_netlist.py weak-clock-leaf``)
     - none run
     - ``SDF FAIL: clock slew of 201.9 ps at the scan flops``
   * - no layout in ``CHECKS_PNR_DIR``
     - none run
     - ``missing input 'build/nonexistent/final.v'``
   * - a time limit of 2 s a run
     - 0 of 3
     - ``timed out after 2 s``

Entry into test mode
--------------------

The check enters test mode with test_mode first and scan_en one scan_clk
period later, which closes each clock gate at its latch before the output
gate changes sides. In a copy of the testbench outside the check both were
raised together on the 31-tap layout, at entry times stepped through a clk_bb
period in steps of 50 ps and then of 5 ps (1 ps for clk_bb at SS) around
each edge. Where the switch comes just too late for the clock gate, the
output gate cuts the functional high phase short. The shortest high phase
seen at the output gates was 237.4 ps (clk_bb) and 248.6 ps (clk_dsm) at SS,
and 106.4 ps and 109.1 ps at FF. That is no runt, but it is not a full pulse
either, and with 5 ps steps the true minimum may lie up to 5 ps lower. The
models' latches have no setup time with their timing checks off, so these
figures hold for an ideal clock gate only.

Not checked
-----------

The cell models' timing checks were off, so setup, hold and width at the
flops were not judged in simulation. The SDF carries no on-chip variation
and no crosstalk, and its wires rest on the layout's single RC extraction.
OpenSTA found drivers without parasitics (199 on the 31-tap layout, 164 on
the first 23-tap one, full adder outputs among them), whose wires take no delay.
Only five registers of each tree are probed, and the lag check covers the
paths to them alone. The clk_ring tree, the ring mux and the macros' clock
pins are not probed. The fault runs and the entry sweep were made on the
31-tap layout only.
