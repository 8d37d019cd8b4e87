Spare cells
===========

Release 1.2 is a new layout on a new mask set, so it carries spare cells for
later metal-only fixes. The spares sit in small clusters spread over the
standard-cell area, one cluster to a tile of about 21 um, so that a fix finds
a gate and a flop of the right clock domain near the logic it mends. Every
spare input is tied through a tie cell of its cluster and every output is left
open. The clusters are made and placed by the spare cell step of the layout
flow (``flow/spares.tcl``), right after global placement, and
``scripts/check_spares.py`` measures them in any later DEF.

Releases 1.0 and 1.1 have no spares. The step runs only when ``spare_cells``
is 1, which the grade's settings file sets for release 1.2.

Cluster contents
----------------

The kit has no 2:1 mux, so the cluster builds one from an AO22 and an
inverter of its own on the select, as the ring mux does. The inverter's output
is wired to the AO22 already, which leaves the mux with three tied inputs,
the two data inputs and the select (the inverter's input and B2). All gates
are RVT.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs tied to
   * - ``spare_N_nand``
     - NAND2x1
     - high
   * - ``spare_N_nor``
     - NOR2x1
     - low
   * - ``spare_N_xor``
     - XOR2x1
     - low
   * - ``spare_N_ao21``
     - AO21x1
     - low
   * - ``spare_N_inv``
     - INVx1
     - low
   * - ``spare_N_buf``
     - BUFx2
     - low
   * - ``spare_N_mux``, ``spare_N_mux_select``
     - AO22x1 and INVx1, a 2:1 mux
     - low (A1, B1 and the select)
   * - ``spare_N_flop_CLOCK``
     - SDFHx1, one for each domain the cluster serves
     - low (D, SI and SE)
   * - ``spare_N_tie_low``, ``spare_N_tie_high``
     - TIELOx1 and TIEHIx1
     - none

The NAND2's inputs are tied high so that each cluster offers both constants
to a fix, which takes a constant from its own cluster by moving one wire. The
tie nets are ``spare_N_low`` and ``spare_N_high``, and the mux select net is
``spare_N_mux_select_n``. No net takes the name of a cell, because a netlist
reader refuses a cell and a net of the same name. Every spare instance and net starts with
``spare_``, which is how the scan stitcher and the checks tell them apart.

Gates, tie cells and their three nets are dont_touch, so that tie fanout
repair, design repair and timing repair leave them as placed. The flops are
not, because the clock tree builder stops on a dont_touch flop when it moves
the clock pin onto a leaf buffer. Note that a fix must clear dont_touch on the
gate and on the tie net before it changes their connections.

Placement
---------

The core (229.8 x 144.7 um) is cut into 11 x 7 tiles of 20.9 x 20.7 um,
the fewest whose sides stay within the 21.6 um pitch. A tile with logic in it
gets a cluster at its logic cell nearest the tile centre, so that clusters
keep off the macros and their halos and land where rows are. The cluster's
cells are put side by side in one row, centred there, and legalized with the
rest in the placement stage.

The reach is 25 um, as the Manhattan distance between cell centres, from
every logic cell to the centre of its nearest cluster (the mean of the
centres of its gates and flops). In a tile of side p with a
cluster at its centre, the farthest cell is at a corner, p/2 + p/2 = p away.
The step places for 22 um, the reach less a 3 um margin for legalization and
for the cells that repair and the clock trees add later. A pitch of 21.6 um
(80 rows) keeps a full tile within 22 um. Tiles cut by a macro pull their
cluster away from the centre, so after the tiles the step adds a cluster at
any logic cell or signal pin still farther than 22 um, and repeats until none
is left. Pins count because placement puts the port
buffers right beside them, at the edge of the core.

Flops and clocks
----------------

Each cluster holds a flop of the domain whose region it sits in, clk_bb or
clk_dsm, whichever has more registers in the tile around the cluster. The
same 25 um reach holds from every register to the nearest spare flop of its
own domain, and the step places for 22 um again. Where a register of any
domain is farther than that, the cluster nearest to it takes one more flop of
that domain, which puts clk_dsm flops into clk_bb clusters along the boundary
and gives the clusters near the ring registers their clk_ring flops.

A spare flop takes the clock net of the nearest scan flop of its domain whose
clock net is not driven by a clock gate, directly or through buffers. In this
design each domain has one such register clock net at global placement,
behind the output gate of ``u_occ_dsm`` or ``u_occ_bb``, or behind
``u_ring_mux``. The clock tree is then built over the spare flops like over
any other sink.

Scan
----

The spare flops are scan flops (SDFHx1) outside the chains, with D, SI and SE
tied low. The scan stitcher leaves every ``spare_*`` flop out, and the layout
check leaves them out of its rule that every scan flop is on a chain. The
chains are therefore the same as in a layout without spares, and the scan
flush does not see the spare flops. A scan flop was chosen over a plain flop
so that a fix that puts a spare flop to use can also join it to a chain with
metal alone, by moving SI and SE off the tie net onto the chain and
``scan_en``. Such a fix changes that chain's length and inversion, which the
scan flush traces again from the netlist. The spare cells have no tested
faults, since their outputs are open.

Figures
-------

The figures come from the grade's final layout, built from commit 1f2710e
(run record "Release 1.2, the 1.2 GHz grade") and rebuilt with the same
spare figures in a clean clone of commit 44f597c. Timing met its targets
there, the chains passed the scan flush, and the layout check and the spare
cell check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clusters (pitch 21.6 um)
     - 75
   * - spare gates, the mux's inverter included
     - 600
   * - spare flops (clk_dsm, clk_bb, clk_ring)
     - 87 (42, 36, 9)
   * - spare cells, tie cells not counted
     - 687, 0.93% of the cells at global placement and 0.88% of the 77,683
       placed cells at the end
   * - tie cells
     - 150

Eleven clusters hold more than one flop or a clk_ring flop. The ring's
flops sit in the clusters round the two ring nodes and the ring's reset
synchronizer. From south to north, at the mean of their cells' origins in
the final DEF:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Flops
   * - 15
     - 99.6, 33.0
     - clk_bb, clk_ring
   * - 26
     - 97.4, 53.9
     - clk_bb, clk_ring
   * - 27
     - 118.6, 54.0
     - clk_bb, clk_dsm
   * - 38
     - 117.7, 70.2
     - clk_bb, clk_ring
   * - 37
     - 97.5, 74.6
     - clk_bb, clk_ring
   * - 48
     - 97.0, 95.3
     - clk_bb, clk_ring
   * - 49
     - 117.7, 96.3
     - clk_bb, clk_dsm, clk_ring
   * - 58
     - 99.6, 115.8
     - clk_bb, clk_ring
   * - 59
     - 118.3, 115.9
     - clk_dsm, clk_ring
   * - 60
     - 139.1, 115.9
     - clk_bb, clk_dsm
   * - 69
     - 139.1, 136.3
     - clk_dsm, clk_ring

.. list-table::
   :header-rows: 1

   * - Largest distance in the final DEF
     - Value
     - Limit
   * - logic cell to cluster
     - 21.0 um
     - 25 um
   * - clk_dsm register to clk_dsm spare flop
     - 21.0 um
     - 25 um
   * - clk_bb register to clk_bb spare flop
     - 20.9 um
     - 25 um
   * - clk_ring register to clk_ring spare flop
     - 18.3 um
     - 25 um
   * - spare cell to its cluster's centre
     - 3.7 um
     - 6 um

One register has no functional clock behind it and is left out of the
register distances.

The spares need no entry in the sign-off configuration or the pending list.

Check
-----

``scripts/check_spares.py`` reads a DEF with the kit's LEFs and the reach,
prefix, share, gates, flop and tie cells from the spare cell step, and prints
the two largest distances of each kind. It fails when a distance is over the
reach, when the spares are under 0.5% of the placed cells, when a spare input
is not tied within its cluster or a spare output drives anything but its own
cluster's spares, when a spare flop has no functional clock or takes it from
a clock gate, when a domain has registers and no spare flop, when a spare
cell lies more than 6 um from its cluster's centre, and when there is no
spare or the DEF cannot be read. It also holds each cluster to the table of
cluster contents above. A cluster fails when it lacks a gate kind or tie
cell or holds two, when it has no flop, or when one of its cells is of
another master than the table gives or of no kind in it. Before legalization
the placer's repair buffers stand far from their logic (49.6 um at scan
stitching), so the check judges legalized layouts only::

    python3 scripts/check_spares.py --settings flow/settings.tcl --spares flow/spares.tcl \
      --def build/g12/pnr/final.def

``tests/cases/strip_ring_spares.py`` removes the clk_ring spare flops from a
DEF, and the check must fail on the result, which it did on the final DEF
above (``clk_ring has 700 registers and no spare flop``).
``tests/cases/strip_spare_gate.py`` takes one gate out of one cluster,
``spare_0_xor`` unless told otherwise, and the check failed on that copy of
the final DEF with ``cluster 0 holds 0 xor`` while every distance stayed
within reach.

Spare map of a fix
------------------

A metal-only fix that puts spares to use writes a spare map, a JSON file
whose ``cells`` list gives, for each spare it uses, the instance
(``spare``), its kind (nand, nor, xor, ao21, inv, buf, mux, mux_select or
flop), its cluster and, for a flop, its domain. The spare check and
``scripts/check_layout.py`` read it with ``--spare-map``. Without the option
every spare counts as free, as in release 1.2.

A spare named in the map is in use and counts as logic. Its inputs may
leave the ties, its outputs may drive logic, and it joins the logic cells
and registers whose distances are measured. Every other spare is free and
keeps the rules above. A cluster keeps its centre when a fix uses some of its
cells, and it counts for the logic cell distance while it still holds a free
cell. Registers are measured to free spare flops only. Each spare that a fix
uses leaves its cluster without that cell, so after a fix the reach of the
free spares is a figure for the next fix: it is printed beside the 25 um
that the clusters were placed for, and a distance over it is a note, not a
miss. The spread, the ties and the other rules still fail the check.

With a map, the spare check also fails when an entry names no spare, or a
spare of another kind, cluster or domain, when a flop in use is clocked by a
domain other than its entry's, when an input of a spare in use is driven by
nothing, and when a spare in the map is still tied and open everywhere,
since the map and the layout then disagree. It prints how many spares of
each kind, and spare flops of each domain, are in use and free, with the
largest distance from a logic cell to a free spare of each gate kind and
from a register to a free spare flop of its domain, both between cell
centres. The plan sets no reach for a single gate kind, so we report those
figures and do not judge them. On the final DEF above with an empty map they
run from 21.0 um (mux and its inverter) to 22.0 um (NAND2 and NOR2).

The layout check, with the map, wants every spare flop in use on a chain
whose flops are all of the flop's domain, which must also be the domain of
its entry. Free spare flops stay off the chains. A spare flop in use keeps
its spare name, so the rule that no chain ends on a synchronizer's first
stage or on a register that launches a crossing looks at the entry's
``function`` as well as at the instance name.

``tests/cases/untie_free_spare.py`` takes one input of a free spare gate off
its tie, in the cluster of the map's first spare, and the spare check with
the map must fail. ``tests/cases/unchain_used_flop.py`` closes a chain round
the map's first spare flop and ties its SI and SE low again, and the layout
check with the map must fail.

Release 1.3
-----------

The overload mute of release 1.3 is the first fix made with the spares. It
uses 87 of them: 8 flops (4 clk_dsm, 2 clk_bb, 2 clk_ring), 27 AO21, 25
INV, 13 NOR2, 5 NAND2, 5 AO22 and 4 BUF, and no XOR2 and no mux inverter.
The largest distance from a used spare to the mean place of the pins that it
joins is 40.2 um. After the fix 600 spares are free (521 gates, 79 flops),
and the largest distance from a logic cell to a free spare of each kind is
31.2 um (NAND2), 41.3 (NOR2), 21.5 (XOR2), 56.2 (AO21), 54.0 (INV), 22.6
(BUF) and 31.2 (AO22), and from a register to a free spare flop of its
domain 30.1 um (clk_dsm), 22.6 (clk_bb) and 34.8 (clk_ring). These figures
come from ``make mute-checks`` on the build of commit fe669ae (run record
"Release 1.3, overload mute on the spares"). The fix spent AO21 and INV
cells and the clk_ring flops fastest, around the ring nodes.

