Design review
=============

The plan was read against the requirements before design work, and the
findings R1 onwards came from that reading. Each finding comes with the case
that fails, and the table keeps the fix and the test or run that now covers
it. A second reading of the plan added the cases C1 to C4, and a reading of
the finished block, its tests and its documents added D1 to D7. The output
polarity of release 1.1 was read against the requirements and the
specification before its RTL patch was written, and that reading added E1 to
E4. It also worked through the idle word in every held state, each domain's
reset alone with INVERT at 1, writes racing a start, plan switches, capture
requests on an inverted channel and the state after a scan test, and found
no other fault. That reading ran no simulation; E1 rests on a two-flop
timing run. The plan of the 1.2 GHz grade (release 1.2) was read in the same
way before its layout began, and that reading added G1 to G5. The plan of
the overload mute (release 1.3, a metal-only ECO on the grade's spares) was
read against the requirements, the specification and the grade's files
before its patches were written, and that reading added M1 to M5. The plan
of the clock gating (release 1.4, a new layout of the grade) was read in the
same way before its RTL patch was written, and that reading added K1 to K4.
Three faults of the finished release 1.4, two in the ring node and one in
the shift-mode constraints, added F1 to F3. Release 1.5 fixes all three in
1.4, and release 1.6 fixes F1 and F2 in 1.1, which has no clock gates.
Where a test is named it is a run of the top-level testbench (``+test=NAME``) or an
analysis of the reference model (``model/NAME.py``); the results are in the
run records and in the model document.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With all poles at the origin the fourth-order NTF has an out-of-band
       gain of ``(2 + |a|)^2``, 16 at offset 0, and an eight-level quantizer
       diverged within a few hundred samples below about 140 MHz.
     - high
     - Poles at radius 1/2. The notch zeros are unchanged and the peak gain
       falls to about 3.
     - ``model/stable_range.py`` (stable input range of each stage at 0 to
       200 MHz); bench runs ``offsets`` and ``overload``.
   * - R2
     - Look-ahead resonators add unit-circle poles outside the loop's reach. A
       plan switch left a tone that never decayed, and rounding of the state
       diverged.
     - high
     - No transfer-function look-ahead. The loop filter runs in direct form
       with one-cycle internal loops, and a persistent overload clears the
       loop-filter state.
     - ``model/plan_switch.py`` (states through plan switches over 10^6
       steps); bench run ``plan_switch``.
   * - R3
     - The interleave I, Q, -I, -Q sends Q one pulse bit after I, which leaves
       an image at -17 dBc for a tone at +200 MHz.
     - high
     - The alignment stage delays I by one eighth of a sample against Q, and
       the specification states the sign convention.
     - ``model/iq_image.py`` (-17.0 dBc without alignment, -58.1 dBc with
       it); bench run ``offsets`` compares the RTL with the model.
   * - R4
     - Both stages run at clk_dsm, so the single-bit stage sets the in-band
       noise, and the plan claimed the benefit of a cascade.
     - medium
     - No fix within the requirements. The claim is removed and the model
       document states the cascade's in-band noise.
     - ``model/inband_noise.py``.
   * - R5
     - Counting matched samples over the input window made samples still in
       flight at its end lower the throughput figure.
     - medium
     - Every sample of the window is compared after the pipeline drains, and
       the figure divides by the clk_bb cycles over which samples were
       accepted.
     - Bench run ``workload`` prints ``samples_per_kcycle``.
   * - R6
     - After one domain's reset the toggle crossings agree or disagree by the
       parity of earlier updates, so a channel keeps old settings or stops.
     - high
     - A reset of any domain clears both ends of every crossing and disables
       both channels until software enables them again.
     - Bench run ``resets``.
   * - R7
     - A packet straddling the release of ``rst_ring_n`` is parsed from its
       middle or passed on in part.
     - medium
     - After reset a node discards ``ring_in`` until one idle cycle.
     - Bench run ``ring``.
   * - R8
     - Sixteen chains within 10% need about 680 ring-domain flops of 12,000,
       and the ring domain first held 330 to 470.
     - high
     - The band-plan table, its switch logic, the read-back word and the
       status counters live in the ring domain. No logic is added to fill a
       chain; a remaining miss is listed with its counts.
     - Flop count by domain at each synthesis (840, then 698 once two
       redundant copies were removed); the chain check of
       ``scripts/check_layout.py`` on the stitched design.
   * - R9
     - A controller of five cells before the tree put the capture insertion
       at 420 to 525 ps against 420.
     - high
     - One AO22 output gate for bypass and switch, so the capture path is
       buffer, clock gate and one gate. Budget 130 ps to the controller output
       and 290 ps of tree.
     - ``make check-targets``: 119 to 140 ps to the controller output and
       315 to 341 ps in all at SS on the first routed layout.
   * - R10
     - In shift, scan_clk reaches the clk_bb flops through both controllers in
       about 570 ps, so a 420 ps cap in every mode fails.
     - medium
     - The 420 ps and 80 ps targets apply to the fast trees from their own
       pins in func and capture. In shift the trees keep their skew and
       scan_clk must meet hold at FF.
     - scan_clk latency report in shift at SS and FF; hold in shift at FF.
   * - R11
     - Setting the taps at synthesis against 50,000 cells ignores the SRAM
       hold buffers and the trees, which add about 5,000 cells.
     - medium
     - INTERP_TAPS is set against the estimated placed count and confirmed at
       the first placement. SRAM clock pins are placed on the tree to meet hold
       without buffer chains.
     - Placed cell count and hold buffers on macro inputs after the first
       placement.
   * - C1
     - A scan-side enable synchronized on scan_clk blocks the first shift
       pulse after each capture for the fast chains only, so they fall one
       bit behind the ring chain.
     - high
     - The scan side is enabled through a latch that is transparent while
       scan_clk is low, and scan_en changes only with scan_clk low.
     - ``make check-occ`` across shift, capture and shift again;
       ``make check-scan`` flushes every chain after captures.
   * - C2
     - A fast-domain reset of eight clk_dsm cycles falls between two clk_ring
       edges, so the ring keeps ENABLE and its toggles while the fast sides
       clear theirs.
     - high
     - Each domain latches its reset as a request (reset value one) that
       stays set until the ring domain has acknowledged it, and every domain
       keeps its crossings cleared until all requests are answered.
     - Bench run ``resets`` (short clk_dsm reset).
   * - C3
     - After a reset and a new enable, the notch coefficients are sent only on
       a plan switch, so the modulators run with cleared coefficients.
     - high
     - Every enable sends the selected plan to both fast domains, loads the
       coefficients before the first sample and starts both tags at 0.
     - Bench run ``resets`` (enable after reset, pulses against the model).
   * - C4
     - A ring read of the sine table meets the NCO, which reads it in every
       cycle, so either a sample or the read is corrupted.
     - medium
     - Reads of the playback and sine tables are refused while the channel is
       enabled, with READBACK_VALID cleared and REFUSED_READS counted.
     - Bench run ``tables``.
   * - D1
     - Every testbench run holds ``test_mode`` and ``scan_en`` at 0, so a
       controller fault that only shows in capture (a request flop's reset
       value, the polarity of a gate's clock, the functional enable of the
       output gate, the scan_en latch) passes the bench; four of the five
       mutants that survived over all modules were of this kind.
     - high
     - A run that enters capture from a running channel in the order the
       specification sets, gives capture requests, checks the pulse words
       against the model stepped by two per request, and returns to
       functional mode.
     - Bench run ``capture``; sign-off ``mutants``.
   * - D2
     - The controller simulation annotates unit delays, so its shortest
       phases hold by construction and say nothing about runts or duty at
       the switches of the routed layout.
     - medium
     - The simulation runs on SDF written from the layout's extracted
       parasitics at SS and at FF, probes each controller's output gate and
       leaf clock pins of both trees, and judges runts against the sinks'
       minimum pulse width.
     - ``make check-occ``; run records, "Controller pulses with the routed
       layout's delays".
   * - D3
     - Only the core was 1.6:1. The die of 235.872 x 149.040 um was 1.583:1,
       and chip integration places the die.
     - medium
     - A die of 238.464 x 149.040 um, exactly 1.6:1 on the row and M7 grids,
       with the core centred at 52% and wider east and west margins.
     - ``scripts/check_layout.py`` (die aspect, sizes, centring), seen to
       fail on the old layout and on ``break_layout.py narrow-die``.
   * - D4
     - The size section kept 31 interpolator taps because they balance the
       scan chains, but no shorter length had been tried; 23 taps meets the
       scan target with 3,876 fewer cells.
     - low
     - ``INTERP_TAPS`` is 23, the shortest accepted length that meets the
       scan target. The cell count and the locked cell ceiling are no longer
       listed as misses.
     - Trial syntheses at 19 to 31 taps (specification, size section);
       bench at 23 taps; ``scripts/check_layout.py`` (chains 664 to 716).
   * - D5
     - The README gave the skew at the port registers as the fast-tree skew,
       and its picture showed only wires, so the floorplan could not be read
       from it.
     - low
     - The tree skew and insertion over every register behind each
       controller, in func and capture at SS and FF, and a picture with the
       macros, both trees, the controllers and the domain boundary.
     - ``make check-targets``; ``make layout-image``.
   * - D6
     - The scan stitching moved a synchronizer's first stage off the end of
       a chain by one swap, so where two first stages met at the end one of
       them still closed the chain (the ring chain of the 23-tap layout).
       Two clk_bb chains of that layout also ended on registers that launch
       crossings (``load_a2``, ``command_readback``), so ``scan_out`` took
       their data with no qualifier, and the crossing analysis failed.
     - medium
     - The strip's last flop that is neither a first stage nor a crossing's
       launching register moves to the end of the chain.
     - ``scripts/check_layout.py`` on the stitched and the routed layout;
       sign-off ``crossings``.
   * - D7
     - A mutant of the alignment stage (bit 9 of the sum of the three
       partial products) survived, and the only argument that no input
       reaches it was a sentence on the carry of the rounding constant.
     - low
     - None in the design. The mutant replaces one bit of the finished
       40-bit sum ``S``, and the rounded value is ``(S + 2^15)[39:16]``,
       which equals ``S[39:16] + S[15]`` because the constant has zeros in
       bits 0 to 14. No bit below 15 of ``S`` reaches the output or its
       saturation, whatever the inputs.
     - ``model/rounding_bits.py`` (``make model-analysis``): an exhaustive
       count over every low half of the sum against the upper parts at
       which the rounding and the saturation can differ. No fault of bits 0
       to 14 changes the output, and every fault of bits 15 and 16 does.
   * - E1
     - The first plan took INVERT straight from ``u_node.invert`` on clk_ring
       into the polarity in force on clk_dsm, at the rise of the
       synchronized ENABLE. The released constraints bound ring data only
       towards clk_bb, and ring signals into clk_dsm only at synchronizer
       first stages, so the path is timed as if the clocks were synchronous:
       the clk_ring edge at 40,000 ps against the clk_dsm edge at
       40,000.5 ps. A two-flop path with no wire missed setup by 121 ps at
       SS in func, and the crossing analysis would find an unlisted
       crossing.
     - high
     - INVERT travels with the start. clk_bb takes it from the ring node
       where it takes SOURCE and LOOP (``u_bb_ctrl.load_invert``), and
       clk_dsm loads ``run_invert`` from it with both coefficient sets. Both
       steps fall under the released crossing constraints. No copy in the
       band-plan unit is needed, because CTRL writes are ignored while the
       start is in flight.
     - Sign-off ``slack`` in func and capture at SS and FF, and sign-off
       ``crossings``, on the ECO layout; bench run ``polarity`` (a start
       with 0x09 against the model).
   * - E2
     - The ECO puts ``u_node.invert`` and ``u_bb_ctrl.load_invert`` on scan
       chains. If either closed a chain, ``scan_out`` would take crossing
       data with no qualifier and the crossing analysis would fail, as in
       D6. The chain-end rule of the layout check takes its names from the
       released flow settings, which match neither register.
     - medium
     - The ECO splices every new flop into the middle of a chain of its own
       domain, never at its end, and the layout check of the ECO layout
       adds the new launching registers to the chain-end rule.
     - ``scripts/check_layout.py`` on the ECO layout; scan shift simulation
       of the ECO netlist; sign-off ``crossings``.
   * - E3
     - Release 1.0 stored CTRL bits 2 to 0 only: a write of 0x0B enabled the
       channel and read back 0x03. Software that sets bit 3 starts the
       channel inverted on 1.1, so "behaves exactly as 1.0" holds only for
       software that writes 0 there.
     - low
     - The interface states that CTRL bits 7 to 4 read 0 and ignore
       writes, and the release 1.1 section names bit 3 as the one change
       that 1.0 software can see.
     - Bench run ``polarity``: CTRL writes with spare bits set read back
       with bits 7 to 4 clear and the outputs at 0000 while disabled.
   * - E4
     - A channel started with 0x09 and then written 0x01 after BUSY has
       cleared reads CTRL = 0x01 while its outputs stay inverted. No
       register shows the polarity in force.
     - low
     - The interface states that CTRL bit 3 is the setting for the next
       enable, that the polarity in force cannot be read, and that software
       keeps its own record. A status bit was not added, to keep the ECO
       to what the requirement asks.
     - Bench run ``polarity``: a start with 0x09, then 0x01 after BUSY
       clears; CTRL reads 0x01 and the pulses stay inverted until the
       disable.
   * - G1
     - The chip balances the serializer's and the DFE's clocks to the
       block's published mean arrival at its registers (``clk_dsm`` 151.0 ps
       and ``clk_bb`` 135.2 ps at FF). A new tree that reaches the pulse
       flops 20 ps earlier takes 20 of the serializer's 30 ps of hold, and
       sign-off passes it, because the port budgets count from the block's
       own mean arrival. The frozen pins leave the supply pins out.
     - high
     - Each fast tree's mean arrival stays within 15 ps of release 1.1's at
       SS and FF (``clk_dsm`` 251.7 and 151.0 ps, ``clk_bb`` 225.0 and
       135.2 ps). The grade's abstract is compared with 1.1's, supply pins
       and M7 obstructions included.
     - ``make g12-checks`` (timing targets, failing outside the band) and
       the abstract comparison of ``make g12-handoff`` on the grade's
       layout.
   * - G2
     - The synchronizer, reset, Gray, capture and shift bounds were typed in
       as 888.9 and 1,777.8 ps. With only the clocks changed they would sit
       55.6 and 111.2 ps above one period at the grade, and no check compares
       a ``set_max_delay`` with the period.
     - high
     - Every period and every bound stated as one period comes from one
       file for each configuration (``constraints/periods.sdc`` and
       ``constraints/g12/periods.sdc``). The grade's limits also fix
       ``clk_dsm`` and ``clk_bb`` in shift and ``scan_clk`` in func, so its
       configuration adds no clock of its own.
     - Diff of the grade's constraints against the released ones in the
       grade's run record; sign-off ``sdc`` and ``exceptions``; the timing
       targets fail when the constraints' period differs from the
       configuration's.
   * - G3
     - Spare flops were planned for the ``clk_bb`` and ``clk_dsm`` regions
       only, while release 1.1 itself added ``clk_ring`` registers. Such a
       change would again need base layers.
     - medium
     - Spare clusters near each ring node hold ``clk_ring`` flops on the
       ring's tree. The spare-distance check fails when a register lies
       farther than the stated distance from a spare flop of its own domain.
     - ``scripts/check_spares.py`` on the grade's layout, and once on a
       copy without the ring spares, where it fails.
   * - G4
     - The locked drop limit of 3% is the chip's whole budget, while the
       integration notes give the block 1.5%. More SLVT and a faster clock
       raise the current, and an earlier grid reached 1.7% near the register
       files.
     - medium
     - The grade's limits hold the block's drop to 1.5% per rail.
     - Sign-off ``ir`` on the grade.
   * - G5
     - CI would run only the grade's lock, design and bench checks, so a
       constraint left at the old period, or one that matches nothing at the
       grade, stays green until a whole run.
     - medium
     - CI also runs the grade's flow through global placement and scan
       stitching, whose stages stop on constraints that match nothing, and
       sign-off's early checks on that placement.
     - The CI log (``make ci``).
   * - M1
     - The mute bit needs no bound in the SDC, but the crossings check names
       each launching register, and 1.1's entries name ``u_node.invert`` and
       ``u_bb_ctrl.load_invert``. The new launching registers are spare
       flops, so four crossings would be unlisted, and the layout check's
       pattern of crossing launches would let a chain end on one.
     - high
     - Qualified crossing entries for the four spare flops, named from the
       spare map with INVERT's reasons, and the same names in the layout
       check's pattern. ``mute/check_launches.py`` holds the configuration,
       the make file and the spare map to the same four names.
     - Sign-off ``crossings`` on ``rueda_dtx_g12-mute``; the layout check on
       the fix's DEF (``make mute-checks``).
   * - M2
     - The spare check fails on any spare input that is not tied within its
       cluster, and the layout check wants the chains to hold exactly the
       non-spare scan flops, so both reject every spare that the fix uses.
     - high
     - Both checks read the fix's spare map. A used spare counts as logic and
       a used flop must sit on a chain of its own domain; a free spare keeps
       the rules of 1.2.
     - ``make mute-checks``: both pass on the fix's DEF, and fail on copies
       with a used flop off its chain, a free spare untied and a spare gate
       taken out.
   * - M3
     - The two polarity faults patch ``build/eco/src``, which the new
       configuration does not read, so planted there they change nothing and
       the faults check fails.
     - medium
     - Copies of both faults aimed at ``build/mute/src``, applied without
       fuzz.
     - Sign-off ``faults`` on ``rueda_dtx_g12-mute``.
   * - M4
     - A whole sign-off run was killed for lack of memory beside another one
       (release 1.1's record). Four whole runs side by side would risk the
       same.
     - medium
     - Whole runs go in series unless their measured peak memory fits
       beside each other; the flow's thread counts stay pinned, and time and
       peak memory are recorded.
     - The run record of release 1.3 (peak memory of each whole run).
   * - M5
     - Software reads STATUS, the first overload clear mutes the channel and
       sets OVERLOAD, and software's next packet writes STATUS_CLEAR. STATUS
       would then read healthy for good while the outputs stay 0000.
     - medium
     - While a channel is muted, the mute joins the overload event of every
       status round, so OVERLOAD reads 1 again within one round after any
       STATUS_CLEAR.
     - Bench run ``mute`` (STATUS_CLEAR one ring cycle after the muting
       clear), and the faults that release the mute or hide it from STATUS.
   * - K1
     - The datapath gates opened only while the channel runs. When ENABLE
       is cleared, run falls and the next edges clear the alignment history
       and its valids, the playback phase and the mixer's valid pipe. A
       closed gate holds them, and the next start sends stale words into the
       FIFO. A reset of clk_dsm or clk_ring alone does the same through the
       reset hub's hold, which stops clk_bb without a clk_bb reset, and a
       gated mute flag would never clear.
     - high
     - Every enable is high in every cycle in which a register behind it
       would change in 1.3: each includes the domain's reset and the hub's
       hold, and the datapath gates stay open for 15 cycles after the last
       cycle that runs, holds a command or is in reset or hold.
     - ``make gated-equiv`` proves the register gates as enables against
       1.3 with 1.4's playback load; ``make check-gating`` counts every
       gate's edges per state; the locked bench on the gated RTL and
       netlists; the fault of an alignment gate shut at stop (``playback``
       run).
   * - K2
     - The sine table's gate opened when the channel runs or the table is
       written, but ring reads enable the macro too, while the channel is
       disabled. A read-back after a write then returns the word that the
       write edge left on the read port.
     - medium
     - Every SRAM gate opens on the macro's own registered chip enable,
       reads included.
     - ``make check-gating`` compares each macro gate's edges with its
       enable pin edge by edge; the fault of a sine gate without reads
       (``resets`` run).
   * - K3
     - The plan added a bench run that counts gated clock edges. The bench
       has twelve runs, the most that sign-off takes, and must not reach
       inside the block.
     - medium
     - No bench run for the gates. A netlist simulation of the project's own
       counts each gated clock's edges per state and fails on a copy with
       one gate held open and on one with a gate shut in reset.
     - ``make check-gating`` and ``make gating-faults``.
   * - K4
     - The power goal was set on the whole workload run, three quarters of
       which is ring loading with both channels off, so a patch that saved
       nothing while streaming would pass. Every start loaded playback, so
       two banks were read in every cycle of a DFE stream.
     - medium
     - Power is judged over the streaming window, the same for 1.3 and 1.4,
       with a goal of 85% of 1.3's figure. Playback is armed only at a start
       that selects it.
     - Sign-off ``power`` with the window on both layouts
       (``make power-window``, ``power-signoff-window``); the goal row of the
       configuration.
   * - F1
     - Channel A streams with one gap, and ENABLE = 0 is written so that
       the stop lands up to about 12 clk_dsm cycles after the step that uses
       the gap word left the port. The status round that carries GAP reaches
       the ring node after ENABLE has fallen, and the node recorded events
       only while ENABLE was set, so STATUS read 0x00. OVERLOAD was lost in
       the same way after an overload clear. Releases 1.0 to 1.4.
     - medium
     - The four sticky bits take every event that arrives, whether the
       channel is enabled or not, except while the reset hub holds the node.
       A FIFO overflow flag that stands when a hold begins is cleared on the
       clk_bb side during the hold, so no edge is left to take after it.
     - Bench run ``fifo`` (stops swept over the clk_dsm cycles around a gap
       word's step and around an overload clear), and the faults that put
       1.4's status block back into 1.5 and 1.1's into 1.6.
   * - F2
     - A write packet 0x03 0x0B 0x01 0xEE 0xA1 0x29 sends TABLE_CMD = 1 and
       runs on to three undefined addresses. The data byte after TABLE_CMD
       falls into the cycle in which the address steps, and the step was the
       else branch of the register write, so TABLE_ADDR stayed where it was
       and the next command wrote the same word. Reads that ran on did the
       same. Releases 1.0 to 1.4.
     - medium
     - The table address steps in its own statement, whatever byte the
       cycle carries.
     - Bench run ``tables`` (a write and two reads that run on, both
       channels, playback and band-plan tables), and the faults that put
       1.4's address step back into 1.5 and 1.1's into 1.6.
   * - F3
     - The shift constraints hold scan_en, and so the test enable of every
       data clock gate, at 1. A timer that passes no clock edge through a
       gate whose enable is a constant 1, as one reading the kit's Liberty
       does, leaves the 2,830 registers behind the gates untimed in shift.
       That holds for the flow's shift scenes and for the shift SDC of the
       hand-off. Sign-off's own shift sessions timed them.
     - medium
     - In the shift constraints of the gated design the gates' test enable
       is held at 0 with the functional enable free, which times the same
       cells and edges.
     - Sign-off ``slack`` in shift with ``constraints/gated/shift.sdc``
       (the same endpoints as before, run record "Release 1.5"); the
       hand-off's shift SDC.
