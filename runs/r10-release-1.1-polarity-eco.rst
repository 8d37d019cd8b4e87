Release 1.1: output polarity ECO
================================

Release 1.1 adds INVERT (``CTRL[3]``) to each channel as a functional ECO on
the routed database of release 1.0. The RTL and test changes are the patches
``eco/rtl.patch`` and ``eco/test.patch``, and the layout is the scripted
stage in ``eco/`` that make runs on ``build/pnr/final.odb``. 1.0 keeps its
RTL, constraints and flow scripts, and ``make signoff`` still rebuilds it
byte for byte before the ECO.

Review before the patch
-----------------------

The first plan took INVERT straight from the ring node into clk_dsm at the
rise of the synchronized ENABLE. The review of the change (design review,
E1) showed that the released constraints time such a path as synchronous: a
two-flop path with no wire missed setup by 121 ps at SS. INVERT now travels
with the start, as SOURCE and LOOP do, so both of its crossings fall under
the constraints and crossing entries that 1.0 already has. The patch has
three new registers per channel:

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Crossing entry
   * - ``u_node.invert``
     - clk_ring
     - qualified, taken by clk_bb with the start command
   * - ``u_bb_ctrl.load_invert``
     - clk_bb
     - qualified, taken by clk_dsm with the start's coefficients
   * - ``u_dsm_ctrl.run_invert``
     - clk_dsm
     - none, it selects the halves of the pulse word

Netlist patch
-------------

The copy of the RTL with ``eco/rtl.patch`` was synthesized with the frozen
settings: 71,561 cells and 10,894 registers, which are 1.0's registers and
the six new ones. With empty patches the same rule gives 1.0's netlist byte
for byte. Synthesis restructured logic all over the block, so the patch
cannot be a difference of the two netlists. ``eco/derive_patch.py`` takes
the cones of the six new registers and of the ten registers whose next state
changes (``ring_out[3]`` and ``pulse[3:0]`` of each channel), finds the nets
that the routed netlist already has by simulation on shared random leaves,
and proves each match with z3 before it uses it:

.. code-block:: text

    ECO patch: 6 new registers, 10 changed, 43 gates added, 10 pins moved, 0 gates swept,
    10 changed by a single term, 33 nets proved equal, 44 candidates refused

The first version copied the changed registers' whole new cones: 76 gates,
and 43 old gates swept because only the old cones used them. The read-back
of CTRL alone took 22 gates per channel, because the new synthesis built the
read multiplexer of bit 3 differently. The script now tries, for each
changed register, to write the new next state as the old D net ORed, ANDed
or XORed with the AND of a new register and up to three routed nets, and
keeps the form that z3 proves. Each ``ring_out[3]`` then takes an AND and an
OR, and each channel's pulse word four XORs and one shared AND. The script
stops on a register listed as changed that is not (``--changed`` with
``u_node.source``) and on a new register that feeds logic outside the patch
(``--changed`` without the pulse registers); both were seen.

The first ECO layout fed ``ring_in[3]`` straight into the new INVERT
register's input logic, and sign-off's ``electrical`` check failed on
``port_buffers``. Inputs now join the logic behind the layout's port
buffers.

Layout
------

The stage opens 1.0's routed database, adds the patch's cells, removes 72
fillers near their loads and places the new cells in the gaps with every 1.0
cell locked: none moved, and each new cell is at most 4.7 um from the centre
of its pins. Each new flop becomes a scan flop on the clock leaf of a nearby
register of its domain and is spliced into the middle of a chain of that
domain, so no chain end changes:

.. code-block:: text

    ECO: u_chan_a.u_bb_ctrl.load_invert$_SDFFE_PP0P_ joins scan chain 4 (clk_bb) at 633 of 717
    ECO: u_chan_a.u_dsm_ctrl.run_invert$_SDFFE_PP0P_ joins scan chain 12 (clk_dsm) at 104 of 665
    ECO: u_chan_a.u_node.invert$_DFFE_PP_ joins scan chain 3 (clk_ring) at 201 of 699
    ECO: scan chains of 664 to 718 flops, spread 8.1%

The 107 nets whose pins changed were routed again incrementally with no
violation left. One hold miss of 7.1 ps at FF, on the new scan hop into
``u_chan_a.u_dsm_ctrl.run_invert``, took one hold buffer. The rows were then
filled again and the layout extracted and streamed. In the clean-clone run
of b803b57 the four stages took 14, 16, 93 and 87 s.

1.0 has no spare cells, so this ECO needs new cells in the base layers. A
metal-only version would have needed spare cells placed and tied off before
1.0 was routed: six scan flops already on leaves of the three domains' trees
and on chains, about 45 gates of the patch's functions (or about twice as
many NAND, NOR and inverter cells to map them onto) and a few buffers near
the new scan hops. It would then have changed the metal of about 110 nets
and left fillers and clock leaves as they are.

Frozen figures
--------------

The configuration ``rueda_dtx-polarity`` compares the ECO layout with 1.0's
DEF and keeps ports, pins, pin order, outline, placement and the clock tree,
the six new flops on their leaves excepted. Sign-off does not count fillers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells_added
     - 50 (49 of the patch, 1 hold buffer)
     - at most 60
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 113
     - at most 130

Before and after
----------------

Sign-off figures of both configurations from ``make signoff`` in a clean
clone of commit a98ecd9, the same as in a clean clone of b803b57 (1.0's are
those of the closure run):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, worst (func and capture at SS)
     - +22.4 ps
     - +22.4 ps
   * - Setup, func at TT / FF
     - +267.3 / +372.1 ps
     - +267.3 / +368.2 ps
   * - Hold, worst (FF)
     - +9.4 ps
     - +9.4 ps
   * - Clock slew at registers, TT
     - 26.1 ps
     - 31.4 ps
   * - Registers, placed cells
     - 10,888, 77,520
     - 10,894, 77,570
   * - Cell area, utilization
     - 11,640.5 um2, 57.04%
     - 11,646.9 um2, 57.06%
   * - Wire length, vias
     - 375,451 um, 676,404
     - 376,891 um, 677,209
   * - Power, leakage (estimates)
     - 93.59 mW, 1.858 mW
     - 93.61 mW, 1.858 mW
   * - Static drop (estimate)
     - 1.01%
     - 1.01%
   * - Coverage, lines / branches
     - 99.6% / 98.9%
     - 99.6% / 98.9%
   * - Mutants, all modules / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

Tests
-----

The test patch adds INVERT to both reference models and a testbench run,
``+test=polarity``, which checks both channels against the model with
INVERT at 0 and 1 across starts, disables, plan switches, stops by underflow
and by overflow, each domain's reset alone, a register access in the first
ring cycle after each reset, writes of CTRL racing a start (0 to 7 ring
cycles after the enabling write), a write of INVERT while running, spare
CTRL bits and a capture session on inverted channels. The idle word is
checked at every clk_dsm cycle in every held state. The run takes 0.4 s in
Verilator for 38 us of simulated time, and all eleven runs of the patched
testbench pass in sign-off's ``bench`` check (17 of 17 items). On the 1.0
RTL the polarity run fails with 41 errors, as it must. The model
cross-check runs every tap count with both polarities, 28 runs in 33 s.

``make eco-faults`` applies two faulty patches on top of the release
patches; the polarity run fails on each:

.. code-block:: text

    FAULT PASS polarity_idle_inverted: +test=polarity fails, 41 errors, first: ... expected 0011 got 1111
    FAULT PASS polarity_mid_stream: +test=polarity fails, 18 errors, first: ... misses at step 103: expected 0110 got 1001

The configuration lists both patches as faults, so the sign-off command's
``faults`` check plants each in a copy of the project and its build and
expects its ``bench`` check's polarity run to fail. On the build of
b803b57, ``--only faults`` passed 2 of 2 in 63 s, and so did the check in
both runs of a98ecd9 below:

.. code-block:: text

    polarity_mid_stream: caught by bench:run/test=polarity: BENCH FAIL, after: ERROR at 7872.095 ns: channel B: ...
    polarity_idle_inverted: caught by bench:run/test=polarity: BENCH FAIL, after: ERROR at 7485.680 ns: channel A: ...

The mutants of the ECO configuration reach the same figures as 1.0's, 26 of
30 and 18 of 20, with the same six survivors (5, 16, 19, 25, 91 and 93). One
mutant lies on the patched line of the output register (18, a constant bit
of the word inverted) and is caught, and the polarity run is the first to
catch four others in the ring node and the band-plan unit. The two faulty
patches above are the tests aimed at the new logic.

Findings on release 1.0
-----------------------

The argument for mutant 5 now rests on ``model/rounding_bits.py`` (``make
model-analysis``, outside CI). It takes the coefficients, the rounding
constant 2^15 and the 22-bit saturation from the specification's section
"I/Q alignment", and the 40-bit width of the sum ``S`` from the design
review, finding D7. All 65,536 low halves of ``S`` are combined with 85
upper parts in windows around both saturation edges, zero and the ends of
the reachable range of +/-185,702,798,093, giving 5,570,560 sums per fault.
A fault on bits 0 to 16 moves the rounded value by one at most, so these
windows hold every case that the rest of the range can give. With each of
bits 0 to 16 held at 0, held at 1 or inverted, no fault of bits 0 to 14
changed the output; bit 15 changed it on 1,114,112, 1,114,112 and 2,228,224
sums and bit 16 on 1,081,344, 1,146,880 and 2,228,224, always by one LSB.
The run ends with PASS after 8 s. With the constant 2^14 (``--rounding
16384``) bit 14 changes the output and the script fails. The solver query of
the closure run was not kept, and no run was made against the mutant itself.

The capture run of the released testbench now takes each domain's reset
alone in test mode from running channels: ``rst_dsm_n`` over three
requests, ``rst_ring_n`` over exactly two, and ``rst_bb_n`` until STATUS
read BUSY in both channels and a CTRL write of ENABLE had been ignored. In
every case BUSY cleared with ENABLE at 0 in both channels, the fast resets
kept and the ring reset cleared CTRL to PB_END_HI, and the channels
restarted against the model after the resets that end a scan test. The pulse
outputs read 0000 from the first clk_dsm pulse of the request after
``rst_dsm_n`` fell, and stopped six requests after ``rst_bb_n`` fell and
three after ``rst_ring_n`` fell. This is a test change of 1.0's testbench;
1.0's RTL passes it (16 of 16 bench items, 37 s). Each new check was seen to
fail on a faulty copy of the RTL or a wrong expectation. Not checked:
``rst_bb_n`` held over a single request, and the pulse words between a clk_bb
or ring reset and the end of the stream, which the specification leaves
free.

What failed on the way
----------------------

* The first plan's direct crossing of INVERT into clk_dsm (design review
  E1), changed before the patch was written.
* The first cell patch copied the new cones whole: 76 gates and 43 swept.
  The single-term form took it to 43 gates and none swept.
* The first ECO layout fed ``ring_in[3]`` into logic with no port buffer
  between (sign-off ``electrical``, ``port_buffers``), and its ``frozen``
  check failed on the six new flops as new clock-tree sinks. The patch now
  joins inputs behind the port buffers, and the configuration lists the six
  flops under ``except`` with the reason.
* The router's Tcl did not find tcllib's JSON package, and the crossing
  constraints reuse the global name ``functional_clocks``, which cleared the
  ECO's own list; the stage now takes the package path from ``tclsh`` and
  keeps its own list.
* A whole sign-off run of the ECO configuration was killed by the kernel
  for lack of memory while another sign-off run shared the machine. It was
  run again alone.

Not checked
-----------

Beside what release 1.0 lists: the sign-off DRC samples 72 of the die's 360
windows of 10 um. On the ECO layout built from b803b57 the default draw
passed in the whole run and the draw of ``--seed 2`` passed alone (``--only
drc``, 820 s). A count of the new cells' origins against the extents of the
window clips that the two runs wrote puts 30 of the 50 new cells inside a
window of each draw and 36 inside a window of either; 14 new cells lie in no
checked window. The count was made outside the repository. The router's own
check found no violation on the ECO's wires. The faulty patches and the model
cross-check run on RTL only; sign-off's gate-level simulation runs every
testbench run, the polarity run included, on the copy's synthesized netlist
and on the ECO's final netlist from four start states each, and all pass.
No chip-level timing was run with the views of 1.1.

Release 1.1 run
---------------

``make signoff`` ran in a fresh clone of commit a98ecd9 with an empty build
folder and ended with exit 0 after 66 minutes (the ``--seed 2`` DRC draw ran
beside it for 14 of them). It rebuilt 1.0's synthesized netlist, DEF, final
netlist and SPEF byte for byte as in a clean clone of b803b57, and its GDS
differed from that one's only in the date fields of the library and
structure headers. The ECO's copy netlist, patch, DEF, netlist and SPEF were
also the same in both clones. Verdicts and the project's checks:

.. code-block:: text

    SIGNOFF PASS rueda_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 200 650 ps), 12 probes each, ...
    SCAN PASS: 16 chains of 664-716 flops shift before and after a capture (build/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open
    PASS  frozen       7 of 7 items passed, ...
    PASS  faults       2 of 2 items passed, 60 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rueda_dtx-polarity: 30 passed; not applicable: lock, antenna, rebuilt, levels
    OCC PASS: 9 runs (unit delays, SS and FF SDF; clk_dsm at 0 200 650 ps), 12 probes each, ...
    SCAN PASS: 16 chains of 664-718 flops shift before and after a capture (build/eco/pnr/final.v)
    XPROP PASS: 19569 output samples, 384 register bytes read, outputs and registers known after every reset
    TARGETS PASS: SLVT share, fast trees, scan_clk latency and Gray pointer skew (final.def)
    check_layout: all passed, 0 open
    FAULT PASS polarity_idle_inverted: +test=polarity fails, 41 errors, ...
    FAULT PASS polarity_mid_stream: +test=polarity fails, 18 errors, ...

``lock`` has nothing to compare in a clone that carries only the project.

``signoff run signoff/rueda_dtx_polarity.toml --release`` then ran alone on
the same build for 20 minutes:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 1143 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 73 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rueda_dtx-polarity: 30 passed; not applicable: lock, antenna, rebuilt, levels

``make handoff`` on that build wrote and read back the views of both
releases in 2.4 minutes:

.. code-block:: text

    PASS abstract: 133 pins match the netlist's ports on their edges, 42 M9 supply straps, 1242 reserved M7 tracks free, 238.464 x 149.040 um
    PASS timing views: SS, TT and FF, 133 ports as in the netlist, arcs as func mode expects, minimum period clk_bb SS 1711 FF 914, clk_dsm SS 872 FF 495, clk_ring SS 1538 FF 897, ...
    PASS abstract: 133 pins match the netlist's ports on their edges, 42 M9 supply straps, 1242 reserved M7 tracks free, 238.464 x 149.040 um
    PASS timing views: SS, TT and FF, 133 ports as in the netlist, arcs as func mode expects, minimum period clk_bb SS 1711 FF 914, clk_dsm SS 872 FF 495, clk_ring SS 1698 FF 967, ...

The first two lines are 1.0's views and the last two 1.1's. The two LEF
abstracts are the same file; the SDC of each mode differs only in the
register to which the pulse output budgets refer (integration notes,
"Release 1.1").
