Integration notes
=================

Rueda-DTX is placed four times on the transmit chip, one block for each pair
of antennas. This page collects what the chip level must provide and what it
may rely on. Ports, registers and their behaviour are in the interface
document.

Views
-----

``make handoff`` writes the views that the chip level reads, from the routed
database and the committed constraints, into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with its cells and fill, streamed with the kit's layer map
   * - LEF
     - outline, pins on their edges and layers, obstructions, the M9 supply
       straps as pins; the reserved M7 tracks are left free
   * - Liberty
     - timing views at SS, TT and FF, each written in a session of its own
   * - Netlist and SPEF
     - the final netlist and its extracted parasitics per corner
   * - SDC
     - the constraints of each mode (func, shift, capture)

Figures that rest on the SRAM and register file models are estimates, because
the kit gives those macros typical views only; the block times them with a
10% derate.

Outline, pins and layers
------------------------

The block is a rectangle of 235.872 x 149.040 um (core 231.552 x
144.720 um), long sides north and south. The DFE inputs and
``clk_bb`` are on the west edge, the pulse outputs and ``clk_dsm`` on the east
edge, and the ring, scan and test pins with ``clk_ring`` and ``rst_ring_n`` on
the east part of the north edge. Channel A's pins are in the north half of
the west and east edges and channel B's in the south half.

The block routes signals on M2 to M7. Every third M7 track, counting from the
first track of the block's M7 grid (pitch 64 nm, vertical), is free over the
whole block for the chip's clock and bus routes, and nothing of the block
touches those tracks. M8 and M9 carry only power. The supply pins are the M9
straps (VDD and VSS, 1.6 um wide at a pitch of 10.8 um).

Clocks and resets
-----------------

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

The chip's clock trees end at the block's clock pins and should allow for
the block's own insertion, from the pin to the register clock pins. The
whole sign-off run of the final layout (run records, "Whole sign-off of the
final layout, and a rebuild from a clean checkout") measured these mean
arrivals at the registers in func mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_bb``
     - 230 ps
     - 170 ps
     - 137 ps
   * - ``clk_dsm``
     - 239 ps
     - 177 ps
     - 143 ps
   * - ``clk_ring``
     - 186 ps
     - 141 ps
     - 116 ps
   * - ``scan_clk`` (shift)
     - 301 ps
     - 224 ps
     - 181 ps

The worst hold slack inside the block in the same run is +8.8 ps at FF, so a
few picoseconds lost to the chip's clock uncertainty still leave it met.

The 2:1 lock keeps the FIFO level steady. A drift of more than 16 words (about
28 ns of phase) ends in an underflow or overflow, which stops the channel
until software disables and enables it again.

The resets are active low and may be asserted asynchronously. Each must last
at least two cycles of its own clock, and its release is synchronized inside
the block. A reset of any one domain disables both channels. After any reset
software must wait for STATUS.BUSY to clear, then load or check the tables
and enable the channels again.

Test
----

``test_mode`` is static: 0 in use, 1 in shift and capture. ``scan_en`` must
change only while ``scan_clk`` is low, must fall at least one ``scan_clk``
period before a capture request, and must rise only after both capture pulse
pairs have ended. A capture request is one ``scan_clk`` pulse with
``scan_en`` low; the block then gives two ``clk_bb`` pulses followed by two
``clk_dsm`` pulses, at their functional periods, while ``clk_bb`` and
``clk_dsm`` run. There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``,
each within one clock domain. Every scan flop has only an inverting output,
so every chain inverts at each stage; the stitched order is written by the
layout flow beside the netlist.

Power
-----

The block is fed over its M9 straps. The static drop limit of the
specification is 3% of the supply per rail, and the drops of the block and
of the chip grid above it add. We give the block half of it: its own drop,
fed at its M9 straps with 3 mW for each of the 14 SRAMs as the specification
counts, must stay within 1.5% of the supply, which leaves 1.5% for the chip's
grid and bumps down to the block's straps. The run records give the block's
measured drop.

Software
--------

The tables come up with unknown contents. Before the first enable, software
loads the quarter-wave sine table (256 rows), the band plans it needs and,
for playback, the playback table. Table writes and reads of the playback and
sine tables are refused while the channel is enabled. A band plan holds the
NCO word, phase offset, gain and the notch coefficient ``a`` for the same
offset, computed as the specification describes.
