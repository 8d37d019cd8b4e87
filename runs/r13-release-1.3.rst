Release 1.3, overload mute on the spares
========================================

Release 1.3 adds OVERLOAD_MUTE (``CTRL[4]``) to the 1.2 GHz grade as a
metal-only fix: a channel that runs with the mute in force falls silent at
the first overload clear of any of its four stages and keeps OVERLOAD set
until it is restarted. Every cell of the fix is a spare cell of release 1.2.
This record follows the fix from the patch to sign-off. The layout and all
figures below come from the build of commit fe669ae on this machine, with
1.0, 1.1 and 1.2 rebuilt from their committed files first; the commits after
it add the worst-path report, the records and the documents. A fresh clone of
commit 095622c then rebuilt all four releases byte for byte and signed them
off ("Clean clone", below).

Patch
-----

``mute/rtl.patch`` goes onto 1.1's patched copy, and its synthesis at the
grade's clocks (``build/mute/syn``) is the reference for equivalence.
``mute/spare_patch.py`` then derives the logic of the change against 1.2's
routed netlist, in three ways:

* the six new registers that carry the bit (``overload_mute``,
  ``load_mute``, ``run_mute`` per channel) copy the old cone of their
  1.1 twin (``invert``, ``load_invert``, ``run_invert``), with the twin's own
  output and its one other differing input exchanged;
* a changed register whose new next state is the old one and or or a new
  register, or one gate on a net of its old cone that reaches no other
  register, gets that one gate, proved with z3 (the pulse outputs, both
  ``status_pending[2]`` and channel B's ``ring_out[4]``);
* the rest (``muted`` and channel A's ``ring_out[4]``) copies the new
  netlist's cone down to nets proved equal to routed ones, as for release
  1.1.

The 48 gates that result are mapped by synthesis onto the spare kinds, with
every other cell barred, and an inverter behind a NAND2 or NOR2 becomes an
AO21 with one input tied. Each mapped cell and new flop then goes to the free
spare of its kind (and domain) nearest the mean place of the pins that it
joins, flops first, in three rounds. Each new flop joins a chain of its own
domain where the link it splits grows least. Four new nets whose loads lie
more than 80 um from their x1 driver in sum get a spare buffer for the loads
beyond 20 um; without them the first whole run failed ``electrical`` with a
slew of 0.341 ns against 0.32 ns at SS on the eight loads of channel B's
``muted`` flop.

.. code-block:: text

   logical patch: 8 new registers, 12 changed, 48 gates before mapping, 24 nets proved equal
   mapping: 13 inverter pairs merged into AO21
   mapping: 27 ao21, 25 inv, 5 mux, 5 nand, 13 nor, 8 flops
   scan: chain lengths 665 to 718
   buffers: 4 long nets buffered
   spares: 87 used (8 flops), largest distance 40.2 um

The spare map, with the register or gate that each spare plays, its cluster
and its distance, is :doc:`r13-spare-map` (``make mute-patch`` writes it to
``build/mute/spare_map.json``). The flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare
     - Distance (um)
   * - ``u_chan_a.u_node.overload_mute``, ``u_chan_b...``
     - ``spare_37_flop_clk_ring``, ``spare_26_flop_clk_ring``
     - 26.7, 23.4
   * - ``u_chan_a.u_bb_ctrl.load_mute``, ``u_chan_b...``
     - ``spare_37_flop_clk_bb``, ``spare_25_flop_clk_bb``
     - 9.5, 8.5
   * - ``u_chan_a.u_dsm_ctrl.run_mute``, ``u_chan_b...``
     - ``spare_50_flop_clk_dsm``, ``spare_16_flop_clk_dsm``
     - see the map
   * - ``u_chan_a.u_dsm_ctrl.muted``, ``u_chan_b...``
     - ``spare_51_flop_clk_dsm``, ``spare_29_flop_clk_dsm``
     - see the map

Routing and masks
-----------------

The edit stage reconnects the pins of 1.2's routed database and takes the
wires off every net whose pins changed: 211 nets, 87 of them new. The router
moves the neighbours of what it routes whatever their wire type, so the
fix's nets are routed in a scratch session read from that DEF, where the
other 87,038 routed nets become special nets with their shapes as special
boxes, on M2 to M4 only. Their wiring is then spliced into the edited DEF,
which the final stage reads. The router left no violation, after
``spare_57_ao21`` was barred: with it, three end-of-line markers on M2
between the wires to its B and A2 pins stayed through four rounds of
rerouting and with A1 and A2 exchanged.

The fix was to change no layer above M4. Three attempts were made, each
measured by comparing every net's wiring with 1.2's final DEF:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets with wires changed on M5 / M6 / M7
     - Cause of what stayed
   * - 1: every fix net routed again on M2 to M4, taps where the derivation
       put them
     - 22 / 9 / 3
     - the taps included register outputs and buffered control nets whose
       only wires run above M4, and a tapped net is routed again whole
   * - 2: each tap above M4 moved to a net of equal value, or of opposite
       value behind an inverter, routed lower; one-gate changes sought near
       the register first (the build)
     - 13 / 4 / 1
     - 12 taps have no such net: the overload clear flags of three stages,
       channel A's ``ring_out[4]``, the reset hub's hold nets and six gate
       outputs of the twins' cones
   * - 3: as 2, and up to two levels of gates behind a remaining tap copied
       onto lower inputs (``--lower-depth 2``, patch only)
     - taps above M4 fall from 12 to 6 nets, for 24 more spares
     - the overload clear flags, ``ring_out[4]`` and the hold nets stay,
       ``net919`` on M7 among them, so M5 to M7 change all the same

The router cannot add a branch to a net that it holds, so any tap on such a
net routes the whole net again below M5 and changes the layers above. The
build keeps attempt 2. Its masks against 1.2:

.. list-table::
   :header-rows: 1

   * - Layers
     - Against 1.2
   * - base layers (cells, places, fillers, taps)
     - unchanged (sign-off ``frozen``: base_layers, no cell added, removed,
       moved or resized)
   * - M1 to M4, V1 to V3
     - changed (the fix's nets; M1 through the via landings)
   * - V4, M5
     - changed, 13 nets
   * - V5, M6
     - changed, 4 nets
   * - V6, M7
     - changed, 1 net (``net919``, the hub's hold to channel A's clk_dsm
       control)
   * - V7, M8, V8, M9 (the supply straps and their vias)
     - unchanged (sign-off ``frozen`` layers)

Sign-off
--------

The first whole run failed ``electrical`` (the slew above) and, because
``build/mute/design.json`` had been written before the bench patch landed,
ran eleven bench runs without ``mute`` and failed ``faults`` on the four
mute faults. With the buffers, the description written again and
``--record``, the whole run passed:

.. code-block:: text

   figures: ... power_mw=96.731 period_ns=0.8333 setup_slack_ns=0.013096 hold_slack_ns=0.009346
   SIGNOFF PASS rueda_dtx_g12-mute: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Worst slack by mode and corner, sign-off ``slack``, against 1.2
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), 1.3 / 1.2
     - Hold (ps), 1.3 / 1.2
   * - func and capture, SS
     - +13.1 / +13.1, the same path in channel A's fourth-order Q loop
     - +28.2 / +28.2
   * - func and capture, TT
     - +239.0 / +238.9
     - +16.7 / +16.7
   * - func and capture, FF
     - +316.4, at the pulse output ``pulse_a[1]``; 1.2's record gives +358.0
       from registers
     - +9.3 / +9.3, ``u_chan_b.u_dsm2_i.a_1[3]`` to ``u_dsm_ctrl.active[6]``
   * - shift, SS / TT / FF
     - +351.7 / +486.7 / +564.3, as 1.2
     - +28.2 / +16.7 / +9.3, as 1.2

The worst paths that pass through the fix's cells, from the flow's timer on
the same extraction (``make mute-fix-paths``):

.. code-block:: text

   Fix: scene func_ss    setup    179.9 ps  spare_25_flop_clk_bb/QN -> spare_16_flop_clk_dsm/D
   Fix: scene func_ff    hold      43.4 ps  spare_37_flop_clk_bb/QN -> u_chan_a.u_align.out_i[6]$_DFF_P_/SI
   Fix: scene shift_ff   hold      37.7 ps  spare_51_flop_clk_dsm/QN -> u_chan_a.u_interp.phase_0_q[0][20]$_DFFE_PP_/SI

The setup path is channel B's ``load_mute`` into ``run_mute``, the
qualified crossing that INVERT also takes (sign-off's own report gives it
+205.8 ps at SS). The hold paths are chain links into the spare flops' next
elements. Nothing of the fix comes near the modulator loops.

.. list-table:: Other figures, 1.3 against 1.2
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.2
   * - nets routed again (sign-off ``frozen``)
     - 211
     - 
   * - mean clock arrival at the registers, SS (``make mute-checks``)
     - clk_dsm 237.7 ps, clk_bb 226.1 ps
     - 237.7, 226.0
   * - clock trees
     - unchanged (sign-off ``frozen`` clock_tree)
     - 
   * - scan chains
     - 16, 665 to 718 flops, each in one domain
     - 16, 664 to 717
   * - power on the workload run, TT (estimate)
     - 96.73 mW
     - 96.72 mW
   * - static drop per rail
     - 1.055% (VSS), 1.009% (VDD)
     - 1.055%
   * - wire length
     - 377,360 um
     - 372,598 um
   * - minimum period at SS, timing views (``make mute-handoff``)
     - clk_dsm 824 ps, clk_bb 1,658 ps, clk_ring 2,032 ps
     - 823, 1,656 and 1,338 ps

The clk_ring minimum period grew because channel A's ``ring_out[4]`` now
takes a copied cone of 21 spare gates across the ring node; it stays far
below the ring's 10 ns.

The release run on the same build, ``signoff run
signoff/rueda_dtx_g12_mute.toml --release --out build/signoff-release-mute``,
took 21 minutes with a largest process of 13.8 GB:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 93 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rueda_dtx_g12-mute: 31 passed; not applicable: antenna, rebuilt, levels

Spares left
-----------

``make mute-checks`` (``scripts/check_spares.py`` with the spare map) counts
600 free spare cells (521 gates, 79 flops) beside the 87 in use, 0.77% of
the placed cells. Every free spare is tied within its cluster with its
output open. The reach of what is left, from any logic cell or register:

.. list-table::
   :header-rows: 1

   * - Kind
     - In use
     - Free
     - Largest distance to a free one (um)
   * - NAND2
     - 5
     - 70
     - 31.2
   * - NOR2
     - 13
     - 62
     - 41.3
   * - XOR2
     - 0
     - 75
     - 21.5
   * - AO21
     - 27
     - 48
     - 56.2
   * - INV
     - 25
     - 50
     - 54.0
   * - BUF
     - 4
     - 71
     - 22.6
   * - AO22 (mux) and its inverter
     - 5 and 0
     - 70 and 75
     - 31.2 and 21.0
   * - flop clk_dsm / clk_bb / clk_ring
     - 4 / 2 / 2
     - 38 / 34 / 7
     - 30.1 / 22.6 / 34.8

The fix spent AO21 and INV cells fastest, around the ring nodes and
channel A's ``ring_out[4]``, so a later fix there finds them 54 to 56 um
away, and clk_ring has seven free flops left.

Project checks
--------------

``make mute-checks`` on the fix's layout:

.. code-block:: text

   PASS pins: grade/release_1_1_pins.txt matches build/mute/pnr/final.def (133 signal pins)
   PASS: check_launches: spare_25_flop_clk_bb, spare_26_flop_clk_ring, spare_37_flop_clk_bb, spare_37_flop_clk_ring ...
   OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 187 609 ps), 12 probes each
   SCAN PASS: 16 chains of 665-718 flops shift before and after a capture (build/mute/pnr/final.v)
   XPROP PASS: 20733 output samples, 384 register bytes read, outputs and registers known after every reset
   TARGETS PASS: periods, SLVT share, fast trees, mean arrivals, scan_clk latency and Gray pointer skew (final.def)
   check_layout: all passed, 0 open
   PASS: check_spares: 87 spares in use as the map gives, every free one tied and open in its cluster

The broken copies failed as they must: a spare gate taken out (``cluster
contents off the plan``), a free spare's input untied (``not tied within
their cluster``) and a used flop left off its chain (``on no chain``).
``mute/check_launches.py`` failed once on a list of spares that the map does
not give. ``make mute-faults`` caught each of the six faulty patches outside
sign-off (13, 6, 19 and 4 errors in the mute run, 41 and 18 in the polarity
run). ``make mute-handoff`` read back the abstract and the SS, TT and FF
views, and found the abstract equal to 1.2's (135 pins, 2 supply pins and
2,484 M7 obstructions).

Time and memory
---------------

The whole run took 23 minutes with a peak of 13.6 GB (``/usr/bin/time
-v``), against 13.3 GB and 22 minutes for the first whole run, and 8.4 GB in 15
minutes for the logic, timing and layout groups alone. The figure is the
largest resident set of one process, as the timer gives it; ``make
mute-checks`` and ``make mute-handoff`` ran beside the whole run, and no run
was killed. The sum over all of a run's processes was not measured on this
build; the clean clone's is below.

Clean clone
-----------

A fresh clone of commit 095622c with an empty build folder ran ``make
signoff``, with nothing beside it but the byte comparisons below and, for
its last two minutes, the release run. It ended with exit 0 after
2 h 25 min (8,696 s, 23:46 to 02:11 UTC). The largest process took 14.0 GB
(``/usr/bin/time -v``), and the memory in use on the whole machine, sampled
with ``free`` every 30 s, reached 28.0 GiB, during the sign-off run of
``rueda_dtx-polarity``. That sum is the first measured for a whole run: two
whole runs side by side would not fit the machine's 48 GiB with margin, so
``make signoff`` keeps them in series.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Project checks
   * - ``rueda_dtx``
     - SIGNOFF PASS, 28 checks
     - +22.4 / +9.4
     - pass (controllers, scan 664 to 716, reset, targets, layout)
   * - ``rueda_dtx-polarity``
     - SIGNOFF PASS, 30 checks
     - +22.4 / +9.4
     - pass, and both faulty patches fail the polarity run
   * - ``rueda_dtx_g12``
     - SIGNOFF PASS, 30 checks
     - +13.1 / +9.3
     - pass (pins, controllers at 0/187/609 ps, scan 664 to 717, reset,
       targets, layout, spares within 21.0 um, both spare faults fail)
   * - ``rueda_dtx_g12-mute``
     - SIGNOFF PASS, 30 checks (faults 6 of 6)
     - +13.1 / +9.3
     - pass (pins, launching spares, controllers, scan 665 to 718, reset,
       targets, layout and spares with the map, and the three broken copies
       fail)

The fix's summary line there reads ``synth_cells=70471``,
``wire_length_um=3.7736e+05``, ``power_mw=96.731``,
``setup_slack_ns=0.013096`` and ``hold_slack_ns=0.009346``, as on the
build of fe669ae.

Each release's final DEF, netlist and SPEF and its synthesized netlist are
byte-identical with those of the working build of fe669ae, and so are 1.1's
ECO patch and 1.3's spare map, edits, mapped logic and reference logic. The
GDS files of all four are equal under KLayout's ``LayoutDiff``, and equal
record by record once the date fields of their BGNLIB and BGNSTR records are
blanked (246 date records in 1.0 and 1.1, 264 in 1.2 and 1.3); the same
comparison finds 1.0 and 1.1 different. The comparison scripts were run
outside the repository and are not committed. The final DEF of 1.3 lists the
controller groups' members in the same order as the working build's.

In the same clone, ``signoff run signoff/rueda_dtx_g12_mute.toml --release
--out build/signoff-release-mute`` passed the release bars: SIGNOFF PASS, 30
checks, with lock, antenna, rebuilt and levels not applicable (the clone has
no lock folder to compare; the release run in the working checkout passed
lock). It took 21 minutes with a largest process of 13.5 GB, and ran beside
the last two minutes of ``make signoff``, the spare checks' broken copies.
Its summary line equals the whole run's.

``make mute-fix-paths`` there gave the worst paths through the fix as above
(setup +179.9 ps, capture at SS, ``spare_25_flop_clk_bb`` to
``spare_16_flop_clk_dsm``; hold +37.7 ps, shift at FF, out of
``spare_51_flop_clk_dsm``). ``make handoff`` wrote and read back the views of
all four releases in 3 minutes, with 1.3's abstract equal to 1.2's; the views
of 1.1, 1.2 and 1.3 (abstract, netlist, SS and FF Liberty) are byte-identical
with the working build's, whose 1.0 views had not been built.

CI
--

``.ci/run`` in a fresh clone of commit 4b4bcb4 with an empty HOME passed in
430 s, with nothing else running; the new group ``ci-mute`` ran the fix's
design, bench and faults checks (``SIGNOFF PARTIAL rueda_dtx_g12-mute: 3
passed``, lock not applicable in a clone).

Not done, and weaknesses
------------------------

* The masks above M4 change (V4 to M7); the pending list has the row.
* The status-round check of the mute run allows about eight ring cycles,
  where a round takes about five. A second-order stage is made to clear
  first by retrying a plan switch until the model reports it, at most 60
  times; the runs needed up to 34.
* Capture mode on a muted channel is not tested, nor the hub's hold on the
  mute in force, which the specification says cannot be seen.
* The spare map's distance is to the mean place of a cell's pins, so a gate
  between two far pins reads short.
* The first layout's DEF and this one list the members of the two
  controllers' groups in different orders, from the same scripts and inputs;
  a rerun of the final stage on the same routed DEF gave this one byte for
  byte, and so did the clean clone's whole rebuild, so the cause was not
  found.
* The chain-end rule of the layout check names the four launching spare
  flops by their spare names, which ``mute/check_launches.py`` holds to the
  map and the configuration; a new patch that moves them needs all three
  changed together.
