Rueda-DTX specification
=======================

Rueda-DTX is one hard block of the radio-unit transmit chip. It holds two
identical transmit channels, A and B. Each channel takes a 562.5 MS/s complex
baseband stream, offsets it in frequency with a table-driven NCO, doubles its
rate with a half-band interpolator and turns I and Q into single-bit streams
with a cascade of a fourth-order 3-bit and a second-order single-bit bandpass
delta-sigma modulator. A quarter-rate mixer interleaves I, Q, -I and -Q into
four pulse bits per 1.125 GHz cycle, a 4.5 Gb/s stream per channel centred on
1.125 GHz. The block is implemented flat in ASAP7 as one level, ``rueda_dtx``.

The ports and the register ring are described in the interface document, and
the derivations of the floorplan, clock and power budgets are in the
implementation plan. This document is the reference for the RTL, the reference
model and the testbench. Every arithmetic step below is exact: the model and
the RTL must agree bit for bit.

Conventions
-----------

All numbers are two's complement unless marked unsigned. ``x >>> s`` is an
arithmetic shift right, which rounds towards minus infinity, and
``floor(x / 2^s)`` means the same. ``sat_w(x)`` clamps ``x`` to the range of a
``w``-bit signed number. ``Qm.f`` is a signed fixed-point number with ``m``
integer bits including the sign and ``f`` fractional bits.

Sample ``n`` of a channel is the ``n``-th sample taken after the channel has
started (``n = 0, 1, 2, ...``). Modulator step ``m`` is the ``m``-th clk_dsm
cycle after the modulators have started. Values with a negative index are
zero unless a start value is given.

Data flow of one channel
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Domain
     - Output per sample or step
   * - Source (DFE input or playback)
     - clk_bb
     - I and Q, 16 bits each, and the gap flag
   * - NCO and complex mixer with gain
     - clk_bb
     - I and Q, 22 bits
   * - I/Q alignment
     - clk_bb
     - I delayed by 5 1/8 samples, Q by 5 samples
   * - Two-clock FIFO
     - clk_bb to clk_dsm
     - 46-bit word, written every clk_bb cycle, read every second clk_dsm cycle
   * - Half-band interpolator
     - clk_dsm
     - one 22-bit I and Q value per step
   * - Fourth-order 3-bit modulator
     - clk_dsm
     - one level in {-7, -5, ..., 7} per step, for I and for Q
   * - Second-order single-bit modulator
     - clk_dsm
     - one bit per step, for I and for Q
   * - Quarter-rate mixer
     - clk_dsm
     - ``pulse_X[3:0]`` per step

A channel produces exactly one sample per clk_bb cycle while it runs, and the
modulators take exactly two steps per sample. clk_bb and clk_dsm are
frequency-locked at 2:1 with an unknown phase, so the FIFO level stays steady.

Source
------

The DFE source registers ``dfe_X_valid`` and ``dfe_X_data`` at the west edge.
``dfe_X_data[31:16]`` is I and ``[15:0]`` is Q, each Q1.15. In every clk_bb
cycle of a running channel the registered pair becomes one sample. A cycle
without valid gives the sample I = Q = 0 with the gap flag set.

The playback source replays the 1,024 64-bit words of the playback table
(2,048 samples). Word ``w`` holds two samples: bits ``[31:0]`` come first and
``[63:32]`` second, each in the DFE format. Word ``w`` lives in playback SRAM
``w[9:8]`` at row ``w[7:0]``. Playback starts at word ``PB_START`` and steps the
word address by one (modulo 1,024) until it has played word ``PB_END``. With
``LOOP`` set it then continues at ``PB_START``; without it every later sample is
zero with the gap flag set. Sample 0 of the channel is the first sample of word
``PB_START``, with no gap before it. Playback reads one word every second cycle.

NCO
---

The NCO holds a 24-bit phase accumulator. With ``FCW(n)`` the frequency word
and ``PHASE(n)`` the phase offset in force for sample ``n``::

    acc(0)     = 0
    acc(n + 1) = (acc(n) + FCW(n)) mod 2^24
    p(n)       = (acc(n)[23:14] + PHASE(n)) mod 1024

The accumulator keeps running through a plan switch, so the switch is phase
continuous apart from the change of phase offset. ``p[9:8]`` is the quadrant
and ``p[7:0]`` the row of the quarter-wave table. Row ``k`` of the table holds
a sine value in bits ``[31:16]`` and a cosine value in ``[15:0]``. Software
loads the table; the intended contents are
``round(32767 cos(2 pi k / 1024))`` and ``round(32767 sin(2 pi k / 1024))``,
but the datapath uses whatever the table holds. With ``C`` and ``S`` the table
values of row ``p[7:0]``, the folded cosine and sine are 17-bit values:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - c
     - s
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

Complex mixer and gain
----------------------

The mixer rotates the sample by ``-2 pi p / 1024``::

    mi = I c + Q s
    mq = Q c - I s
    ri = (mi + 2^14) >>> 15
    rq = (mq + 2^14) >>> 15
    oi = sat_22((ri GAIN + 8) >>> 4)
    oq = sat_22((rq GAIN + 8) >>> 4)

``GAIN`` is the plan's 10-bit unsigned gain (512 is unity). A full-scale input
at unity gain gives about 2^20, which the modulator sees as amplitude 4.

Sign convention. A positive frequency word ``FCW`` moves a baseband tone at
``f`` to ``f - FCW x 562.5 MHz / 2^24``, and the quarter-rate mixer places a
baseband tone at ``f`` on ``1.125 GHz - f``. A positive frequency word
therefore lands the signal above 1.125 GHz, at
``1.125 GHz + FCW x 562.5 MHz / 2^24``. The range of the block is
``|FCW| <= 5,965,232`` (200 MHz).

I/Q alignment
-------------

The quarter-rate mixer sends Q one pulse bit (222 ps) after I of the same
step. Without correction this leaves an image at the mirror frequency about
1.125 GHz, about -17 dBc for a tone at +200 MHz (the reference thesis, section
2.2.4, derives the image of quarter-rate upconversion). The alignment stage
delays I by one eighth of a sample more than Q::

    ai(n) = sat_22((sum_{j=0..11} H_j oi(n - j) + 2^15) >>> 16)
    aq(n) = oq(n - 5)

with the 12 fixed coefficients

``H = -58, 317, -947, 2338, -6055, 63343, 9049, -3633, 1728, -764, 268, -50``

(a Kaiser-windowed fractional delay of 5.125 samples, beta 5, sum 65,536).
The model gives the residual image in the section on model results.

FIFO
----

Word layout, 46 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45
     - gap flag
   * - 44
     - plan tag
   * - 43:22
     - I, ``ai(n)``
   * - 21:0
     - Q, ``aq(n)``

The gap flag and plan tag of word ``n`` are those of sample ``n - 5``, so
they travel with Q through the alignment stage. The FIFO is the 32x46
two-clock register file. The write side writes word
``n`` in every clk_bb cycle of a running channel. The read side starts once its
view of the level reaches 16 and then reads one word every second clk_dsm cycle
without gaps. Binary pointers of 6 bits cross as Gray codes through two-flop
synchronizers. A write into a full FIFO sets the sticky OVERFLOW bit and a read
from an empty FIFO sets the sticky UNDERFLOW bit; after either, that side stops
and the channel must be disabled and enabled again. Each side holds its pointer
at zero while its channel is not running and while the reset hub holds its
domain.

Half-band interpolator
----------------------

The interpolator doubles the rate of I and Q. With ``x(n)`` the 22-bit values
read from the FIFO, ``K = (INTERP_TAPS + 1) / 4`` and the coefficients ``G_i``
of the table below, step ``m`` of the modulators gets::

    z(2n)     = x(n - K)
    z(2n + 1) = sat_22((sum_{i=1..K} G_i (x(n - K + i) + x(n - K + 1 - i)) + 2^15) >>> 16)

Phase 0 is the delayed input (the half-band's centre tap of 1/2 times the
interpolation gain of 2) and phase 1 a symmetric FIR of ``2K`` taps. The
coefficients are a Kaiser-windowed half-band, rounded to 16 fractional bits,
with ``G_1`` adjusted so that every set sums to 32,768 (unity gain at DC).
``INTERP_TAPS`` is a parameter of ``dtx_channel`` in {19, 23, 27, 31, 35, 39,
43}; the stop-band column is the worst gain from 362.5 MHz to 562.5 MHz, which
is where the image of a signal at up to 200 MHz falls.

.. list-table::
   :header-rows: 1

   * - Taps
     - K
     - G_1 ... G_K
     - Stop band
   * - 19
     - 5
     - 40867, -11594, 4917, -1930, 508
     - -47.5 dB
   * - 23
     - 6
     - 40996, -11859, 5285, -2317, 837, -174
     - -52.9 dB
   * - 27
     - 7
     - 41088, -12081, 5593, -2641, 1113, -364, 60
     - -59.2 dB
   * - 31
     - 8
     - 41145, -12264, 5849, -2914, 1351, -536, 158, -21
     - -68.5 dB
   * - 35
     - 9
     - 41205, -12416, 6063, -3145, 1559, -693, 257, -69, 7
     - -76.3 dB
   * - 39
     - 10
     - 41261, -12582, 6300, -3404, 1796, -878, 379, -135, 34, -3
     - -84.0 dB
   * - 43
     - 11
     - 41298, -12683, 6446, -3568, 1953, -1008, 473, -193, 64, -15, 1
     - -92.6 dB

The plan tag of ``x(n)`` travels with phase 0, so ``z(2n)`` carries the tag
of ``x(n - K)``.

Notch coefficient
-----------------

Both modulators are notched at the offset ``f`` with
``a = -2 cos(2 pi f / 1.125 GHz)``. The plan word holds ``a`` as a 20-bit
Q2.18 number, so software keeps full precision. When the clk_bb side applies a
plan it forms the two coefficients that the modulators use::

    A  = sat_14((a20 + 32) >>> 6)          Q2.12, a = A / 4096
    A2 = (A A + 2048) >>> 12               unsigned 15 bits, a^2 = A2 / 4096

The clk_dsm side never multiplies two variables. Every product of a state by
``A`` or ``A2`` is a sum of shifted copies selected by the coefficient's
radix-4 signed digits, which are decoded when the coefficients are loaded.
Products with an output level use per-plan constants, selected by the level.

Below, ``mul(x, C) = floor(x C / 4096)`` for a state ``x`` and a coefficient
``C`` in {A, A2}. Modulator states are Q.10 integers (the value times 1,024).

Fourth-order 3-bit modulator
----------------------------

The noise transfer function is

    NTF4(z) = (1 + a z^-1 + z^-2)^2 / (1 + (a/2) z^-1 + z^-2 / 4)^2

Its zeros are the tunable notch of the reference thesis (section 5.2.2), taken
twice. The poles at radius 1/2 bound the gain outside the band near 3, which
an eight-level quantizer can absorb at every offset from 0 to 200 MHz. With
``N(z) = 1 + n1 z^-1 + ... + n4 z^-4`` and ``D(z)`` the numerator and
denominator, the loop filter ``(D - N) / N`` has the coefficients::

    n1 = 2a,    n2 = a^2 + 2,          n3 = 2a,    n4 = 1
    m1 = -a,    m2 = -(3a^2/4 + 3/2),  m3 = -7a/4, m4 = -15/16

and runs in direct form on the error ``r = u - y``. The quantizer input is
``v = u + x1`` with ``x1 = (D - N) / N applied to r``. Only the term
``-m1 y(m - 1) = a y(m - 1)`` of ``x1(m)`` depends on the last output, so the
rest is computed a step ahead into the register ``X1H``.

Input, Q4.10 in 14 bits::

    u(m) = z(m) >>> 8

State at start and after an overload clear::

    X1H = 0, x1(m-1) = x1(m-2) = x1(m-3) = 0,
    u(m-1) = u(m-2) = u(m-3) = 0, y(m-1) = y(m-2) = y(m-3) = +1

Step ``m``, with ``Y = y(m - 1)``::

    K1(Y)    = floor(A Y / 4)
    x1(m)    = X1H + K1(Y)
    s        = sat_12((u(m) + X1H) >>> 4)
    k        = K1(Y) >>> 4
    vq       = s + k                                  (the 12-bit add)
    y(m)     = clamp(2 floor(vq / 128) + 1, -7, +7)
    over(m)  = (vq >= 512) or (vq < -512)

    G(Y)     = floor(5 A2 Y / 16) - 1536 Y
    r2       = u(m-2) - 1024 y(m-2)
    r3       = u(m-3) - 1024 y(m-3)
    X1H'     = - mul(u(m), A)
               - floor(3 mul(u(m-1), A2) / 4) - floor(3 u(m-1) / 2)
               - floor(7 mul(r2, A) / 4)
               - floor(15 r3 / 16)
               - 2 mul(X1H, A)
               - G(Y)
               - mul(x1(m-1), A2) - 2 x1(m-1)
               - 2 mul(x1(m-2), A)
               - x1(m-3)

``X1H'`` is ``X1H`` for step ``m + 1``. ``X1H``, ``x1`` and the sum that
forms ``X1H'`` are 16-bit registers that wrap. The sum ``u(m) + X1H`` inside
``s`` is formed exactly, before the shift and the saturation. The loop that limits the clock is the quantizer
loop: from the ``y`` register through the selection of ``K1(Y)`` (one of eight
per-plan constants), the 12-bit add and the decision back to ``y``. The
``X1H`` update is a second one-cycle loop with one product of ``X1H``.

Second-order single-bit modulator
---------------------------------

The second stage takes the 3-bit stream as its input and has the noise
transfer function ``NTF2(z) = 1 + a z^-1 + z^-2``, the reference thesis's
second-order notch (section 5.2.2). Its output levels are ``+-16`` in the
units of the first stage, so its input never exceeds 7/16 of full scale. The
loop filter is ``(1 - NTF2) / NTF2`` in direct form.

Input, step ``m``::

    w(m) = 1024 y(m)

State at start and after an overload clear::

    XH = 0, x(m-1) = 0, w(m-1) = 0, b(m-1) = +16

Step ``m``, with ``B = b(m - 1)`` in {+16, -16}::

    K2(B)    = floor(A B / 4)
    x(m)     = XH + K2(B)
    s        = sat_12((w(m) + XH) >>> 6)
    k        = K2(B) >>> 6
    vq       = s + k                                  (the 12-bit add)
    b(m)     = +16 if vq >= 0 else -16
    over(m)  = (vq >= 1024) or (vq < -1024)

    XH'      = - mul(w(m), A) - w(m-1) + 1024 B - mul(XH, A)
               - floor(A2 B / 4) - x(m-1)

``XH``, ``x`` and the sum that forms ``XH'`` are 18-bit registers that wrap.
The sum ``w(m) + XH`` inside ``s`` is formed exactly. The feedback
select is plus or minus one per-plan constant.

Overload
--------

Each stage keeps an overload count. A step with ``over(m)`` set adds one, and
a step without it takes one away unless the count is zero. When the count
reaches 64 in step ``m``, the stage's state is set to its start values after
step ``m`` (its output for step ``m`` stands), the count returns to zero and
the sticky status bit OVERLOAD is set. The two stages and the I and Q paths
count apart.

A count of steps in a row would never fire, because an unstable loop swings
through the quantizer's range and drops out of overload every few dozen
steps. The model found no run of more than 38 steps in a row, while the
up-and-down count flagged every unstable run of the fourth-order stage and no
stable one.

Quarter-rate mixer
------------------

With ``bi(m)`` and ``bq(m)`` the single-bit outputs of the I and Q paths
(1 for +16)::

    pulse_X[3:0] = {~bq(m), ~bi(m), bq(m), bi(m)}

Bit 0 is sent first, so the serial order is I, Q, -I, -Q
(the reference thesis, section 7.3.1). While a channel does not run its
pulse outputs are 0000, a value that a running channel never produces. The
outputs are registered at the east edge.

Output polarity
---------------

Release 1.1 adds an output polarity to each channel, INVERT (``CTRL[3]``).
The path from a channel's pulse outputs to its antenna (serializer, PA driver
and a differential pair on the board) may invert the signal, and the array's
phase calibration corrects that per channel. While a channel runs with INVERT
in force at 1, each of its four pulse bits is the complement of the bit that
INVERT at 0 gives for the same input::

    pulse_X[3:0] = {bq(m), bi(m), ~bq(m), ~bi(m)}

This is the word of the previous section with its two halves exchanged, and
the RF output is negated. With INVERT at 0 the block behaves exactly as
release 1.0, bit for bit.

INVERT never acts on an idle channel. In every state in which release 1.0
holds a channel's outputs at 0000 (disabled, starting, stopped by an
underflow or overflow, in or after a reset of any domain) they read 0000
whatever INVERT holds, because an inverted idle word would drive the PA.

INVERT takes effect at the next enable, as the other settings do. The ring
node stores it with the rest of CTRL. At a start, clk_bb takes it from the
node together with the start command, as it takes SOURCE and LOOP, and holds
it beside the start's notch coefficients. clk_dsm copies it into the
channel's polarity in force when it loads both coefficient sets, before the
first sample reaches the FIFO. The polarity in force then holds until the
next start, so a running stream never changes polarity. For example:

* a CTRL write of 0x09 to a disabled channel starts it inverted;
* a CTRL write of 0x09 to a channel that runs with INVERT at 0 stores
  INVERT, which reads back as 1 at once, but the outputs stay as they are
  until the channel has been disabled and enabled again;
* a CTRL write while BUSY is ignored as a whole, INVERT included;
* plan switches, STATUS_CLEAR, table commands and a stop by an underflow or
  overflow leave both INVERT and the polarity in force unchanged.

INVERT crosses the domains by the start's own handshakes, so it needs no
path and no constraint of its own. CTRL writes are ignored while BUSY, and a
start keeps BUSY set from the cycle after the enabling write until its
acknowledgement, so INVERT is held while clk_bb takes it. clk_bb changes its
copy only at the next start, which waits for clk_dsm's acknowledgement of the
load, so the copy is held while clk_dsm takes it.

A ring reset returns INVERT to 0. A clk_bb or clk_dsm reset leaves it
unchanged, as it leaves the other ring registers, so the next enable uses the
stored value. The polarity in force is cleared by the clk_dsm reset and while
the reset hub is busy, which cannot be seen at the outputs because the
channel is then disabled. Both registers are scan flops on chains of their
own domains, and the resets that end a scan test return INVERT to 0.

Overload mute
-------------

Release 1.3 adds an overload mute to each channel, OVERLOAD_MUTE
(``CTRL[4]``). A stage whose overload count reaches 64 returns to its start
state and runs on, and the unstable run before the restart and the restart
itself reach the PA as energy outside the band. With OVERLOAD_MUTE in force
at 1, the channel falls silent at its first overload instead and stays silent
until software has looked at it and restarted it.

While a channel runs with OVERLOAD_MUTE in force at 1, the first overload
clear of any of its four stages (either stage, I or Q) mutes the channel.
Counted in clk_dsm cycles, if a stage's count reaches 64 in the step whose
output leaves that stage on rising edge ``e`` (the edge that also loads the
stage's start values), the channel's muted flag is set on edge ``e + 1`` and
the pulse outputs read 0000 from edge ``e + 2`` on. With a step on every
cycle this is:

* an overload of a second-order stage in step ``m`` mutes the word of step
  ``m + 1`` and every later one (the word of step ``m`` leaves as in
  release 1.2);
* an overload of a fourth-order stage in step ``m``, whose bit leaves the
  second-order stage three cycles after its level, mutes from the word of
  step ``m - 2`` on, since two newer steps are already in the second stage.

The pulse outputs then read 0000 until the channel is disabled or a reset of
any domain, and the muted word is never inverted, since 0000 is the idle
word. The modulators, FIFO, NCO and RUNNING go on exactly as in
release 1.2: the stages keep counting and restarting, and later overload
clears change nothing. A muted channel is unmuted at its next start, when
run falls and rises again.

A mute stays visible to software. While a channel is muted, the muted flag
joins the overload event of every status round on the existing handshake, so
STATUS.OVERLOAD reads 1 again within one status round after any
STATUS_CLEAR; it cannot be cleared while the mute lasts. A STATUS_CLEAR that
lands after the mute's first overload report and before software has read it
therefore never leaves a silent channel that reads as healthy. STATUS[7]
stays 0. STATUS_CLEAR, plan switches and table commands leave a muted
channel muted.

OVERLOAD_MUTE is carried exactly as INVERT: it takes effect at the next
enable, stored in the ring node with the rest of CTRL, taken by clk_bb with
the start command, and copied by clk_dsm into the mute in force when it
loads both coefficient sets. A CTRL write while BUSY is ignored as a whole,
OVERLOAD_MUTE included. It needs no path and no constraint of its own; the
crossing entries of its two launching registers have INVERT's reasons. A
ring reset returns it to 0, a clk_bb or clk_dsm reset leaves it. The mute in
force is cleared by the clk_dsm reset and while the reset hub is busy.

With OVERLOAD_MUTE at 0, or in force at 1 with no overload clear, the block
behaves exactly as release 1.2, bit for bit. Bits 7 to 5 of CTRL read 0.

Band plans
----------

A band plan is one 64-bit word of the band-plan table (128 words, 128x64 SRAM
in the clk_ring domain):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - FCW, frequency word, signed
   * - 39:30
     - PHASE, phase offset, unsigned (1024 = one turn)
   * - 29:20
     - GAIN, unsigned (512 = unity)
   * - 19:0
     - a, notch coefficient, Q2.18

Software computes ``a`` from the same offset as FCW, so that the notch sits on
the signal.

The plan in force is applied in two places. The clk_bb side applies FCW, PHASE
and GAIN at a sample boundary, and the first sample computed with them carries
a toggled plan tag. The clk_dsm side holds two coefficient sets, the active one
and a pending one. A new pair ``A``, ``A2`` is delivered to the pending set
before the tag toggles, and the active set takes it over at step
``m = 2 (t + K)``, where ``t`` is the first FIFO word with the new tag, so at
the step whose phase-0 value is ``z(2 (t + K)) = x(t)``. Every quantity of step ``m``
(``K1``, ``G``, products and ``y``) uses the set in force at step ``m``, in
both stages.

A plan switch runs as follows:

1. Software writes PLAN_INDEX and then PLAN_SWITCH while the channel runs.
2. The ring domain reads the plan from the table, updates ACTIVE_WORD and
   ACTIVE_PLAN, and hands the word to clk_bb (held data and a request).
3. clk_bb forms ``A`` and ``A2`` and hands them to clk_dsm (held data and a
   request). clk_dsm loads them into the pending set and acknowledges, but
   only once any earlier pending set has taken over in both stages, so two
   switches can never overwrite one pending set.
4. On the acknowledgement clk_bb applies FCW, PHASE and GAIN from the next
   sample on and gives that sample and every later one the toggled tag. It
   then acknowledges to the ring domain, which clears BUSY.

A switch request while BUSY is set is ignored, so two switches never overlap
and the tag toggles once per switch.

Every crossing of settings, plans, coefficients and table words between the
domains is a four-phase handshake: the sender holds the data and raises a
request, the receiver takes the data once it sees the request through a
two-flop synchronizer and raises an acknowledgement, and both return to zero
in turn. A toggle would serve in normal operation, but a reset that clears
the toggle on one side reads as a new command on the other, while a
four-phase handshake that a reset cuts can only end, never start.

Channel start and stop
----------------------

Writing ENABLE = 1 starts the channel. The ring domain reads plan PLAN_INDEX
and hands it over with the settings (SOURCE, LOOP, PB_START, PB_END) exactly as
in a plan switch. clk_dsm loads the coefficients straight into both sets,
clk_bb applies FCW, PHASE and GAIN, clears the NCO accumulator, the alignment
and interpolator history, and starts with sample 0 and tag 0. clk_dsm starts
step 0 when the FIFO level reaches 16, with tag 0 in force and both modulators
at their start values. Every enable therefore starts from the selected plan,
whatever plans or resets came before.

A start uses PLAN_INDEX, PB_START and PB_END as they stand at the enabling
write. These registers are not blocked by BUSY, so a later write, in the
same packet too, acts at the next start (PLAN_INDEX also at the next
switch).

Writing ENABLE = 0 stops the channel. Both sides stop at their next cycle,
flush the FIFO and hold the pulse outputs at 0000. Settings written while a
channel runs take effect at its next enable.

Table access
------------

Software loads the playback, sine and band-plan tables through the ring. A
table write is staged as a whole 64-bit word in the ring node and handed to the
table's domain. Writes are accepted only while the channel is disabled; a write
to an enabled channel's table is dropped and counted in DROPPED_WRITES. Reads
of the playback and sine tables are accepted only while the channel is
disabled, because the running channel reads them in every cycle; a refused
read clears READBACK_VALID and is counted in REFUSED_READS. Reads of the
band-plan table are accepted at any time. The ring node serves one table
command at a time; a command while BUSY is set is dropped and counted as
above.

Resets
------

The three resets ``rst_bb_n``, ``rst_dsm_n`` and ``rst_ring_n`` are active low
at the ports. Each is synchronized into its own domain by two flops and used as
a synchronous reset, because ASAP7 scan flops have no asynchronous reset. A
reset must last at least two cycles of its own clock; a shorter one may be
missed.

A reset of any one domain, however short compared with the other clocks,
disables both channels and clears every crossing:

1. The reset hub of the domain holds a request register whose reset value is
   one. It stays set after the reset ends.
2. The clk_ring side of the hub sees the request through a synchronizer,
   clears ENABLE of both channels and acknowledges. A ring reset sets the
   ring's own request in the same way.
3. The request clears when the acknowledgement arrives, and the hub releases
   once every request and acknowledgement is low again. A reset that ends
   while its own domain still sees the hub busy is covered by that hold: its
   request clears at once, and BUSY may clear with the earlier reset's
   handshake.
4. While the hub is busy every domain holds its crossing logic cleared: both
   ends of every handshake, both FIFO pointers, and the fast sides'
   settings copies. STATUS.BUSY reads 1 and ENABLE writes are ignored.

A channel resumes only when software enables it again, after BUSY has
cleared, so the result never depends on transfers made before the reset. No
port accepts a transfer while the logic behind it is in reset: the DFE inputs
are ignored while a channel does not run, the pulse outputs read 0000, and a
ring node discards ``ring_in`` after its reset until it has seen one idle cycle.

In capture mode a domain sees its clock only at the capture pulses, two per
request in clk_bb and clk_dsm and one in the ring domain, and a reset is taken
at those pulses. A reset held low over a whole request (two requests for
``rst_ring_n``) therefore meets the two-cycle rule, and the steps above run
over the requests that follow. For example, with ``rst_dsm_n`` low from before
request ``r`` the pulse outputs read 0000 from the first clk_dsm pulse of
request ``r + 1``, and a few requests later BUSY has cleared and ENABLE reads
0 in both channels. Such a reset does not replace the resets that end a scan
test, which are described in the next section.

Modes and clock controllers
---------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flops
   * - func
     - 0
     - 0
     - clk_dsm, clk_bb, clk_ring
   * - shift
     - 1
     - 1
     - scan_clk on every flop
   * - capture
     - 1
     - 0
     - two clk_bb pulses, then two clk_dsm pulses, per request; ring flops on scan_clk

Each fast domain has its own clock controller (``occ_bb``, ``occ_dsm``) at its
clock pin. The output gate is one AO22 cell: one side passes the functional
clock through an integrated clock gate, the other passes scan_clk. In func
mode the clock gate is held open, so the functional clock passes through the
input buffer, the clock gate and the AO22. In shift the scan side is enabled
by ``test_mode``, by ``scan_en`` directly, and by ``scan_en`` through a latch
that is transparent while scan_clk is low, and the functional side is closed.
Case analysis on the ports alone therefore fixes the clock in every mode, and
the latch keeps the scan side from changing while scan_clk is high.

A capture request is one scan_clk pulse with scan_en low. Its rising edge
toggles a request flop on scan_clk, which the clk_bb controller synchronizes;
the controller then opens its clock gate for exactly two functional cycles and
reports done by a toggle. The clk_dsm controller synchronizes that toggle and
gives its own two pulses. The controllers' own flops run on the ungated
functional clocks and are not scan flops. The ring flops take scan_clk through
a static clock mux whenever ``test_mode`` is 1, so they capture on the request
pulse itself, before either pair.

Each request gives the clk_bb domain exactly two cycles and then the clk_dsm
domain exactly two, each pair at the functional period, and the ring domain
one cycle. Both pairs have ended 20 ns after the rising edge of the request.
The pulse outputs change only at the clk_dsm pulses, so a running channel's
output advances by exactly two steps per request and holds in between. Note
that a request writes two words into a running channel's FIFO and reads one.
The level therefore rises by one word per request, and a long capture sequence
makes the write side overflow and stop, after which the read side empties the
FIFO and stops on an underflow, with both sticky bits set as in func mode.

scan_en must change only while scan_clk is low, must fall at least one scan_clk
period before a capture request and must rise only after both pulse pairs have
ended. A new request must also wait until both pairs of the previous one have
ended, so requests are at least 20 ns apart. With these rules every scan
chain, fast or ring, shifts on every scan_clk pulse, and no runt pulse reaches
a tree when the mode changes.

test_mode changes only while scan_en, scan_clk and clk_ring are all low,
because the ring's clock mux has no glitch guard. scan_clk is held low from
one scan_clk period before the rise, so that no pulse near it is taken as a
request. The functional clocks stop within one cycle of the rise, and the
first request may follow one scan_clk period later. test_mode falls no earlier
than 20 ns after the last request.

A scan test leaves every flop with whatever the last shift or capture put into
it. The table macros are clocked in shift as well, with enables from flops
that are being shifted, so the tables may have changed too. After test mode
all three resets are applied together, each for at least two cycles of its
own clock, and the tables are loaded again. The block then starts as after
power-on, with both channels disabled, every register at its reset value and
the pulse outputs at 0000. This holds for a capture sequence without shifts
as well, because it leaves each running channel's FIFO one word fuller per
request.

Scan
----

Every flop except the controllers' own is a scan flop. There are 16 chains,
each within one domain, with lengths within 10% of each other. No chain ends
on a synchronizer's first stage. The only clock gates are the controllers'
own, and their test enable is tied low, because with scan_en on it a gate
would stand open at the fall of scan_en and could pass a high phase of the
functional clock as a runt.

The RTL has no scan multiplexers, so in RTL simulation a shift pulse would be
one functional cycle of every domain. The testbench therefore makes capture
requests only, never a shift pulse, and the chains are tested on the stitched
netlist.

RTL freeze
==========

The RTL was frozen at commit 12b0b16, once the routed layout passed the
sign-off command's timing and layout groups and the testbench covered 98.9%
of the RTL's lines and 97.5% of its branches. A later change of ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit message. One change followed, for the review finding D4:
``INTERP_TAPS`` went from 31 to 23 (commit 25b0e9d), as the size section
explains.

Release 1.1
===========

Release 1.1 adds the output polarity of the section of that name as a
functional ECO on the routed database of release 1.0, which stays buildable
exactly as released. ``rtl/``, ``constraints/`` and ``flow/`` keep release
1.0. The RTL change and the testbench change are patches in ``eco/`` that
make applies to a copy under ``build/eco/src``, and that copy, synthesized
with the frozen settings, is the reference for equivalence. The ECO stage
adds the cells that the change needs to the 1.0 database, in gaps opened by
removing fillers near their loads, hangs the new flops on a leaf of their
domain's tree and on a scan chain of their domain, routes incrementally and
refills the rows. Release 1.1 has its own sign-off configuration,
``rueda_dtx-polarity``, with the same limits as 1.0 and a frozen table on the
1.0 database.

CTRL bit 3 is the one change that release 1.0 software can see. On 1.0 it
was not stored and read 0, so software written for 1.0 must write 0 to it.
The chains that hold the new flops grow by one flop each, so scan patterns
of 1.0 do not apply to 1.1.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Change
   * - ``u_chan_X.u_node.invert``
     - clk_ring
     - new: INVERT, written with the rest of CTRL while not BUSY, reset by
       the ring reset
   * - ``u_chan_X.u_node.ring_out``
     - clk_ring
     - a read of CTRL returns INVERT in bit 3
   * - ``u_chan_X.u_bb_ctrl.load_invert``
     - clk_bb
     - new: INVERT taken with a start command, where SOURCE and LOOP are
       taken, cleared by the clk_bb reset and the hub's hold
   * - ``u_chan_X.u_dsm_ctrl.run_invert``
     - clk_dsm
     - new: the polarity in force, loaded from ``load_invert`` with both
       coefficient sets at a start, cleared by the clk_dsm reset and the
       hub's hold
   * - ``u_chan_X.u_out.pulse``
     - clk_dsm
     - the two halves of the word are exchanged while ``run_invert`` is 1;
       the idle word stays 0000

Release 1.3
===========

Release 1.3 adds the overload mute of the section of that name as a
metal-only ECO on the routed database of release 1.2, the 1.2 GHz grade.
Every cell of the change is a spare cell of release 1.2, released from its
ties by metal; no cell is added, removed, moved or resized, and the base
layers of 1.2 are reused. ``rtl/``, ``constraints/``, ``flow/`` and the
patches of release 1.1 stay as they are; the RTL change and the testbench
change of 1.3 are patches in ``mute/``, applied after 1.1's to a copy under
``build/mute/src``, whose synthesis at the grade's clocks is the reference
for equivalence. Release 1.3 has its own sign-off configuration,
``rueda_dtx_g12-mute``, with the grade's limits and a frozen table on the
1.2 database.

CTRL bit 4 is the one change that software of 1.2 can see. On 1.2 it was
not stored and read 0, so software written for 1.2 must write 0 to it. The
chains that take the new flops grow by one flop each, so scan patterns of
1.2 do not apply to 1.3.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Change
   * - ``u_chan_X.u_node.overload_mute``
     - clk_ring
     - new: OVERLOAD_MUTE, written with the rest of CTRL while not BUSY,
       reset by the ring reset
   * - ``u_chan_X.u_node.ring_out``
     - clk_ring
     - a read of CTRL returns OVERLOAD_MUTE in bit 4
   * - ``u_chan_X.u_bb_ctrl.load_mute``
     - clk_bb
     - new: OVERLOAD_MUTE taken with a start command, cleared by the clk_bb
       reset and the hub's hold
   * - ``u_chan_X.u_dsm_ctrl.run_mute``
     - clk_dsm
     - new: the mute in force, loaded from ``load_mute`` with both
       coefficient sets at a start, cleared by the clk_dsm reset and the
       hub's hold
   * - ``u_chan_X.u_dsm_ctrl.muted``
     - clk_dsm
     - new: set one cycle after an overload clear while ``run_mute`` is 1,
       cleared one cycle after run falls; it has no reset of its own,
       because every reset and hold clears run
   * - ``u_chan_X.u_dsm_ctrl.status_pending``
     - clk_dsm
     - the overload event is set in every cycle while ``muted`` is 1
   * - ``u_chan_X.u_out.pulse``
     - clk_dsm
     - the word is 0000 while ``muted`` is 1

In the layout the new registers are spare flops, and each keeps the name of
its spare cell; the spare map of the run record gives the register that each
spare plays.

Release 1.4
===========

Release 1.4 is a new layout of the 1.2 GHz grade with release 1.3's function
and clock gates on what is idle. It drops into 1.3's place in the chip: the
outline, pins, pin order, supply pins, clocks, published mean arrivals and
spare plan are 1.3's, and the interface gains no register. The RTL is 1.3's
copy with two patches in ``gated/``, applied after 1.1's and 1.3's to a copy
under ``build/gated/src``. ``playback_load.patch`` arms playback only at a
start that selects it, and ``rtl.patch`` adds the gates. The layout runs the
grade's flow from synthesis, with the gate steps of ``flow/gated.tcl``.

Clock gating
------------

Every gate is a ``clock_gate`` wrapper around one ICG cell, a latch ahead of
an AND, with its test enable on ``scan_en``, so every gate is open in shift.
In capture the functional enables act as in func. An enable is always formed
from registers of the gate's own domain, so none is a crossing, and it is
high in every cycle in which a register behind the gate would change in
release 1.3. Each register gate's enable therefore includes the domain's
synchronized reset and the reset hub's hold, and a datapath gate stays open
for 15 cycles after the last cycle in which its channel runs, holds a
command or is in reset or hold. The deepest clear after run falls is the
alignment filter's output, which settles 8 clk_bb cycles later, so 15 cycles
leave 7 to spare. An SRAM gate opens on the macro's own registered chip
enable, reads included, so the macro sees exactly the enabled edges it saw
before; in the other cycles it had no enable and its read data was not used.

The table gives each gate of one channel (``u_chan_a`` and ``u_chan_b``
alike), the registers behind it and when it is open. Busy means that
``bb_ctrl`` is not idle, that is, a command is in progress.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Behind it
     - Open when
   * - ``u_playback.u_gate_ram0`` to ``ram3``
     - clk_bb
     - playback SRAM 0 to 3
     - that bank's chip enable
   * - ``u_nco.u_gate_ram``
     - clk_bb
     - sine table
     - its chip enable: the channel runs, or a sine table write or read
   * - ``u_fifo.u_gate_write``
     - clk_bb
     - FIFO write port
     - the FIFO is written
   * - ``u_fifo.u_gate_read``
     - clk_dsm
     - FIFO read port
     - the FIFO is read, every second cycle while streaming
   * - ``u_plan.u_gate_ram``
     - clk_ring
     - band-plan SRAM
     - a plan is read at a start or switch, or the table is written or read
   * - ``u_bb_ctrl.u_gate_command``
     - clk_bb
     - 77 flops: command kind, table select, word and address
     - a command is taken, reset or hold
   * - ``u_bb_ctrl.u_gate_settings``
     - clk_bb
     - 22 flops: source, loop, playback window
     - a command is taken, reset or hold (the kind of command is the ring
       side's, so it stays out of the enable)
   * - ``u_bb_ctrl.u_gate_plan``
     - clk_bb
     - 45 flops: FCW, PHASE, GAIN and the plan tag
     - a plan is applied, reset or hold
   * - ``u_bb_ctrl.u_gate_square``
     - clk_bb
     - 16 flops: the notch square
     - the square step of a start or switch, reset or hold
   * - ``u_playback.u_gate_window``
     - clk_bb
     - 31 flops: window and word address
     - playback load or playback running, reset or hold
   * - ``u_playback.u_gate_wdata``
     - clk_bb
     - 64 flops: playback write staging
     - a playback table write, reset or hold
   * - ``u_nco.u_gate_wdata``
     - clk_bb
     - 32 flops: sine write staging
     - a sine table write, reset or hold
   * - ``u_dsm_ctrl.u_gate_coefficients``
     - clk_dsm
     - 89 flops: both coefficient sets, the set of stage 2, INVERT and
       OVERLOAD_MUTE in force
     - a load is accepted, a switch reaches stage 1 or stage 2, reset or hold
   * - ``u_node.u_gate_readback``
     - clk_ring
     - 64 flops: READBACK
     - a read-back word is loaded, reset or hold
   * - ``u_playback.u_gate_datapath``
     - clk_bb
     - 88 flops: playback sequence, SRAM controls and samples
     - playback runs, busy, reset or hold, and 15 cycles after
   * - ``u_dfe.u_gate_datapath``
     - clk_bb
     - 33 flops: DFE samples
     - the channel runs, busy, reset or hold, and 15 cycles after
   * - ``u_nco.u_gate_datapath``
     - clk_bb
     - 74 flops: accumulator, table controls, quadrant and outputs
     - as ``u_dfe``
   * - ``u_mixer.u_gate_delay``, ``u_gate_datapath``
     - clk_bb
     - 135 and 96 flops: the delay line, the products and outputs
     - as ``u_dfe``
   * - ``u_align.u_gate_history_early``, ``_late``, ``u_gate_delay``,
       ``u_gate_sums``, ``u_gate_datapath``
     - clk_bb
     - 132, 110, 144, 107 and 48 flops: the I history in two halves, the Q
       delay, the sums and the output
     - as ``u_dfe``
   * - ``u_dsm_ctrl.u_gate_datapath``
     - clk_dsm
     - 8 flops: plan tag, switch step, mute flag, underflow history
     - the clk_dsm side runs, reset or hold, and 15 cycles after

The mixer and the alignment filter have several gates on one enable, so that
each gate drives a clock tree of one level. Not gated are the modulator loops
and the interpolator, which change in every cycle while the channel runs, the
FIFO pointers and flags, every synchronizer and every register that launches
a crossing (the ring node's settings and staging, the band-plan unit's
command and plan word, ``bb_ctrl``'s coefficients, read-back and copies of
INVERT and OVERLOAD_MUTE), the reset synchronizers and hub, the clock
controllers, the DFE port registers and the pulse outputs. Over both
channels 2,830 flops sit behind 56 gates.

While both channels stream from the DFE, every playback SRAM, the band-plan
SRAMs and every register gate are closed, the FIFO read port runs at half
rate and the datapath gates are open. With a channel disabled and settled,
its datapath and macro gates are closed too.

Saving by gate group
--------------------

The saving that each group was expected to give comes from release 1.3's
per-instance power over the streaming window of the workload run (both
channels streaming from the DFE, 87,871.8 to 121,684.9 ns, 115.566 mW at TT
with the fixed 42 mW of the SRAMs): the share of each group's instances that
a closed gate removes, less the gates' own power (``make power-groups``).
The measured saving is the same groups in release 1.4's layout over the same
window (``power/measured.py``); the run record "Release 1.4, clock gating"
names the runs.

.. list-table::
   :header-rows: 1

   * - Group
     - Expected saving (mW)
     - Measured saving (mW)
   * - playback SRAMs, closed while streaming from the DFE
     - 12.900
     - 12.917
   * - sine tables, open while the channel runs
     - 0.0
     - -0.009
   * - FIFO register files, read port at half rate
     - 3.227
     - 3.343
   * - band-plan SRAMs, closed between starts and switches
     - 0.537
     - 0.538
   * - the nine register groups of both channels
     - 0.652
     - 0.690
   * - playback's datapath, closed while streaming from the DFE
     - 0.0
     - 0.128
   * - the other datapaths, open while the channel runs
     - 0.0
     - 0.007
   * - the gates themselves
     - included above
     - -0.199
   * - the rest of the layout (modulator loops, interpolator, trees)
     - not expected
     - 0.436
   * - total, window power of release 1.4
     - 17.280, 98.285 mW (85.05%)
     - 17.853, 97.713 mW (84.55%)

The goal of release 1.4 is 85% of release 1.3's windowed figure, 98.231 mW.
The expected datapath figures took every datapath gate open while
streaming; playback's is closed there, since no start arms it.

Playback load
-------------

In release 1.3 every start armed playback, so a channel that streamed from
the DFE read one playback bank in every cycle. Release 1.4 arms playback
only at a start with SOURCE = 1. Every start still waits the same eight
cycles before run rises, so the change is not seen at the ports. The
registers that it changes on purpose are all in ``u_playback``: ``armed``,
``word_present``, the window and ``word_address``, and the SRAM controls
``bank_enable``, ``ram_row``, ``ram_bank`` and ``read_bank``, which after a
DFE start stay as a table command left them.

Releases 1.5 and 1.6
====================

Releases 1.0 to 1.4 record a status event only while ENABLE is set, and step
the table address only in a cycle without a register write (design review F1
and F2). Release 1.5 mends both in 1.4, and release 1.6 mends both in 1.1,
each as an ECO on that release's routed database with the same RTL change
as a patch (``fixes/rtl.patch``, ``mend/rtl.patch``). The four sticky bits
of STATUS take every event that arrives unless the reset hub holds the node,
and the table address steps in the cycle of a table request whatever byte
that cycle carries. No register is added or renamed, so the netlist patch
replaces the cones of the sticky bits and the table address and nothing
else. Release 1.6 is the release for a chip at 1.125 GHz and 1.5 the one
for 1.2 GHz; the earlier releases are withdrawn.

Implementation plan
===================

The block is built flat in one level. It has no partitions, so its own timing
at each corner is the whole timing, and no flat timing across levels is
needed. The derivations below fix the outline,
the macro and pin placement, the power grid and the clock budgets; the run
records give the figures that each run measured.

Size
----

The first full synthesis at SS with 31 interpolator taps gave 72,012 cells
and 11,054 registers, against the 50,000 cells that the requirements
estimate. The modulators and the interpolator set the size, and none of it
can be given up without cutting function. The table gives the units of one
channel (36,032 cells and 5,425 flops) in the synthesis at 23 taps, the
length that the block is built with:

.. list-table::
   :header-rows: 1

   * - Unit, per channel
     - Cells
     - Flops
   * - Fourth-order modulator, I and Q
     - 8,521 and 8,421
     - 2 x 1,092
   * - Half-band interpolator, 23 taps
     - 4,981
     - 938
   * - I/Q alignment
     - 3,056
     - 541
   * - Complex mixer and gain
     - 2,874
     - 231
   * - Second-order modulator, I and Q
     - 1,929 and 1,823
     - 2 x 192
   * - Ring node and band plan
     - 1,506
     - 343
   * - Sources, NCO, FIFO, controls and output
     - 2,921
     - 804

Each fourth-order modulator holds seven signed-digit products, because the
coefficients may change at any step and every product of a state by ``A`` or
``A2`` is formed from the coefficient's digits.

The interpolator length is the one free parameter. Trial syntheses of the
frozen RTL at the four shortest accepted lengths gave the counts below (scan
flops by domain, without the controllers' own), with the best split of the 16
scan chains over the domains, as the scan stitching searches for it:

.. list-table::
   :header-rows: 1

   * - Taps
     - Cells
     - clk_dsm
     - clk_bb
     - clk_ring
     - Chains (dsm, bb, ring)
     - Lengths
     - Spread
   * - 19
     - 71,314
     - 7,086
     - 2,864
     - 698
     - 11, 4, 1
     - 644 to 716
     - 11.2%
   * - 23
     - 72,343
     - 7,312
     - 2,864
     - 698
     - 11, 4, 1
     - 664 to 716
     - 7.8%
   * - 27
     - 73,470
     - 7,626
     - 2,864
     - 698
     - 11, 4, 1
     - 693 to 716
     - 3.3%
   * - 31
     - 76,219
     - 7,852
     - 2,864
     - 698
     - 11, 4, 1
     - 698 to 716
     - 2.6%

The clk_bb domain fixes the longest chain at 716 flops for any length,
because its 2,864 flops make four chains and five would be far shorter than
the others. At 19 taps the clk_dsm chains fall to 644 flops, 11.2% short of
the longest, and the scan target of 10% is missed by every split. 23 taps is
the shortest length that meets it, so ``INTERP_TAPS`` is 23, the accepted
length nearest the size estimate. Its stop band of -52.9 dB (table of the
section on the half-band interpolator) is 15.6 dB less than that of 31 taps,
and the model results give the image and noise at this length. The block
then stays near 72,000 cells, about 45% over the estimate, so the planned
size is corrected to the measured one, as the requirements allow for
estimates.

Floorplan
---------

The die is 1.6:1 with the long sides north and south, and the core is sized
from the synthesized netlist at 23 taps for 52% utilization of standard cells
and macros (10,044 um2 of cells and 7,246.8 um2 of macros). The core height is
a multiple of 2.16 um, which holds whole rows of 0.27 um and puts the macros'
M4 pins on M4 tracks. Every width is a multiple of 1.728 um, which holds whole
sites and whole groups of three M7 tracks. A die of 238.464 x 149.040 um
(35,541 um2) is exactly 1.6:1 on both grids. Its core is 229.824 x 144.720 um
(51.99%), centred, with margins of 2.16 um north and south and 4.32 um east
and west. The margins keep rails and lower straps off the die edge, so the M9
straps are the only supply pins. The next smaller die on the grids, 235.008 x
146.880 um, would need 52.6% in its core.

The data flows west to east. The west 55% of the core is clk_bb and the east
45% is clk_dsm. Channel A's six table macros stand in a band along the north
edge of the clk_bb region and channel B's mirror them along the south edge.
All SRAM pins are on the left edge of the masters, so each pair is one macro
in MY and one in R0, whose pin edges face a shared channel of 8 um, and the
pairs abut back to back:

.. list-table::
   :header-rows: 1

   * - Pair
     - Masters
     - Width (um)
   * - play_ram0, play_ram1
     - 256x64 (MY, R0)
     - 16.72 + 8 + 16.72
   * - play_ram2, play_ram3
     - 256x64 (MY, R0)
     - 16.72 + 8 + 16.72
   * - sine_ram, plan_ram
     - 256x32 (MY), 128x64 (R0)
     - 8.36 + 8 + 16.72

A band is 115.96 um wide and 42 um deep, so it fits in the west 55% of any
core at least 210.8 um wide. The channels are too narrow for tapped rows
(rows under 14 um get no tap), so they carry wires only, and a soft blockage
of 6 um over each channel's mouth keeps placement from crowding the wires
that leave it. The macros have halos of 2 um. The clk_bb logic of both
channels fills the middle band between the macro bands, channel A above B.

The two FIFO register files stand on the boundary between the clk_bb and
clk_dsm regions, each centred in its channel's half, with their pins facing
the write side. The clk_dsm region holds no macro. Global placement alone
keeps the domains where planned (0.3% of clk_bb flops east of the boundary,
92% of clk_dsm flops east of it, each channel's logic 82% to 93% in its own
half), so no placement regions are used.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk_bb`` and ``rst_bb_n`` at the middle, ``dfe_a_*`` in the north half, ``dfe_b_*`` in the south half
   * - east
     - ``clk_dsm`` and ``rst_dsm_n`` at the middle, ``pulse_a`` in the north half, ``pulse_b`` in the south half
   * - north
     - ring, scan and test pins, ``clk_ring``, ``rst_ring_n``, over the macro-free east part

Routing layers
--------------

Signals route on M2 to M7. Every third M7 track, counting from the first track
of the die's M7 grid (pitch 64 nm, vertical), is reserved for the chip's clock
and bus routes. The floorplan blocks each with an obstruction one wire wide
(32 nm) over the whole die height, 1,242 of the 3,726 tracks of the
238.464 um die. M8 and M9 carry
only power.

Power grid
----------

The grid is fed at the M9 straps, which are the block's supply pins. Fourteen
macros at 3 mW and about 20 mW of logic at 0.7 V draw 89 mA on each rail, and
3% of the supply allows 21 mV of static drop on each.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - each row
     - rails
   * - M5
     - 0.120
     - 5.4, 2.16 over SRAMs, 1.08 over register files
     - vertical straps
   * - M6
     - 0.288
     - 2.7
     - horizontal straps
   * - M7
     - 0.032
     - 1.92
     - landings between M6 and M8, off the reserved tracks
   * - M8
     - 0.288
     - 2.7
     - horizontal straps over the M6 straps
   * - M9
     - 1.600
     - 10.8
     - vertical straps, the supply pins

The logic draws about 1.2 uA/um2. A rail (M1 and M2 together, about
15 ohm/um) fed every 5.4 um then drops 0.02 mV, and an M8 strap carrying
5.4 um of logic between M9 straps 10.8 um apart drops about 0.1 mV, so the
logic sets none of the widths. The macros set them: an SRAM draws 4.3 mA
through its M4 pins, and a 32x46 register file draws the same current
through a sixth of the area. The macro grids therefore halve the M5 pitch
over the SRAMs and quarter it over the register files. With M6 and M8 every
5.4 um the drop still gathered in the M5 to M6 vias over the register files
(1.67% in sign-off's power run, which adds the macros' own Liberty power to
the 3 mW each), so M6 and M8 run every 2.7 um, which gave 1.03% (1.01% on the final
layout). M6 and M8 both run
east-west, so they meet only through M7 landings of one track, on the first
free track of every tenth group of three, with three V6 and three V7 cuts
each.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Budget
     - clk_dsm
     - clk_bb
   * - Period
     - 888.9 ps
     - 1,777.8 ps
   * - Setup uncertainty (3%)
     - 26.7 ps
     - 53.3 ps
   * - Insertion from the pin, func and capture, SS
     - 420 ps
     - 420 ps
   * - of which the controller (input buffer, clock gate, AO22)
     - 130 ps
     - 130 ps
   * - of which the tree
     - 290 ps
     - 290 ps
   * - Skew
     - 80 ps
     - 80 ps

Each fast clock enters at the middle of its edge and passes its controller
beside the pin before the tree, so the controller's delay counts in the
420 ps. The tree budget of 290 ps at SS suits a tree over about 3,700 (clk_dsm
per half) or 1,450 (clk_bb per half) flops with LVT buffers on M5. In shift
the same trees run from scan_clk, which enters on the north edge and reaches
both controllers through a trunk with no insertion cap, so their skew is
unchanged, and hold around the controllers must close at FF.

A clock pulse on a fast tree is full when it is high for at least 45% of the
functional period and then low for as long (800 ps for clk_bb, 400 ps for
clk_dsm), and a capture must give exactly two full pulses whose rising edges
are one period apart. A runt is a high or low phase shorter than the minimum
pulse width of the tree's sinks. These are the SDFHx1 to SDFHx4 scan flops in
RVT, LVT and SLVT, and their Liberty tables grow with the clock slew. We read
them at 80 ps, about twice the slew that the routed trees give at SS (36 to
46 ps on the layouts built so far, 37 ps on the final one). There the kit asks for at
most 100.7 ps high (SDFHx3_ASAP7_75t_R) and 80.6 ps low (every master) at SS,
and 80.6 ps either way at FF. A phase shorter than 101 ps high or 81 ps low
at SS, or 81 ps at FF, is therefore a runt, as long as no scan flop's clock
pin sees more than 80 ps of slew. Phases between a runt and a full pulse
still fail wherever a full pulse is due.

The SRAM and register file clock pins are taken off the trees before they are
built. Each then gets a buffer of its own beside the leaf buffer nearest to
it, fed by that leaf's input, so the macro is clocked as a sibling of the
flops around it and its inputs meet the macros' hold of about 50 ps without
chains of buffers. A pin more than 15 um from its leaf (the north band's
clock pins face the die edge, about 40 um from the rows) takes its clock one
level higher to pay for the wire.

The FIFO read side starts once its view of the level reaches 16 of 32 words,
so the true level is then 16 or 17, and the write side judges a full FIFO
against a read pointer seen through two clk_bb flops. The level may
therefore drift by at least 13 words while clk_dsm runs slow before an
overflow (23.1 ns of phase at 1.125 GHz, 21.7 ns at 1.2 GHz), and by at
least 15 words while it runs fast before an underflow (26.7 ns and 25.0 ns).
The Gray
pointers and every other synchronizer input are bounded to one clk_dsm period
(888.9 ps), so the bits of one pointer value reach the first stage within one
read-clock period of each other. Held data is bounded to one period of the
receiving clock; it is taken at least two receiving cycles after its request.

Ports
-----

DFE inputs arrive at most 710 ps after clk_bb, which leaves the input
registers at the west edge 1,014 ps of the 1,777.8 ps period, less
uncertainty and setup. Pulse outputs must be valid 400 ps before the next
clk_dsm edge, which leaves 462 ps from the output registers at the east edge
to the pins, less uncertainty. The serializer's hold of 30 ps is met by the
output register's clock-to-output delay. Budgets count from the mean clock
arrival at the port registers.

Scan chains
-----------

Every flop outside the two clock controllers is swapped for its scan twin
after the floorplan (SDFHx1 and its sizes, which keep the polarity, so every
chain inverts at each stage). The chains are stitched after global placement,
one domain to a chain. Each domain is cut into strips of equal flop counts
from west to east, and each chain runs down one half of its strip and back
up the other, so it starts and ends near the scan pins on the north edge.
A chain never ends on a synchronizer's first stage, nor on a register that
launches a crossing, because its last flop also drives ``scan_out``, which
the crossing analysis takes as one more destination in func mode.

With 16 chains and F flops a chain holds between F/17.6 and F/16. The split
is 11 clk_dsm, 4 clk_bb and 1 clk_ring chains. The first synthesis had 7,336
scan flops in clk_dsm, 2,864 in clk_bb and 840 in clk_ring, so chains ran
from 666 to 840 flops, a spread of 26%. The ring domain held two copies that
no function needed (the staging word copied at each table command and the
active plan index beside the plan word); without them it holds about 700,
which brings all chains within 10% of each other. At 23 interpolator taps
the clk_dsm domain holds 7,312 scan flops, and the chains run from 664 to
716 flops (7.8%).
