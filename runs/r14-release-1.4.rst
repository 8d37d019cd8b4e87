Release 1.4, clock gating
=========================

Release 1.4 is a new layout of the 1.2 GHz grade with release 1.3's function
and clock gates on the SRAMs, on register groups whose loads hold for many
cycles and on each channel's datapath. It drops into 1.3's place: outline,
pins, pin order, supply pins, clocks, published mean arrivals and spare plan
are 1.3's. This record follows it from the power of 1.3 over the streaming
window to sign-off. The final layout is that of commit b680669, whose build
inputs are those of 05a5419; the figures below come from its build in a
clean clone of 05a5419 and in the working build of 7771325, which are byte
for byte the same layout. Figures of earlier attempts name their commit.

Power of release 1.3 over the streaming window
----------------------------------------------

The workload run loads plans and sine tables over the ring with both
channels off, streams both channels from the DFE, and stops them. ``make
power-window`` runs the bench's workload run with a probe beside it that
watches each channel's run flop. The first DFE sample is taken at
87,871.804 ns and the last at 121,684.940 ns, on either channel; the probe
gives the same times on 1.3's routed netlist. The window is 33,813 ns, 27.7%
of the 121,926 ns run, and both configurations of the grade's window power
(``signoff/rueda_dtx_g12_window.toml``, and the gated configuration itself)
carry it as ``[power] from_ns`` and ``to_ns``.

Sign-off's power check over that window gives 1.3 115.566 mW at TT, against
96.731 mW over the whole run. The fixed 42 mW of the SRAMs is in both.
``make power-groups`` (``power/groups.py``) takes each gate group's share of
the window from the per-instance power and gives the saving expected while
both channels stream from the DFE: 17.28 mW, or 98.29 mW for 1.4, 85.05% of
1.3's figure. The goal of the configuration is 85%, 98.231 mW.

RTL
---

The RTL is 1.3's copy with ``gated/playback_load.patch``, which arms playback
only at a start that selects it, and ``gated/rtl.patch``, which adds 56 gates
over both channels. The specification's section "Release 1.4" has the table
of gates, enables and flop counts. 2,830 flops sit behind the gates, 1,254 of
them on clk_bb in each channel. The mixer and the
alignment filter have two and five gates on one enable, so that each gate
drives a tree of one level (below). The settings copy of ``bb_ctrl`` opens
at every command taken, not only at a start, because the kind of command is
held by the ring side and an enable must come from the gate's own domain;
the gate's enable path showed it, from ``u_plan.command_kind``.

The locked bench with 1.1's and 1.3's patches passes on the gated RTL (18 of
18 items, every run), on the synthesized netlist and on the final one
(sign-off ``bench`` and ``gatesim``).

Equivalence with 1.3
--------------------

``make gated-equiv`` proves 1.4's synthesized netlist equal to a reference,
register by register (``registers: paired``) with the clock gates read as
enables. The reference is 1.3's copy with 1.4's playback load alone,
synthesized by the same script, so the registers that 1.4 changes on
purpose (``u_playback``'s armed state, window, word address and SRAM
controls after a DFE start) are equal in both. The register gates are
proved this way. The macro gates and the datapath gates are taken out of the
copy that is proved, their clocks passed through (``gated/open_gates.py``):
a macro's clock meets the proof as a box pin, and a datapath register holds
behind a closed gate only because the datapath has settled, which a proof of
one step cannot see. With them left in, the proof names exactly those
registers (``u_nco.accumulator``, ``u_playback.ram_row``, ``bank_enable``,
the macro clock pins). The gate activity check and the bench stand in for
them.

.. code-block:: text

   open_gates: 38 gates taken out, 20 left as they are
   Verdict: EQUIVALENT (exit 0): ... register by register, assuming inputs held at constants: scan_en=0;
   control_rule: off ...; clock_gates: as_enables ...; boxes, compared at their pins alone: 14

``make gated-equiv-fault`` plants the FCW, PHASE and GAIN gate without its
reset term (its enable ANDed with the inverse of clk_bb's synchronized reset)
and the proof fails, naming ``u_chan_b.u_bb_ctrl.phase[0]``. The gates'
counters have no partner in the reference, so the tool calls that case
inconclusive rather than not equal.

Gate activity
-------------

``make check-gating`` (``tests/gating``) drives the block's ports through
DFE streaming, a plan switch, channels disabled, table writes and reads,
playback, each domain's reset alone in mid-stream and the cycles after it,
a capture session and shift, and counts each gate's edges against the
specification's table; a macro gate's edges are also compared with its
enable pin edge by edge. It passes on the RTL and on the final netlist
(RTL 3 s; final netlist of the final layout, 183,057 instances with taps and fill, 45 s; 56 gates in 13 states, 222,000 macro edges checked). Its two broken copies fail as they must: a playback SRAM gate
held open (13,585 of 13,593 edges against its enable) and the plan gate
shut in reset (0 of 180 edges in the clk_bb reset).

Faults
------

Three faults of the gates are planted in the 1.4 copy and each fails a run
of the locked bench: the alignment filter's gate open only while running
(``playback``), the sine table's gate shut at a read (``resets``) and the
read-back gate without its reset term (``polarity``). Two faults were tried
and caught by no run: the datapath gates without the 15-cycle tail, because
the next start's command opens them long enough to clear the pipeline before
run rises, and the plan gate without its reset term, because every start
loads those registers before they are used. Both break the rule that no
gate holds back a change, and the proof and the gate activity check catch
the second; the first changes only registers that the next command clears.
1.1's two polarity faults and 1.3's four mute faults are planted as copies
aimed at the 1.4 copy (``tests/cases/gated_*.patch``), applied without
fuzz. Sign-off ``faults``: 9 of 9 caught.

Layout
------

The grade's flow runs from synthesis with ``PNR_GATED=1``
(``flow/gated.tcl``). After placement each macro gate moves beside its
macro's clock pin and is made an ICGx8DC, since an ICGx1 drove the 33 fF pin
with over 500 ps of slew. Every other gate moves to the centre of its
registers (16 and 40 gates, largest move 42.6 um). Before the trees are
built each macro gate's clock input is taken off, and after them it hangs
on the input of the leaf buffer nearest to it, in place of the macro buffer
of 1.2, so the macro is clocked as a sibling of the flops around it.

The first layout put both fast trees' mean arrivals just outside their
bands: clk_bb 240.5 ps at SS (band 210 to 240) and clk_dsm 232.1 ps (band
236.7 to 266.7). With one gate per unit the alignment filter's 541 flops
needed a tree of two levels behind the gate, and the gated branches set the
latency of the whole clk_bb tree; splitting its gate in five and the
mixer's in two brought every gate to one level and clk_bb's estimate down by
10 ps. clk_dsm's tree takes one more root buffer (BUFx16f). Tried on the
tree builder and judged at the tree: a longer distance between buffers,
BUFx16f and BUFx24 in the buffer list and cloned gates (167 copies) all came
within 3 ps of the same latency; hanging every clk_bb register gate one
stage up made the mean 2 ps later and the skew 104 ps; the builder's option
to ignore the gates' insertion delay left 254 to 309 ps of skew. None was
kept. Taking out clk_bb's root buffer where it drove one buffer alone
gained 1.1 ps.

Two netlists that differed in one gate's enable then gave clk_dsm 192 and
284 leaf buffers, the builder choosing its own cluster size: 1 mW more
clock power in the window, and clk_bb's mean 244.3 ps, outside its band.
The trees now cluster 40 sinks to a leaf (clk_dsm 202 leaf buffers, clk_bb
151), which also took clk_bb's latency at the tree about 15 ps down. With
that, clk_bb's root buffer drives nine cells and stays.

.. image:: ../doc/layout_g12_gated.png
   :width: 600

The final layout, drawn by ``make gated-image`` in the working build, whose
layout is the clean clone's byte for byte: the 56 clock gates as magenta
rings, beside the macros' clock pins and among their registers, over the
trees and the 77 spare clusters.

.. list-table:: Trees of the final layout (``make check-targets``)
   :header-rows: 1

   * - Figure
     - clk_dsm
     - clk_bb
   * - mean arrival at the registers, SS / FF (band 15 ps about 1.1's)
     - 243.5 / 147.3 ps (1.1: 251.7 / 151.0)
     - 225.0 / 131.3 ps (1.1: 225.0 / 135.2)
   * - skew over the registers, gated ones included, SS / FF (80 ps)
     - 16.2 / 11.8 ps
     - 43.6 / 29.4 ps
   * - insertion from the pin, SS / FF (420 ps)
     - 276.7 / 166.0 ps
     - 285.0 / 165.0 ps

The skew and insertion are the same in capture within 0.2 ps. clk_dsm's
mean arrival at SS is 8.2 ps below the middle of its band and clk_bb's is
at the middle. A macro's gate stands in the place of 1.2's macro buffer, and
a register gate adds one cell between its registers and the tree; the
number of levels behind each gate was counted on the first layouts (above)
and not counted again on this one.

The flow prints its unclocked and untimed endpoints for each mode and its
scenes, at the tree and at the end; every count is 0, and a copy with one
register's clock pin taken off stops the flow (``make
gated-unclocked-fault``). The flow's timer clocks the gated registers in
the shift scenes, so they get hold repair there. The targets check runs in
OpenSTA, which passes no edge through a gate whose test enable is held at 1,
so in shift it times the project's gates with the test enable at 0 and the
functional enable free.

The SLVT fallback of the setup repair swaps the cells of failing paths
alone, path by path, instead of allowing SLVT everywhere. In the final
layout, where the setup repair after the tree is held to the failing paths
(below, Power), the fallback swapped 1,393 cells on 90 paths at the tree.
SLVT is 3.26% of the 79,689 cells (2,595; targets check), against 28%
allowed.

Power
-----

Every attempt below is a full layout of the gated netlist, measured by
sign-off's power check over the window. The first three ran the flow from
synthesis; the last four ran it from the placed database of 258c27a's
layout, with the tree, routing and repairs built again.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Window power (mW)
     - Share of 1.3's
   * - the gates as planned, leakage recovery as 1.2's
     - 98.718
     - 85.42%
   * - registers in the threshold recovery as well: 1,649 LVT flops drew
       0.57 uW more each than RVT ones, and 1.2's recovery kept every cell
       on a clock net, flops included
     - 98.569
     - 85.29%
   * - power recovery after the tree (``repair_timing -recover_power``,
       20 ps of setup slack kept), on a netlist before the last two RTL
       fixes
     - 98.428
     - 85.17%
   * - layout of 258c27a, with the same power recovery
     - 98.502
     - 85.23%
   * - power recovery allowed to spend more of the setup slack
     - 98.387
     - 85.14%
   * - the setup repair after the tree held to the failing paths
     - 97.716
     - 84.55%
   * - both of the two rows above
     - 97.723
     - 84.56%
   * - the setup repair held to the failing paths, no power recovery
       (``flow/gated.tcl`` since b680669)
     - 97.713
     - 84.55%

The third row was read wrongly at the time. The layout tool took the power
recovery back in that layout and in every later one, as it saved no area,
so the 0.14 mW that the row gained over the second came from the netlist,
not from the recovery. Whether the recovery stood in the fifth row's layout
was not read. The
cause of the miss was found in the repair log of 258c27a's layout: after the
tree, the setup repair of 1.2's flow sizes cells for slack and area on
every path, met ones too, and it sized 8,603 cells up for 379 failing
endpoints (1.2's layout: 4,408). Held to the failing paths, the repair
changed no cell at the tree; the SLVT fallback closed the 73 ps miss there
by swapping 1,393 cells on 90 paths to SLVT, and the repair after global
route resized 265 cells. The window then draws 0.79 mW less, and the whole
cut is outside the gate groups (table below, "everything else"). The power
recovery is no longer run.

The final layout of this record, built in the clean clone at 05a5419 and in
the working build, reads 97.713 mW, 84.55% of 1.3's 115.566 mW: the goal of
98.231 mW is met with 0.52 mW to spare. By group, expected against measured
(``make power-groups``, and ``power/measured.py`` on the two windowed runs,
``build/signoff-window-13`` and ``build/signoff-window-14``):

.. list-table:: Streaming window, both channels
   :header-rows: 1

   * - Group
     - Expected saving (mW)
     - 1.3 (mW)
     - 1.4 (mW)
     - Measured saving (mW)
   * - playback SRAMs
     - 12.900
     - 13.948
     - 1.031
     - 12.917
   * - sine tables
     - 0.0
     - 3.544
     - 3.554
     - -0.009
   * - FIFO register files
     - 3.227
     - 10.075
     - 6.732
     - 3.343
   * - band-plan SRAMs
     - 0.537
     - 0.796
     - 0.258
     - 0.538
   * - register groups (nine, both channels)
     - 0.652
     - 0.691
     - 0.000
     - 0.690
   * - datapath of playback
     - 0.0
     - 0.128
     - 0.000
     - 0.128
   * - other datapaths (DFE, NCO, mixer, alignment, dsm_ctrl)
     - 0.0
     - 2.182
     - 2.175
     - 0.007
   * - the gates themselves
     -
     - 0.000
     - 0.199
     - -0.199
   * - everything else (loops, interpolator, trees, other logic)
     -
     - 42.200
     - 41.765
     - 0.436
   * - power_mw, with the fixed 42 mW
     - 98.285 expected
     - 115.566
     - 97.713
     - 17.853

The expected figures assumed every datapath gate open while streaming;
playback's is closed there, because no start arms it. The macro figures
agree within 0.12 mW. Over the whole run (``signoff/rueda_dtx_g12_whole.toml``)
1.4 draws 70.768 mW against 1.3's 96.731 mW, 73.2% of it.

Sign-off
--------

The whole run of ``signoff/rueda_dtx_g12_gated.toml`` on the final layout,
in the clean clone of 05a5419 as part of ``make signoff``, ended SIGNOFF
PASS: 30 checks passed, the power goal among them (lock, antenna, rebuilt
and levels not applicable). It took 19 minutes.

.. code-block:: text

   PASS  power        6 of 6 items passed, 620 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 115 s
   SIGNOFF PASS rueda_dtx_g12-gated: 30 passed; not applicable: lock, antenna, rebuilt, levels

.. list-table:: Worst slack by mode and corner, sign-off ``slack`` (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - 1.3 at SS / TT / FF
   * - setup, func and capture
     - +11.1
     - +237.6
     - +310.2
     - +13.1 / +238.9 / +358.0
   * - setup, shift
     - +319.4
     - +462.3
     - +545.8
     - +351.7 / +486.8 / +564.3
   * - hold, every mode
     - +25.2
     - +15.3
     - +8.2
     - +28.2 / +16.7 / +9.3

The layout of 258c27a had +11.7 / +8.7 ps; the repair held to the failing
paths costs 0.6 ps of setup and 0.5 ps of hold at the worst corners.

The worst enable path of a gate (``make gated-gate-paths``, flow
constraints and capture alike) has +181.9 ps of setup at SS, into the
coefficient gate of channel B's ``dsm_ctrl`` from the reset hub's
``hold_dsm``, and +74.4 ps of hold at FF, into channel A's playback SRAM 3
gate from its ``bank_enable[3]``; no enable path starts in another clock,
and a copy with the settings gate's enable moved onto a clk_ring register
is reported.

``make gated-checks`` passed every project check on the layout, in the
clean clone and in the working build: the pin table, the controller pulses
at SS and FF, the scan flush of 16 chains of 666 to 721 flops, the
four-state reset, the timing targets, the layout check, the spare check and
its two broken copies, the gate activity of the final netlist and its two
broken copies, the proof and its broken copy, the flow's unclocked count and
its broken copy, and the enable paths and their broken copy. ``make
gated-handoff`` in the working build wrote and read back the views of all
five releases (minimum period at SS for 1.4: 828 ps for clk_dsm and 1,655
ps for clk_bb), with 1.4's abstract equal to 1.3's. It first stopped from an
empty build folder on 1.0's and 1.1's layouts, which the hand-off targets
did not build; since f334bd9 they do.

Clean clone and release
-----------------------

``make signoff`` in a clean clone of 05a5419 with an empty build folder
ended with exit 0 after 176 minutes: SIGNOFF PASS for ``rueda_dtx`` (28
checks), ``rueda_dtx-polarity`` (30), ``rueda_dtx_g12`` (30),
``rueda_dtx_g12-mute`` (30) and ``rueda_dtx_g12-gated`` (30), and every
project check and broken copy of each release passing. The summed resident
memory of the run's processes, sampled every 5 s from its twentieth minute
on, peaked at 29.2 GiB, with a largest process of 12.9 GB; other runs shared
the machine's cores for parts of it.

1.0 to 1.3 rebuilt byte for byte: a clone of 095622c, the commit at which
release 1.3 was signed off from a clean clone, built the four layouts on
the same machine, and the synthesized netlists, final DEF, netlists and
SPEF, the ECO's patch and the fix's edits and spare map of the clean clone
are identical to its files; the GDS files are identical once the date
fields of their library and structure records are zeroed. The working
build, at 7771325 and f334bd9, gave the same for all five releases.

The whole run with ``--record`` ran in the working build on the same
layout, since sign-off refuses ``--record`` together with ``--release``:
SIGNOFF PASS, 30 checks, 21 minutes, largest process 12.6 GB; it wrote the
rows of ``rueda_dtx_g12-gated`` in ``runs/signoff.csv`` (commit 8a11f14).
``make release-gated`` then ran in the clean clone, brought to 8a11f14,
whose commits after 05a5419 change make targets and the record only: the
release bars passed, SIGNOFF PASS with 30 checks, in 20 minutes with a
largest process of 13.6 GB.

``.ci/run`` in a fresh clone of f334bd9 with an empty HOME passed in 13.6
minutes, with release 1.4's lock, design and bench checks, its flow through
scan stitching with the early checks, and both equivalences; the record run
shared the machine with it.

Open and thin
-------------

- Nothing is open at this release.
- clk_dsm's mean arrival at SS is 8.2 ps below the middle of its band,
  clk_bb's at the middle.
- The setup repair held to the failing paths changed no cell after the
  tree, so the 73 ps miss there was closed by the SLVT fallback alone
  (1,393 cells on 90 paths); the repair after global route resized 265.
- The datapath gates and the macro gates are not covered by the proof;
  the gate activity check and the bench stand in.
- The controller check probes registers outside the gates, because its
  testbench idles the block, where every gate stays closed.
- The gate activity check counts from the design's own reference registers
  (resets, holds, run, state), so a fault in those moves its expectation
  with it; starts, stops and the armed phase fall between its counting
  windows and are covered by the edge-by-edge check of the macro gates only.
- Capture mode on a muted channel is still not tested, as in 1.3.
- No chip-level timing was run with the views of 1.4.
- The power check's own activity cannot start from a port stimulus of the
  window alone: a trial that gave it such a slice started the registers
  from random states and read 16.5 mW with 78.6% of the capacitance quiet,
  so the window is set by time in the workload run instead.
