Release 1.5, ring-node fixes and shift through the gates
========================================================

Release 1.5 is release 1.4 with two faults of the ring node mended and the
shift mode of its constraints timed through the data clock gates (design
review F1 to F3). The layout is an ECO on 1.4's routed database. This record
covers the faults, the first layout attempt, the ECO and sign-off. Figures
name the commit of their build.

Faults
------

F1. The ring node set UNDERFLOW, GAP and OVERLOAD only with
``dsm_status_event && enable``, and OVERFLOW only with
``overflow_event && enable``. The status round that carries a run's last
events reaches clk_ring through its handshake several cycles after the
event, so a stop written just after a gap word's step, or after an overload
clear, lost the bit. The mend takes every event that arrives and drops only
those that arrive while the reset hub holds the node. A plain removal of the
``enable`` term would also take the overflow edge that the node sees during
a hold. The node's edge detector is cleared by the hold, and the FIFO's
overflow flag, which stands until clk_bb's run falls, is still high in the
first cycles of a reset of another domain. The hold term keeps such a reset
from setting OVERFLOW, as the interface requires. Once the hold is over the
flag has been cleared on the clk_bb side, so no edge is left to take. The
flop count and names of the node do not change.

F2. The table address stepped in the ``else if (table_request)`` branch of
the register write. A packet that runs on past TABLE_CMD carries its next
data byte in the cycle of the request, so the write strobe of that byte
took the branch and the address stayed. The step now has its own
statement.

F3. Sign-off's shift mode holds ``scan_en`` at 1, and ``scan_en`` drives the
test enable of all 56 data clock gates. A timer that passes no edge through
an ICG whose enable is a constant 1 leaves the 2,830 gated flops, and the
chain links out of them, untimed. The shift constraints of the gated design,
``constraints/gated/shift.sdc``, now hold the gates' SE pins at 0 and leave
the functional enable free, as the timing target script already did.

The sign-off command's own shift sessions on 1.4's layout did time those
flops. Its slack check, run on 1.4's layout with ``constraints/g12/shift.sdc``
and again with ``constraints/gated/shift.sdc``, gives the same endpoint counts
in the shift session at FF (22,815 setup, 22,810 hold) and the same worst
slacks in every shift session. The gated registers are among them, for
example ``u_chan_a.u_node.readback[5]`` (setup +9,632 ps into its SI from
``readback[53]``) and the chain link from ``u_chan_b.u_node.readback[26]``
into ``u_chan_b.u_plan.active_word[52]``'s SI (hold +14.1 ps at FF). Its
session reads a copy of the kit's sequential Liberty in which the ICG's
clock arc has no ``when`` condition. The fault holds for a timer that
reads the kit's Liberty, as the flow's shift scenes and a chip-level timer
with the hand-off's shift SDC do. A probe in OpenROAD's timer on 1.4's
layout with the kit's FF Liberty, outside the build, found no path to
``u_chan_b.u_node.readback[26]``'s D with ``constraints/g12/shift.sdc``, and
timed it with ``constraints/gated/shift.sdc`` (setup +9,327.7 ps), with a
warning on each gate that the constraint 0 differs from the propagated 1.
Release 1.5's flow scenes and hand-off SDC hold SE at 0.

Tests
-----

The bench's ``fifo`` run now goes on, after a power-on reset, with a sweep
of stops around a single DFE gap (twelve points from about 13 clk_dsm cycles
before the gap word's step to 35 after it) and around an overload clear of a
one-word playback loop (ten points). Once the event's step has left
``pulse_a``, STATUS must read GAP or OVERLOAD after the stop. The ``tables``
run goes on with a write and two reads that run on past TABLE_CMD, on both
channels, for the playback and band-plan tables, checked through TABLE_ADDR,
READBACK and a read-back of both words. The locked bench stays as it is.
The tests are ``fixes/test.patch``, and the bench keeps its twelve runs,
the most that sign-off's design check takes.

.. list-table::
   :header-rows: 1

   * - Run, clk_dsm period
     - 1.4's ring node
     - 1.5's ring node
     - Simulated
   * - ``fifo``, 0.8889 ns
     - FAIL, 8 errors: stopped 5 clk_dsm cycles after the gap word's step,
       STATUS 0x00 where GAP was expected
     - PASS, 86 checks
     - 27.7 us
   * - ``fifo``, 0.8333 ns
     - FAIL, 8 errors (first at a stop 0 cycles after the step)
     - PASS, 87 checks
     - 27.4 us
   * - ``tables``, 0.8889 ns
     - FAIL, 28 errors: TABLE_ADDR 0x2E1 after a playback write that ran
       on, 0x2E2 expected
     - PASS, 95 checks
     - 60.9 us
   * - ``tables``, 0.8333 ns
     - FAIL, 28 errors
     - PASS, 95 checks
     - 60.8 us

These runs were made in the simulator and in the sign-off command's bench
on patched copies outside the build, with the RTL patch of the first
attempt below, whose only difference is the overflow edge detector's reset
value. The other ten runs pass on the mended copy at 0.8333 ns. In the
sweep on 1.4's RTL, GAP is lost for stops 3, 6 and 10 clk_dsm cycles after
the step at 0.8889 ns and 0, 4, 7 and 11 at 0.8333 ns, and set from 14 on;
OVERLOAD is lost at 1 to 22 cycles and set from 25. The configuration
plants 1.4's status block and 1.4's address step in the 1.5 copy as faults
(``tests/cases/fixes_status_lost_at_stop.patch`` and
``fixes_table_address_held.patch``), and the sign-off's faults check must
see ``fifo`` and ``tables`` fail on them.

Not tested: the stop sweep on channel B, the sine table with packets that
run on, UNDERFLOW and OVERFLOW at a stop, and an overflow flag standing
across a reset of another domain, which the hold term covers by the
reasoning above.

First attempt: a new layout
---------------------------

The first attempt ran 1.4's flow from synthesis on the mended copy, with
the first RTL patch, which also reset the overflow edge detector to 1. The
ring node grew by 10 cells, but synthesis came out 901 cells larger
(73,283 against 72,382) with a different mapping all over the block, and
the layout had 80,872 cells against 79,689, SLVT on 1.2% of them. Timing
met (sign-off setup +13.2 ps, hold +9.3 ps), but power over the streaming
window was 98.834 mW against the goal of 98.231 mW and 1.4's 97.713 mW.
A change in the ring domain cannot justify another layout of the whole
block, so the release became an ECO on 1.4's routed database. The edge
detector's reset value went back to 0, which keeps every flop of 1.4 with
its name.

ECO on 1.4's database
---------------------

``eco/derive_patch.py``, 1.1's netlist patch, matches the cones of the 28
registers whose next state changes (four sticky bits and ten address bits
per node) from the synthesized netlist of the 1.5 copy into 1.4's routed
netlist. It learned to pass over the layout's free spares, whose outputs are
open and whose flops the synthesized netlist lacks (``--spare``). The
stages are 1.1's (``eco/edit.tcl``, ``route.tcl``, ``repair.tcl``,
``final.tcl``), run with the gated design's settings and the constraints of
``constraints/gated``.

::

    ECO patch: 0 new registers, 28 changed, 83 gates added, 28 pins moved,
      79 gates swept, 0 changed by a single term, 81 nets proved equal,
      4 candidates refused
    ECO: 122 fillers removed to make room
    ECO: new cells at most 2.5 um from their targets
    ECO: 189 nets with changed pins
    ECO: 0 violations left by the router
    ECO: 0 threshold swaps of new cells for setup, 12 hold buffers
    Final: 0 router check markers

The new cones left hold misses of up to 13.2 ps at the table address's D
pins in the flow's shift scene at FF, which two rounds of repair closed with
12 buffers. The 79 removed gates, hold buffers of 1.4's repair among them,
fed only the old cones. They are listed under ``frozen.except`` of the
configuration, which holds ports, pins, pin order, outline, placement and
clock tree to 1.4's DEF.

Sign-off
--------

The whole run of ``signoff/rueda_dtx_g12_fixes.toml`` with ``--record`` on
the ECO layout in the working build of 1ed4962 ended SIGNOFF PASS with 30
checks in 21 minutes and wrote the rows of ``runs/signoff.csv``. Its
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup, worst (func and capture at SS)
     - +11.1 ps
     - +11.1 ps, the same path
   * - Hold, worst (FF, every mode)
     - +8.2 ps
     - +8.2 ps, the same path
   * - Shift session at FF: setup and hold endpoints
     - 22,815 and 22,810
     - 22,815 and 22,810
   * - Power over the streaming window, TT (goal 98.231 mW)
     - 97.713 mW
     - 97.714 mW
   * - Cells added, removed, moved, resized; nets routed again
     -
     - 95, 79, 0, 0; 338
   * - Placed cells, wire
     - 79,689, 388,070 um
     - 79,705, 389,725 um
   * - Static drop, VSS
     -
     - 0.84%
   * - Coverage, lines and branches; mutants, all and control
     - 99.6%, 98.7%; 93.3%, 85.0%
     - 99.6%, 98.7%; 93.3%, 85.0%
   * - Faults caught
     - 9 of 9
     - 11 of 11

The shift session of 1.5 reads ``constraints/gated/shift.sdc`` and holds 61
case settings, the 56 gates' SE pins among them. The chain link out of the
read-back register, ``u_chan_b.u_node.readback[26]`` into
``u_chan_b.u_plan.active_word[52]``'s SI, is timed at +14.1 ps hold at FF as
in 1.4's session.

The faults check planted 1.4's status block and 1.4's address step into the
1.5 copy. The first failed the ``fifo`` run at a stop 0 clk_dsm cycles after
the gap word's step (STATUS 0x00 where 0x08 was expected) and the second the
``tables`` run at TABLE_ADDR 0x2E1 where 0x2E2 was expected. The other nine
faults were caught as on 1.4.

Clean clone
-----------

In a fresh clone of 5358364 with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff-fixes``
     - 1.4's layout and the ECO byte for byte as in the working build; every
       project check passed; sign-off 29 checks passed and ``record``
       failed, since the rows came in a later commit
     - 61 min
   * - ``make release-fixes``, the clone brought to 8db996d
     - SIGNOFF PASS, 30 checks, ``record`` 16 of 16
     - 22 min
   * - ``make fixes-handoff``
     - layouts of 1.0 to 1.3 and views of all six releases read back, 1.5's
       abstract equal to 1.4's and its shift SDC with the 56 test enables
       at 0
     - 30 min

The DEF, netlists, SPEF and synthesized netlists of 1.0 to 1.5, 1.1's and
1.5's netlist patches and 1.3's edits and spare map are byte-identical with
the working build, which built 1.2 to 1.4 from the make files of 5c743e7, so
the variables that 1.4's recipes gained change none of them. The GDS files
match once their date records are zeroed. The machine's used memory peaked
at 33.7 GB while this run, ``.ci/run`` and the project's checks shared it.
``.ci/run`` passed in a fresh clone of ce13122 with an empty HOME in 14.3
minutes.

Not checked, or thin
--------------------

- The controller check probes registers outside the gates, as for 1.4.
- No chip-level timing was run with the views of 1.5.
- The sign-off runs of 1.0 to 1.4 were not repeated. Their layouts were
  rebuilt byte for byte as above.
- The figures of the tests above come from copies built outside the make
  flow with the first RTL patch; the sign-off bench, coverage, mutants and
  faults ran on the make flow's copy with the final one.
