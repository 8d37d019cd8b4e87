Reference model
===============

The reference model computes one channel exactly as the specification defines
it, from the input samples to the pulse nibbles. It exists twice with the same
structure. ``model/dtx_model.py`` is the Python version, which the analyses
below use. ``tb/dtx_model_pkg.sv`` is the SystemVerilog version, which the
testbench uses as its scoreboard. It builds in the sign-off simulator
(``--binary --timing``) without DPI or file access. The two are compared
nibble for nibble on a fixed stimulus.

Amplitudes at the modulators are given in units of 1,024 LSB of the Q.10
states. A full-scale input at unity gain gives amplitude 4, the levels of the
fourth-order stage reach 7 and those of the second-order stage are 16.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/dtx_model_pkg.sv``
     - scoreboard class ``dtx_channel_model`` and the helpers ``make_plan`` and ``sine_row``
   * - ``model/dtx_model.py``
     - the same model in Python, stage by stage, with the modulators run on a batch of paths at once
   * - ``model/model_harness.sv``, ``model/check_sv_model.py``
     - comparison of the two models
   * - ``model/spectrum.py``
     - windowed spectra and table output for the analyses
   * - ``model/notch_depth.py`` and the other scripts below
     - one analysis each, writing its table to ``model/tables/``

Scoreboard package
------------------

.. list-table::
   :header-rows: 1

   * - Member
     - Use
   * - ``new(taps)``
     - builds a model for one value of ``INTERP_TAPS``
   * - ``set_sine_row(row, word)``
     - loads one of the 256 table rows, which stay through every start
   * - ``start(plan, invert, mute)``
     - clears all state, puts the plan in force with tag 0 and both coefficient sets loaded, with the
       polarity and the overload mute in force (both 0 if left out)
   * - ``push_sample(i, q, gap)``
     - adds sample ``n``, then computes steps ``2n`` and ``2n + 1``
   * - ``switch_plan(plan)``
     - puts the plan in force from the next pushed sample on
   * - ``steps_ready()``
     - number of steps whose words are settled, twice the samples pushed, or two fewer while the
       mute is in force
   * - ``pop_step()``
     - pulse nibble of the next step, or 0000 if none is ready
   * - ``steps_popped()``
     - number of nibbles popped since the start
   * - ``fifo_word()``
     - FIFO word of the last sample pushed
   * - ``copy()``
     - independent copy with the whole state, for trying several alignments
   * - ``overload_events``
     - overload clears since the start, both stages, I and Q
   * - ``muted_from``, ``mute_stage``, ``mute_text()``
     - first silenced step and the stage whose clear muted (0 and 1 for the fourth-order I and Q
       stages, 2 and 3 for the second-order ones), -1 while not muted, and both as a sentence

Step ``m`` is ready once samples 0 to ``floor(m / 2)`` have been pushed, or
two steps later with the mute in force. The
content of a sample reaches the modulators later than that. Q of sample ``n``
is the phase-0 value of step ``2 (n + 5 + K)``, and I of sample ``n`` reaches
the same step through the alignment filter, whose main tap has a delay of 5.
With 23 taps (``K = 6``) that is step ``2n + 22``. The delay from a step to
the pulse port is a property of the RTL pipeline, so the testbench finds it
by comparing the port against copies of the model at several offsets.

The model lets the coefficients of every switch take over at their own step.
The RTL holds a single pending set, so it agrees with the model only if each
switch delivers its coefficients after the previous switch has taken over. A
testbench should therefore leave well over 16 + 5 + ``K`` samples (the FIFO
start level plus the delay to the takeover step) between switches.

``make_plan(offset_hz, phase, gain)`` rounds FCW to the nearest integer,
computes ``a`` from the offset that this FCW gives, and saturates ``a`` to 20
bits. ``sine_row(k)`` gives the intended table contents. Both round halves
away from zero, as the Python helpers of the same names do.

Readings of the specification
-----------------------------

Where the specification leaves room for more than one bit-exact result, both
models follow the readings below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
     - When it changes the output
   * - ``vq = s + k`` (the 12-bit add)
     - exact 13-bit result, with no wrap
     - ``abs(vq)`` of 2,048 or more
   * - Gap sample
     - I and Q are zero, whatever the data bits hold
     - a DFE cycle without valid that carries data
   * - Two switches before one sample
     - the later plan is used and the tag toggles once
     - never in the RTL, which ignores a switch while BUSY is set
   * - FIFO words 0 to 4
     - gap flag and tag are zero
     - never, since tag 0 is in force at the start
   * - Two clears that silence the same first word
     - the clear of the earlier step names the stage, and within a step I comes before Q and the
       fourth-order stage before the second-order one
     - only the stage that the models report, never a word

The plan-switch run below reaches ``abs(vq)`` of 2,048, so the RTL must form
``vq`` the same way.

Cross-check of the two models
-----------------------------

``python3 model/check_sv_model.py`` builds ``model/model_harness.sv`` with
``tb/dtx_model_pkg.sv`` in Verilator, runs it on a stimulus file and compares
its nibbles, its step count and its overload count with the Python model. The
stimulus has 3,000 random samples with 3% gaps (the gap samples carry random
data bits), a full-scale burst at a gain of 1,023, two plan switches (100 MHz
to 200 MHz at sample 1,000 and to -50 MHz at sample 2,000, with new phase and
gain) and the intended sine table. The harness also copies the model half way
and checks that the copy gives the same nibbles, and it prints ``sine_row``
for every row and ``make_plan`` for nine offsets, which must equal the Python
helpers.

Every legal tap count is run twice: with the overload count limit of 64, and
with a limit of 4, which reaches the clear logic many times per run. All 14 runs
agree in every one of their 6,000 nibbles. To see the check fail, we changed
``G_2`` of the 31-tap row from -12,264 to -12,263 in a copy of the package::

    sed 's/41145, -12264,/41145, -12263,/' tb/dtx_model_pkg.sv > build/model/mutant/dtx_model_pkg.sv
    python3 model/check_sv_model.py --package build/model/mutant/dtx_model_pkg.sv \
        --workdir build/model/mutant --taps 31 19

Both 31-tap runs then fail (4,236 nibbles differ from step 258 on), and the
19-tap runs, which do not use that row, still pass.

In release 1.1 both models carry INVERT, taken at the start and kept through
plan switches, and the test patch of that release runs every legal tap count
for each polarity. All 28 runs agree in every one of their 6,000 nibbles, and
the model gives 0000 when no step is ready in either polarity. A copy of the
SystemVerilog model that ignores INVERT fails every inverted run (6,000
nibbles differ from step 0).

In release 1.3 both models carry OVERLOAD_MUTE as it is in force, taken at
the start like INVERT. The Python model finds the first clear of each stage
and path, and silences every word from the earliest of step ``m - 2`` for a
fourth-order clear in step ``m`` and step ``m + 1`` for a second-order one.
The SystemVerilog model does the same step by step. While the mute is in
force it holds back its two newest words, because a fourth-order clear two
steps on can still silence them, so ``steps_ready()`` runs two steps behind
the steps computed and ``pop_step()`` gives 0000 for a word it holds. Both
report the first silenced step and the stage that muted.

The test patch of that release runs every case above with the mute in force
as well, and adds a notch kick for each tap count and polarity with the mute
in force. Sixteen samples loop on I alone, the channel starts with its notch
at 447 MHz and switches to 57 MHz at sample 252. The second-order stage sticks
at one level after such a start, and the switch throws it into overload. Each
of the four stages mutes first at some tap count, the second-order I stage at
23 taps. All 70 runs agree in every word, in the first silenced step and in
the stage. A copy of the SystemVerilog model whose second-order mute starts
one step late fails the 4 notch kicks at 23 and 31 taps, and one whose
fourth-order mute starts one step late fails 6 of the 10 runs at 23 taps.

Results
-------

Each table below is written by the script named in its first line, run from
the top of the repository. The scripts take between 10 seconds and 3 minutes.

Notch depth
~~~~~~~~~~~

We evaluate the noise transfer of each stage as built, from the integer
coefficients ``A`` and ``A2``, at the offset and near it. The sign of the
offset does not change ``a``, so the rows for plus and minus are equal.

.. include:: ../model/tables/notch_ntf.rst

Because ``A2`` is rounded apart from ``A``, the double zero of the fourth-order
stage splits into two zeros about 1.7 MHz either side of a 100 MHz offset
(0.8 MHz at 200 MHz), and the depth at the offset itself is limited. At offset
0 both coefficients are exact and the zeros sit on DC.

The second table is measured on the bit-exact stages over 131,072 steps, with
a tone 30 MHz above the offset (0.5 units into the fourth-order stage, 2 units
into the second-order stage). It gives the error density within 1 MHz of the
offset against the average density from 0 to 562.5 MHz. The unrounded columns
run the same loops in floating point with the same coefficients.

.. include:: ../model/tables/notch_noise.rst

The floors inside the fourth-order loop filter are not shaped by the notch, so
they set its depth. They enter the output through ``1 / D(z)``, whose gain at
DC is 16 for offset 0. At offset 0 the notch is at DC, so this error appears
as carrier leakage at 1.125 GHz.

Half-band image rejection
~~~~~~~~~~~~~~~~~~~~~~~~~

A constant input (I at half scale, Q zero) is moved to +-200 MHz by the NCO
and passed through the mixer, the alignment stage and the interpolator. We
measure the image at 362.5 MHz from the complex spectrum of ``z`` over 65,536
steps and compare it with the filter's own response. The stop-band columns
check the figures stated with the coefficients.

.. include:: ../model/tables/image_rejection.rst

The channel gives the filter's rejection to within 0.1 dB for every tap
count. In the pulse stream the image frequency (762.5 MHz and 1,487.5 MHz) is
outside the notch, and the shaped noise there lies only 20 to 29 dB below
the signal in the same bandwidth, so the image cannot be seen there at any
tap count.

Stable input range
~~~~~~~~~~~~~~~~~~

Each stage is driven directly for 60,000 steps with a tone 1 MHz above the
offset, in steps of 0.125 units for the fourth-order stage and 0.25 units for
the second-order stage. A run counts as unstable when its error within 5 MHz
of the offset rises 10 dB above the small-signal value, or when a state
register reaches its wrap limit. The cascade table drives the fourth-order
stage and judges the second-order stage's output.

Fourth-order stage:

.. include:: ../model/tables/stable_range_bp4.rst

Cascade:

.. include:: ../model/tables/stable_range_cascade.rst

Second-order stage alone:

.. include:: ../model/tables/stable_range_bp2.rst

The overload count reached 64 only in unstable runs, so the rule of the
specification (count up on an overloaded step, down on a clean one) clears
the state of a stage that has lost stability and of no stable one. An
earlier rule, 64 overloaded steps in a row, never fired at all: an unstable
stage swings through the quantizer's range and leaves overload every few
dozen steps.

Bounded states through plan switches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole channel runs for 500,000 samples (10^6 steps, 23 taps) with a
complex baseband tone at 1 MHz, at half and at 0.9 of full scale. The
plans switch once from 100 MHz to 200 MHz, once from 100 MHz to 0, and five
times (100, 200, 0, -200, 50 and -100 MHz, every 80,000 samples). The table
gives the largest magnitudes over both paths.

.. include:: ../model/tables/plan_switch.rst

Every state stays bounded and returns to its steady range after each switch.
The five-switch run at 0.9 of full scale comes closest: there the
fourth-order state comes within 1% of its 16-bit wrap limit, ``u + X1H`` and
``vq`` go beyond 16 and 12 bits, and the overload rule clears the state once.
The excursion is short (49 of the 10^6 steps
have ``abs(X1H)`` of 16,384 or more).

Quarter-rate image
~~~~~~~~~~~~~~~~~~

The whole channel (23 taps) runs with a constant input at half scale and a
plan whose offset falls on an FFT bin. We take the spectrum of the serial
pulse stream at 4.5 GS/s over 262,144 steps and compare the tone at
``1.125 GHz + offset`` with its mirror at ``1.125 GHz - offset``. The
prediction uses only the delay of each path, with Q one pulse after I.

.. include:: ../model/tables/iq_image.rst

Without the alignment stage the image follows ``tan(pi f tau)``, with
``tau`` the one-pulse delay of Q. With it the
residual at 200 MHz is set by the Kaiser fractional-delay filter's error. At
100 MHz the image is close to the noise in the notch.

In-band noise of the cascade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone of 2 units, 1 MHz above the offset, drives the cascade, the
fourth-order stage alone and the second-order stage alone for 131,072 steps.
The table gives the error within 5 MHz of the offset against the tone.

.. include:: ../model/tables/inband_noise.rst

Both stages run at the same rate, so the single-bit stage sets the cascade's
in-band noise at every offset except 0, where the fourth-order stage's own
rounding error dominates. The cascade gives no gain over the single-bit stage
alone.
