Integration notes
=================

Rueda-DTX is placed four times on the transmit chip, one block for each pair
of antennas. It is one flat hard block in ASAP7. Each of its four clock pins
feeds a clock tree of the block's own, its supply pins are M9 straps, and
every third M7 track over it is left free for the chip's clock and bus
routes. This page collects what the chip level must provide and what it may
rely on. Ports, registers and their behaviour are in the interface document.

Two releases are on offer. A chip that runs clk_dsm at 1.125 GHz takes
release 1.6, and one that runs it at 1.2 GHz takes release 1.5. Either takes
the same place: pins, pin order, outline, supply pins, M7 reservation and
abstract are the same. Releases 1.0 to 1.4 are withdrawn and not for use,
because each has the two ring-node faults that 1.5 and 1.6 mend (design
review F1 and F2), and the hand-off no longer delivers them. Release 1.6 is
an ECO of 1.1, which is an ECO of 1.0, and release 1.5 is an ECO of 1.4,
which follows 1.2 and 1.3. The sections below therefore give each release
against the one before it, and a withdrawn release's section says what the
release on offer inherits from it.

The figures below are those of the routed layout of release 1.0, built by
``make signoff`` from commit f9e50e5 in a clean checkout (run records,
"Closure run" and "Release 1.0"). Pins, straps and tracks are read from its
DEF and the technology LEF, and they hold for every release.

Release 1.1
-----------

Withdrawn and not for use. Release 1.6 keeps what this section gives.

Release 1.1 adds the output polarity INVERT (``CTRL[3]``) as an ECO on the
routed database of 1.0, and everything below holds for both releases unless
this section says otherwise. The outline, pins, pin order, supply straps, M7
reservation and the placement of every 1.0 cell are those of 1.0, as the
sign-off configuration ``rueda_dtx-polarity`` checks against 1.0's DEF. The
ECO adds 50 cells (six flops, 43 gates and one hold buffer) in gaps opened by
removing fillers, and routes 113 nets again. ``make eco-handoff`` writes
1.1's views into ``build/eco/handoff`` and reads them back; the figures in
this section come from that run on the build of commit a98ecd9.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Software
     - CTRL bit 3 is INVERT. Software written for 1.0 must write 0 to it.
       The polarity in force cannot be read back.
   * - Scan chains
     - chains 3 (``clk_ring``), 4 (``clk_bb``) and 12 (``clk_dsm``) each
       take two more flops in their middle, so 1.0's scan patterns do not
       apply; chain ends and domains are unchanged
   * - Clock trees
     - the six new flops hang on existing leaves; at SS the ``clk_dsm``
       insertion goes from 279.3 to 282.6 ps and its skew from 10.7 to
       13.9 ps, and ``clk_bb`` is unchanged
   * - Timing
     - worst setup +22.4 ps and worst hold +9.4 ps, as in 1.0
   * - Timing views
     - the same ports and arcs as 1.0; the minimum clk_ring period at SS
       goes from 1,538 to 1,698 ps (FF 897 to 967 ps), against the 10 ns
       of the specification, and the clock-to-output of ``scan_out[0]``
       from clk_dsm at SS from 507 to 517 ps; the other figures that the
       read-back prints are 1.0's
   * - Constraints
     - the committed constraints are 1.0's. The written SDC refers the
       pulse output budgets to the clk_dsm register whose clock arrival is
       nearest its tree's mean, and the six new sinks make that another
       register in 1.1, so 1.1's SDC goes with 1.1's netlist only
   * - Abstract
     - 1.1's LEF is the same file as 1.0's

Release 1.2
-----------

Withdrawn and not for use. Release 1.5 keeps what this section gives.

Release 1.2 is a faster grade of 1.1: clk_dsm at 1.2 GHz (833.3 ps) from the
PHY's PLL and clk_bb at 600 MHz (1,666.6 ps) from the DFE, so 600 MS/s per
channel in and a 4.8 Gb/s pulse stream per channel out, with the bands near
1.2 GHz and their image near 3.6 GHz. It is a new layout of 1.1's design in
1.1's place: the sign-off configuration ``rueda_dtx_g12`` holds its ports,
pins, pin order and outline to 1.1's DEF, and ``make g12-handoff`` compares
its abstract with 1.1's, supply pins and M7 obstructions included. The
figures here come from the build of commit 1f2710e (run record "Release 1.2,
the 1.2 GHz grade"), and the views from ``make g12-handoff`` on it, in
``build/g12/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against 1.1
   * - Clocks
     - differ: clk_dsm 833.3 ps and clk_bb 1,666.6 ps; clk_ring and scan_clk
       stay 10 ns
   * - Mean clock arrival at the registers (sign-off ``clocks``)
     - differs by less than the 15 ps that the chip's balancing allows:
       clk_dsm 238.7 ps at SS and 145.1 ps at FF (1.1: 251.7 and 151.0),
       clk_bb 226.7 and 138.1 ps (1.1: 225.0 and 135.2)
   * - Timing views
     - differ: new arcs and figures from the new layout; minimum period at
       SS 823 ps for clk_dsm and 1,656 ps for clk_bb (FF 478 and 890 ps).
       1.1's views must not be used with the grade
   * - Constraints
     - differ only in the periods, the 3% uncertainty and the bounds stated
       as one period of a clock (888.9 and 1,777.8 ps become 833.3 and
       1,666.6 ps); port budgets are 1.1's, absolute
   * - Power at TT on the workload run (estimate)
     - 96.72 mW (1.1: 93.6 mW at 1.125 GHz)
   * - Worst static drop per rail (estimate)
     - 1.055% of 0.7 V, against the block's share of 1.5%
   * - Scan chains
     - 16 chains in the same domains, rebuilt by location (664 to 717
       flops), so 1.1's scan patterns do not apply
   * - Spare cells
     - new: 75 clusters, 687 cells, inputs tied, outputs open, for
       metal-only changes (``doc/spares.rst``); spare flops hang on their
       domain's tree and stand outside the scan chains
   * - GDS, netlist, SPEF
     - new; the mask set is new
   * - Pins, pin order, outline, supply pins, M7 reservation, abstract
     - unchanged (sign-off ``frozen``, abstract comparison of
       ``make g12-handoff``)
   * - Port budgets, modes, clock controllers, function, registers
     - unchanged

Release 1.3
-----------

Withdrawn and not for use. Release 1.5 keeps what this section gives.

Release 1.3 adds the overload mute, OVERLOAD_MUTE in ``CTRL[4]``, to the
1.2 GHz grade as a metal-only fix on 1.2's routed database: the cells are
the spare cells of 1.2, released from their ties, and no cell is added,
removed, moved or resized. The figures here come from the build of the
commit that the README's release 1.3 section names (run record "Release 1.3,
overload mute on the spares"), and the views from ``make mute-handoff``, in
``build/mute/handoff``.

For software, a channel that runs with OVERLOAD_MUTE in force falls silent at
its first overload and reads OVERLOAD = 1 for as long as it is muted, even
after STATUS_CLEAR. The sequence is to read STATUS, find OVERLOAD set on a
channel with OVERLOAD_MUTE at 1, write CTRL with ENABLE = 0, wait for BUSY to
clear, and enable the channel again once the cause is dealt with. Software
written for 1.2 must keep ``CTRL[4]`` at 0, which leaves the block exactly
as 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.2
   * - Register map
     - ``CTRL[4]`` is OVERLOAD_MUTE; every other register and bit as in 1.2
   * - Timing views, netlist, SPEF, GDS
     - differ and must be taken again: the fix's wires change the
       parasitics of 211 nets, and the netlist names the used spares
   * - Masks
     - the base layers and V7, M8, V8 and M9 are 1.2's; M1 to M7 and V1 to
       V6 change (run record, "Masks")
   * - Scan chains
     - the eight spare flops that the fix uses join chains of their own
       domain (665 to 718 flops), so 1.2's scan patterns do not apply
   * - Pins, pin order, outline, supply pins, M7 reservation, abstract
     - unchanged (sign-off ``frozen``, abstract comparison of
       ``make mute-handoff``)
   * - Clocks, clock trees and the mean clock arrival at the registers
     - unchanged: the spare flops were sinks of their domain's tree already,
       and sign-off ``frozen`` holds the trees' cells, places and sinks
   * - Power grid
     - unchanged (M8 and M9 and their vias are frozen)
   * - Port budgets, modes, clock controllers, constraints
     - unchanged; the new registers need no constraint of their own

Release 1.4
-----------

Withdrawn and not for use. Release 1.5 keeps what this section gives.

Release 1.4 is a new layout of the 1.2 GHz grade with 1.3's function and
clock gates on the SRAMs, on register groups whose loads hold for many cycles
and on each channel's datapath (specification, section "Release 1.4"). It
drops into 1.3's place: the sign-off configuration ``rueda_dtx_g12-gated``
holds its ports, pins, pin order and outline to 1.3's DEF, and ``make
gated-handoff`` compares its abstract with 1.3's. The figures here come from
the build of the commit that the README's release 1.4 section names (run
record "Release 1.4, clock gating"), and the views from ``make
gated-handoff``, in ``build/gated/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against 1.3
   * - Power at TT over the streaming window of the workload run (estimate)
     - 97.71 mW (1.3: 115.57 mW over the same window), 84.55% of 1.3's;
       over the whole run 70.77 mW (1.3: 96.73)
   * - Timing views, netlist, SPEF, GDS
     - new; the mask set is new and 1.3's views must not be used with 1.4
   * - Mean clock arrival at the registers
     - within the 15 ps band as for 1.3: clk_dsm 243.5 / 147.3 ps and clk_bb
       225.0 / 131.3 ps at SS and FF (1.1: 251.7 / 151.0 and 225.0 / 135.2)
   * - Scan chains
     - 16 chains in the same domains, rebuilt by location, so 1.3's scan
       patterns do not apply. Every gate is open in shift, and the functional
       enables act in capture
   * - Spare cells
     - the spare plan of 1.2, placed anew
   * - Pins, pin order, outline, supply pins, M7 reservation, abstract
     - unchanged (sign-off ``frozen``, abstract comparison of
       ``make gated-handoff``)
   * - Clocks, port budgets, modes, clock controllers, constraints
     - unchanged; the gates add no exception and no constraint
   * - Register map, software
     - unchanged. Playback is armed only at a start that selects it, which
       no port shows

Release 1.5
-----------

Release 1.5 is release 1.4 with the ring node's sticky status and table
address mended (design review F1 and F2), built as an ECO on 1.4's routed
database, and with the shift constraints of the gated design timing the
registers behind the data clock gates (F3). It drops into 1.4's place: the
configuration ``rueda_dtx_g12-fixes`` holds ports, pins, pin order, outline,
placement and clock trees to 1.4's DEF, and its abstract was equal to
1.4's in the release's own hand-off run. The figures come from the build of the commit that
the README's release 1.5 section names (run record "Release 1.5"), and the
views from ``make fixes-handoff``, in ``build/fixes/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 against 1.4
   * - Cells
     - 95 added in the ring domain (83 gates and 12 hold buffers), 79 removed,
       none moved or resized
   * - Timing views, netlist, SPEF, GDS
     - new; the base layers change, so the mask set is new and 1.4's views
       must not be used with 1.5
   * - Shift constraints
     - the shift SDC holds the test enable (SE) of every data clock gate
       (``*.u_gate_*.u_icg``) at 0 with the functional enable free, so a
       timer that passes no edge through a gate whose enable is a constant 1
       still times the registers behind the gates. 1.4's shift SDC leaves
       them untimed in such a timer
   * - Power, mean clock arrival, scan chains, spare cells
     - 1.4's; the chains hold the same flops in the same order, but the
       patterns must be generated again for the changed cones of the ring
       nodes
   * - Pins, pin order, outline, supply pins, M7 reservation, abstract
     - unchanged (sign-off ``frozen``, the abstract comparison of the
       release's hand-off run)
   * - Register map, software
     - unchanged. STATUS keeps an event whose status arrives after a stop,
       and a table command in a packet that runs on steps the table address

Release 1.6
-----------

Release 1.6 is release 1.1 with the ring node's sticky status and table
address mended (design review F1 and F2), built as an ECO on 1.1's routed
database, for a chip that runs clk_dsm at 1.125 GHz. It drops into 1.1's
place, and so into 1.5's: the configuration ``rueda_dtx-fixes`` holds ports,
pins, pin order, outline, placement and clock trees to 1.1's DEF, and
``make handoff`` holds its abstract to 1.5's. The figures come from the
build of the commit that the README's release 1.6 section names (run record
"Release 1.6, ring-node fixes at 1.125 GHz"), and the views from ``make
handoff``, in ``build/mend/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 against 1.1
   * - Cells
     - 91 added in the ring domain (85 gates, 5 hold buffers and one
       buffer for slew), 78 removed, none moved or resized
   * - Timing views, netlist, SPEF, GDS
     - new; the base layers change, so the mask set is new and 1.1's views
       must not be used with 1.6. The minimum clk_ring period at SS is
       1,707 ps (FF 972 ps), against 10 ns
   * - Timing, power, clock trees, mean clock arrival
     - 1.1's: worst setup +22.4 ps and hold +9.4 ps, 93.61 mW on the
       workload run (estimate)
   * - Scan chains
     - the same flops in the same order; the patterns must be generated
       again for the changed cones of the ring nodes
   * - Pins, pin order, outline, supply pins, M7 reservation, abstract
     - unchanged (sign-off ``frozen``; the abstract equals 1.5's in ``make
       handoff``)
   * - Constraints
     - 1.1's committed constraints; as for 1.1, the written SDC goes with
       1.6's netlist only
   * - Register map, software
     - 1.1's. STATUS keeps an event whose status arrives after a stop, and
       a table command in a packet that runs on steps the table address.
       ``CTRL[4]`` is not defined, so software written for 1.5 that uses
       OVERLOAD_MUTE gets no mute on 1.6

Views
-----

``make handoff`` writes the views that the chip level reads, from the routed
databases and the committed constraints, for release 1.6 into
``build/mend/handoff`` and for release 1.5 into ``build/fixes/handoff``. It
reads the abstract and the timing views of each back against its netlist,
and holds 1.6's abstract to 1.5's:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with its cells, fillers and wires, streamed with the kit's
       layer map, with the SRAM and register file masters as empty cells,
       because the kit has no layout for them
   * - LEF
     - outline, pins on their edges and layers, obstructions over M1 to M6
       and M8, M7 obstructed on the block's own tracks only, the M9 supply
       straps as pins and nothing else on M9
   * - Liberty
     - timing views of func mode at SS, TT and FF, each written in a session
       of its own
   * - Netlist and SPEF
     - the final netlist and its extracted parasitics, one file per corner,
       which hold the same wires, because the kit has one set of extraction
       rules
   * - SDC
     - the constraints of each mode (func, shift, capture), with the port
       budgets tied to their reference registers

Figures that rest on the SRAM and register file models are estimates, because
the kit gives those macros typical views only. The block times them at every
corner with a 10% derate.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 238.464 x 149.040 um (35,541 um2), 1.6:1
   * - Orientation
     - as built (R0), long sides north and south
   * - Origin
     - the die's south-west corner, which is also the abstract's origin
   * - Core
     - 229.824 x 144.720 um, from (4.320, 2.160) to (234.144, 146.880) um
   * - Margins
     - 4.320 um east and west, 2.160 um north and south
   * - Signal pin tracks
     - M4 at y = 0.012 + 0.048 k um, M5 at x = 0.012 + 0.048 k um
   * - Reserved M7 tracks
     - x = 0.016 + 0.192 j um (section on routing layers)

Every position on this page is in um from the block's origin. The pins and the
reserved tracks lie on the kit's track grids counted from that origin, so a
chip whose tracks follow the kit's grids keeps them aligned when it places the
block's origin on a multiple of 0.192 um in x and of 0.048 um in y. Only the
R0 orientation was checked, not a mirrored or rotated placement.

Pins
----

The signal pins are 0.024 um wide, one track, and reach 0.084 um into the
block from its edge. West and east pins are on M4, north pins on M5, and the
south edge has none. Positions are the pin centres along the edge. The bits of
a bus are not in order along the edge, so the abstract gives the place of each
bit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Clock
   * - west
     - ``dfe_b_data[31:0]``, ``dfe_b_valid``
     - M4
     - y 47.340 to 53.292
     - clk_bb
   * - west
     - ``rst_bb_n``
     - M4
     - y 74.316
     - asynchronous
   * - west
     - ``clk_bb``
     - M4
     - y 75.276
     - 
   * - west
     - ``dfe_a_valid``, ``dfe_a_data[31:0]``
     - M4
     - y 95.532 to 101.388
     - clk_bb
   * - east
     - ``pulse_b[3:0]``
     - M4
     - y 57.612 to 58.476
     - clk_dsm
   * - east
     - ``rst_dsm_n``
     - M4
     - y 72.588
     - asynchronous
   * - east
     - ``clk_dsm``
     - M4
     - y 75.372
     - 
   * - east
     - ``pulse_a[3:0]``
     - M4
     - y 116.556 to 117.516
     - clk_dsm
   * - north
     - ``clk_ring``
     - M5
     - x 138.732
     - 
   * - north
     - ``ring_in[7:0]``, ``ring_in_valid``
     - M5
     - x 138.828 to 139.596
     - clk_ring
   * - north
     - ``ring_out[7:0]``, ``ring_out_valid``
     - M5
     - x 139.692 to 140.460
     - clk_ring
   * - north
     - ``rst_ring_n``
     - M5
     - x 140.556
     - asynchronous
   * - north
     - ``scan_out[15:0]``
     - M5
     - x 140.652 to 142.188
     - scan_clk
   * - north
     - ``test_mode``
     - M5
     - x 141.804
     - static
   * - north
     - ``scan_en``
     - M5
     - x 142.284
     - scan_clk
   * - north
     - ``scan_in[9:1]``, ``scan_in[15]``
     - M5
     - x 142.380 to 143.244
     - scan_clk
   * - north
     - ``scan_clk``
     - M5
     - x 220.428
     - 
   * - north
     - ``scan_in[0]``, ``scan_in[14:10]``
     - M5
     - x 230.604 to 231.084
     - scan_clk

Channel A's data pins are in the north half of the west and east edges and
channel B's in the south half. Each clock pin lies near its reset pin.

Routing layers and reserved M7 tracks
-------------------------------------

The block routes signals on M2 to M7 and uses M8 and M9 for power only. Every
third M7 track is reserved for the chip. In the layout each reserved track
carries an M7 routing blockage one wire wide over the die's full height, and
no shape of the block lies on it. In the abstract the block's own M7 tracks
are obstructed one wire wide and no M7 shape comes within 0.048 um (half a
wire plus the spacing) of a reserved track's centre line. The figures below
are read from the technology LEF and the routed DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M7
     - vertical, pitch 0.064 um, width 0.032 um, spacing 0.032 um
   * - M7 tracks of the block
     - 3,726, at x = 0.016 + 0.064 k um (k = 0 to 3,725, the last at 238.416 um)
   * - Reserved
     - every third track counted from the first, at x = 0.016 + 0.192 j um
       (j = 0 to 1,241)
   * - First and last reserved track
     - x = 0.016 um and x = 238.288 um
   * - Count
     - 1,242 reserved, 2,484 for the block

The block's M7 supply landings (next section) use its own tracks.

Supply straps
-------------

The supply pins are the 42 M9 straps, VSS and VDD in turn, which run over the
core's height. The chip connects its grid to them. The lower straps belong to
the block and are listed for reference. Positions are centre lines, and the
other straps of each rail follow the first at the pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - First VSS
     - First VDD
     - Pitch per rail (um)
     - Straps per rail
     - Extent
   * - M9 (pins)
     - vertical
     - 1.600
     - x 9.720
     - x 12.320
     - 10.800
     - 21
     - y 2.151 to 146.889
   * - M8
     - horizontal
     - 0.288
     - y 2.673
     - y 3.057
     - 2.700
     - 54
     - x 8.920 to 229.120
   * - M7
     - vertical landings
     - 0.032
     - 
     - 
     - one track every 1.920 um, x = 0.080 + 1.920 n
     - 113 VSS and 114 VDD tracks
     - under the M8 straps of their rail
   * - M6
     - horizontal
     - 0.288
     - y 2.673
     - y 3.057
     - 2.700
     - 54
     - the core's width
   * - M5
     - vertical
     - 0.120
     - x 4.620
     - x 4.812
     - 5.400, 2.160 over SRAMs, 1.080 over register files
     - 89 VSS, 87 VDD
     - the core's height
   * - M1, M2
     - rails
     - 0.018
     - 
     - 
     - each row
     - 
     - the rows

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Note
   * - ``clk_dsm``
     - 1.125 GHz
     - transmit PHY PLL
     - frequency-locked to ``clk_bb`` at exactly 2:1, any phase
   * - ``clk_bb``
     - 562.5 MHz
     - DFE
     - 
   * - ``clk_ring``
     - 100 MHz
     - chip
     - asynchronous to both
   * - ``scan_clk``
     - 100 MHz
     - tester
     - test only

The 2:1 lock keeps the FIFO level steady. A drift ends in an overflow once
clk_dsm has slipped by at least 13 words while running slow (23.1 ns of
phase at 1.125 GHz, 21.7 ns at 1.2 GHz), or in an underflow after at least
15 words while running fast (26.7 ns and 25.0 ns). Either stops the channel
until software disables and enables it again.

The chip's clock trees end at the block's clock pins. Behind each pin the
block adds its own insertion: ``clk_bb`` and ``clk_dsm`` pass their clock
controllers beside the pins, ``clk_ring`` passes the ring's clock mux, and
``scan_clk`` reaches the fast trees through both controllers and the ring
flops through the mux. The table gives the arrival at the register clock
pins after the edge at the pin, in ps:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Figure
     - SS
     - TT
     - FF
   * - ``clk_dsm``, func
     - mean
     - 251.7
     - 186.9
     - 151.0
   * - 
     - latest
     - 279.3
     - 207.0
     - 167.2
   * - 
     - skew
     - 10.7
     - 8.2
     - 8.1
   * - ``clk_bb``, func
     - mean
     - 225.0
     - 166.6
     - 135.2
   * - 
     - latest
     - 254.0
     - 188.1
     - 152.8
   * - 
     - skew
     - 9.6
     - 9.9
     - 10.9
   * - ``clk_ring``, func
     - mean
     - 191.6
     - 146.2
     - 121.0
   * - 
     - latest
     - 212.9
     - 161.5
     - 133.6
   * - 
     - skew
     - 23.5
     - 15.0
     - 10.8
   * - ``scan_clk``, shift
     - mean
     - 321.4
     - 241.7
     - 196.4
   * - 
     - skew in the ``clk_bb`` and ``clk_dsm`` trees
     - 9.6, 10.7
     - not run
     - 10.9, 8.1

The mean is the sign-off command's mean arrival at the registers of each
clock (its ``clocks`` check in the whole run of the closure record), from
which the port budgets count. The latest arrival, at the last register or
macro clock pin, and the skew over the registers come from ``make
check-targets`` on the same layout, which times func at SS, TT and FF and
shift at SS and FF, each corner in a session of its own, with the
constraints' 5% derates. Capture mode gives the fast trees within 0.1 ps of
func.

Every domain hangs off one pin, so the chip's trees move all its registers
together and leave the block's own hold untouched. The sign-off command's
timing of this layout found a worst hold slack of +9.4 ps over all modes and
corners, at FF, with the constraints' 8 ps of hold uncertainty already taken.
That is the margin that the block keeps for itself; the chip needs to keep
nothing inside it.

The chip's trees do set the hold at the ports. The budgets count from the mean
arrival at the block's registers, not from the pin, so the chip must keep the
other end's clock within these bounds:

.. list-table::
   :header-rows: 1

   * - Ports
     - What the chip must keep
   * - DFE inputs
     - data changes no earlier than 50 ps after the mean ``clk_bb`` arrival
   * - pulse outputs
     - the serializer's edge no later than the mean ``clk_dsm`` arrival, so
       that the outputs hold for 30 ps after it
   * - ring inputs
     - data changes no earlier than the mean ``clk_ring`` arrival
       (``scan_clk`` in capture and shift)
   * - ring outputs
     - the receiver's edge no later than that mean arrival
   * - ``scan_in``
     - data changes no earlier than the mean ``scan_clk`` arrival
   * - ``scan_out``
     - the tester's edge no later than that mean arrival

For example, at FF ``clk_dsm`` reaches the block's registers
151.0 ps after the pin on average. The
serializer's clock must therefore reach the serializer no later than that
after ``clk_dsm`` reaches the block's pin, and the pulse outputs then change
at least 30 ps after it. The sign-off command's ``slack`` check meets every
port budget in every mode and corner with these bounds. In func the scan
ports meet the functional clocks only through bounds without a hold check.

Port budgets and constraints
----------------------------

Each mode has its own constraint file, which sources the clocks, the derates
and the port budgets (``clocks.sdc``, ``derates.sdc``, ``ports.sdc``):

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Constraints
     - Further exceptions
   * - func
     - 0, 0
     - ``constraints/func.sdc``
     - the crossings (``crossings.sdc``)
   * - shift
     - 1, 1
     - ``constraints/shift.sdc``
     - the controllers' capture handshake, the resets on ``scan_clk``
   * - capture
     - 1, 0
     - ``constraints/capture.sdc``
     - the crossings, and the ring crossings on ``scan_clk``

The budgets are input and output delays in ps against the named clock,
counted from its mean arrival at the block's registers (table of the section
on clocks). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive
4 fF. The hand-off writes each mode's file with the budgets tied to the
register nearest that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - capture
     - shift
   * - ``dfe_a_*``, ``dfe_b_*``
     - ``clk_bb``, input 710 max, 50 min
     - as func
     - ``scan_clk``, input 5,000 max, 0 min
   * - ``pulse_a``, ``pulse_b``
     - ``clk_dsm``, output 400 max, -30 min
     - as func
     - ``scan_clk``, output 5,000 max, 0 min
   * - ``ring_in*``, ``ring_in_valid``
     - ``clk_ring``, input 5,000 max, 0 min
     - ``scan_clk``, as func
     - ``scan_clk``, as func
   * - ``ring_out*``, ``ring_out_valid``
     - ``clk_ring``, output 5,000 max, 0 min
     - ``scan_clk``, as func
     - ``scan_clk``, as func
   * - ``scan_in``
     - ``scan_clk``, input 5,000 max, 0 min, and 10 ns to the chain heads
       on the functional clocks without a hold check
     - as func
     - ``scan_clk``, input 5,000 max, 0 min
   * - ``scan_out``
     - ``scan_clk``, output 5,000 max, 0 min, and 10 ns from the chain
       tails on the functional clocks without a hold check
     - as func
     - ``scan_clk``, output 5,000 max, 0 min
   * - ``scan_en``
     - constant 0
     - constant 0
     - constant 1
   * - ``test_mode``
     - constant 0
     - constant 1
     - constant 1
   * - ``rst_bb_n``, ``rst_dsm_n``, ``rst_ring_n``
     - 888.9 to the reset synchronizer, no hold check
     - as func
     - 10,000, no hold check

Read as times at the pins, a DFE input must arrive between 50 ps and 710 ps
after the ``clk_bb`` edge reaches the block's registers. At SS that edge is
there 225.0 ps after the pin on average, so the
data must arrive no later than 935.0 ps after the ``clk_bb`` edge at
the pin. At FF it must not change earlier than 185.2 ps after that
edge.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the flops
   * - func
     - 0
     - 0
     - ``clk_dsm``, ``clk_bb``, ``clk_ring``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every scan flop
   * - capture
     - 1
     - 0
     - two ``clk_bb`` pulses, then two ``clk_dsm`` pulses, per request, and
       ``scan_clk`` on the ring flops

``test_mode`` is static: 0 in use, 1 for the whole test. In func
``scan_clk`` clocks only the capture request flop, which it clears, and the
controllers' ``scan_en`` latches, so it may run or stay low. A test runs in
this order:

1. ``scan_clk`` is held low from one period before the start. With
   ``scan_en``, ``scan_clk`` and ``clk_ring`` low, ``test_mode`` rises,
   because the ring's clock mux has no glitch guard. The functional clocks
   stop at the flops within one cycle.
2. With ``scan_clk`` low, ``scan_en`` rises, one ``scan_clk`` period after
   ``test_mode``. The controller simulation (``make check-occ``) judges this
   entry and found every pulse before it full. Raising both signals
   together was tried outside the check and can cut a functional high phase
   to about 106 ps at FF, which is no runt but no full pulse either.
3. Shift: each ``scan_clk`` pulse moves every chain by one flop, and 716
   pulses fill the longest chain.
4. With ``scan_clk`` low, ``scan_en`` falls, at least one ``scan_clk`` period
   before the capture request.
5. Capture request: one ``scan_clk`` pulse with ``scan_en`` low (every such
   pulse while ``test_mode`` is 1 is a request). The ring flops capture on
   this pulse itself. The ``clk_bb`` controller then gives two ``clk_bb``
   pulses and the ``clk_dsm`` controller two ``clk_dsm`` pulses after them,
   at their functional periods. Both pairs have ended 20 ns after the
   request, so requests are at least 20 ns apart.
6. With ``scan_clk`` low, ``scan_en`` rises, only after both pairs have ended.
   The controller and scan simulations raise it six ``scan_clk`` periods
   (60 ns) after the request pulse.
7. Shift out, and in the next pattern, as in step 3. Steps 4 to 7 repeat.
8. To leave the test, ``test_mode`` falls no earlier than 20 ns after the
   last request, with ``scan_en``, ``scan_clk`` and ``clk_ring`` low. All
   three resets are then applied together and the tables loaded again,
   because every flop holds test data and the table macros are clocked
   while shifting. This holds after a capture sequence without shifts as
   well.

``scan_en`` changes only while ``scan_clk`` is low. ``clk_bb`` and
``clk_dsm`` keep running at their functional periods through the whole test,
as in the simulations, because the controllers' own flops run on them and
the capture pairs are cut from them. A reset asserted in capture mode is
taken at the capture pulses of its domain, so it must be held over a whole
request (two requests for ``rst_ring_n``).

Scan chains
-----------

Every flop except the controllers' own is a scan flop, and each of the 16
chains stays within one domain. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The lengths and domains are read from the stitching table
that the layout flow writes beside the netlist, and a trace of the final
netlist from each ``scan_in`` to its ``scan_out`` finds the same flops in the
same order.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 4, 5, 6, 9
     - ``clk_bb``
     - 716
   * - 3
     - ``clk_ring``
     - 698
   * - 0, 1, 7, 10, 11, 13, 14, 15
     - ``clk_dsm``
     - 665
   * - 2, 8, 12
     - ``clk_dsm``
     - 664

That is 2,864 ``clk_bb``, 698 ``clk_ring`` and 7,312 ``clk_dsm`` flops, and
the longest chain is 7.8% longer than the shortest. Every scan flop has only
an inverting output, so every stage inverts, and the inverters that the
layout added on the chains come in pairs. A bit therefore leaves a chain of
665 flops inverted and one of 664, 698 or 716 flops as it entered.

Resets
------

The resets ``rst_bb_n``, ``rst_dsm_n`` and ``rst_ring_n`` are active low and
may be asserted and released asynchronously. Each is synchronized into its
own domain by two flops and used as a synchronous reset, so its clock must run
while it is asserted, and it must last at least two cycles of that clock. A
shorter one may be missed. The constraints bound each reset pin to its
synchronizer and check no hold, so the chip needs no timing on the release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_ring_n``
     - All registers return to their reset values, both channels are
       disabled and every crossing is cleared. A ring node then discards
       ``ring_in`` until it has seen one idle cycle of ``ring_in_valid``.
   * - ``rst_bb_n``
     - Both channels are disabled and every crossing is cleared. The other
       ring registers keep their values.
   * - ``rst_dsm_n``
     - As ``rst_bb_n``. The pulse outputs read 0000 from the third
       ``clk_dsm`` edge after ``rst_dsm_n`` falls.

A reset of any one domain disables both channels, however short it is
compared with the other clocks. STATUS.BUSY reads 1 until the reset hub
releases, and ENABLE writes are ignored meanwhile. The tables keep their
contents through every reset.

Software start-up
-----------------

The tables come up with unknown contents. After any reset software waits for
STATUS.BUSY to clear. Before the first enable it loads the quarter-wave sine
table (256 rows), the band plans it needs and, for playback, the playback
table, and then enables the channels. Table writes and reads of the playback
and sine tables are refused while the channel is enabled. A band plan holds
the NCO word, phase offset, gain and the notch coefficient ``a`` for the same
offset, computed as the specification describes.

Power
-----

The block is fed over its M9 straps at 0.7 V. The static drop limit of the
specification is 3% of the supply per rail, and the drops of the block and of
the chip grid above it add. We give the block half of it: its own drop, fed at
its M9 straps with 3 mW for each of the 14 macros as the specification counts,
must stay within 1.5% of the supply, which leaves 1.5% for the chip's grid and
bumps down to the block's straps. The plan's estimate is 89 mA on each rail
(14 macros at 3 mW and about 20 mW of logic).

The power and the static drop of this layout come from the sign-off
command's power run at TT on the testbench's workload run: both channels on
the DFE inputs with random samples of up to 28,672 (0.875 of full scale) at
unity gain, channel A at +100 MHz and channel B at -150 MHz, for 20,000
samples. The run adds the macros' own Liberty power to the specification's
3 mW for each. Both figures are estimates, because they rest on the macros'
typical-only views and on the specification's 3 mW per SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT on the workload run (estimate)
     - 93.6 mW, of which 68.6 mW in the 14 macros, 5.5 mW in the clock
       trees and 1.9 mW of leakage
   * - Energy over the workload run, 124.2 us
     - 11.6 uJ
   * - Worst static drop per rail, fed at the M9 straps (estimate)
     - 1.01% of 0.7 V (7.1 mV), against the block's share of 1.5%

These come from the whole sign-off run of the closure record (its ``power``
and ``ir`` checks). The activity comes from a run without cell delays, so
glitch power is left out.

Not checked
-----------

- No chip-level timing was run. The figures are the block's own, from its
  pins, and the chip's trees, the DFE, the serializer, the ring master and
  the tester were not timed with it.
- The SRAM and register file views are typical only. Every corner times them
  with a 10% derate, and their power and drop are estimates.
- The timing views model func mode only. Shift and capture reach the chip as
  constraints, not as views.
- The latest arrivals and the skews come from the project's timing target
  script, not from the sign-off command, which reports the means.
- Power and drop rest on one workload.
- DRC runs on a sample of the block's windows (72 of 360 in each draw), not
  on all of them, and the empty macro cells of the GDS hold no layout to
  check.
- Only the R0 placement of the block was checked against the track grids.
