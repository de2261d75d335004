Loop controller
===============

The loop controller (``u_loop``, module ``loop_controller``) turns the pilot sums of each closed
symbol into a new NCO frequency and resampler step for the corrector. For every span it measures
the phase advance of the pilots at the band centre and the change of their phase slope across the
band, picks a frequency error and a timing error from the spans, and runs one
proportional-integral loop for each. The two loops are coupled through the measurement, because
the timing slope corrects the phase that the frequency loop sees.

The arithmetic is iterative and uses one step per cycle. A vectoring CORDIC (``cordic_vector``)
gives the angle of each common sum, and a shift-and-subtract unit (``loop_divider``) forms every
product and quotient. Every add of more than 19 bits, in these units and in the controller, is
split into a low and a high half on consecutive cycles. A symbol takes 2,030 cycles of the 2,048
that the update waits.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronized core reset (active low, synchronous)
   * - ``test_enable``
     - in
     - 1
     - Scan enable, passed to the clock gates
   * - ``cfg_loop_enable``
     - in
     - 1
     - Loop enable
   * - ``cfg_freq_gain``, ``cfg_time_gain``
     - in
     - 16
     - Gain words of the frequency and timing loops (see Gains)
   * - ``pil_*``
     - in
     -
     - Sums of the closed symbol, as listed in the pilot engine chapter
   * - ``loop_update``
     - out
     - 1
     - One-cycle pulse, a new pair is on ``loop_nco_freq`` and ``loop_rs_step``
   * - ``loop_nco_freq``
     - out
     - 32
     - NCO phase increment per DDC sample, signed, 2\ :sup:`-32` turn
   * - ``loop_rs_step``
     - out
     - 32
     - Resampler step, unsigned Q2.30
   * - ``stat_nco_freq``, ``stat_rs_step``
     - out
     - 32
     - The pair in use, the same registers as ``loop_nco_freq`` and ``loop_rs_step``

The pair is held in registers from one ``loop_update`` to the next. After reset it is 0 and 1.0
(``LOOP_STEP_ONE``).

Span measurement
----------------

Each span s (1, 4 and 16 symbols) gives its common sum S, slope sum W, weight square sum Q, weight
sum M and count N. The pilot engine forms W with the weights in units of 4096 subcarriers.

For pilots of amplitude A, common phase θ and slope k (radians per subcarrier), a product is
A e\ :sup:`j(θ + k w)`. For small k w,

.. math::

   \frac{\mathrm{Im}(W S^{*})}{|S|^{2}} \approx \frac{k}{4096} \cdot \frac{Q - M^{2}/N}{N}

The right-hand side is linear in k. A constant added to every weight changes W by a multiple of S,
which leaves Im(W S\ :sup:`*`) and the spread Q - M\ :sup:`2`/N unchanged, so neither the common
phase nor the position of the pilots in the band enters the slope. The angle of S itself is the
phase at the mean weight M/N, so the phase at the band centre is that angle less k M/N.

The steps for one span are:

#. The CORDIC turns S onto the positive real axis and W by the same angle. It starts with a
   quarter turn of S and W only when x < 0: by -90 degrees (angle +2\ :sup:`30`) when y ≥ 0, and
   by +90 degrees (angle -2\ :sup:`30`) when y < 0, where x and y are the real and imaginary
   parts of S. A coordinate that changes sign in that turn is inverted (-v - 1) rather than
   negated. It then makes 32 micro-rotations of three cycles each (terms, low halves, high
   halves). Step i turns clockwise when the current y ≥ 0 (sign bit clear) and anticlockwise
   otherwise: it adds or subtracts the other coordinate shifted right by i, and the angle
   ``cordic_angle(i)``
   (round(atan(2\ :sup:`-i`) / 2π · 2\ :sup:`32`)). The shifted terms are truncated, not rounded,
   because they are steps of one computation and not a narrowing of a result, and a rounding
   increment would add a second carry chain to the step. Registers are 34 bits wide and hold the
   CORDIC gain of 1.647 without overflow. The results are the angle φ of S
   (2\ :sup:`-32` turn, wrapped to 32 bits), X (the gain times \|S\|) and Y (the gain times the
   imaginary part of W turned by -φ).
#. ratio = muldiv(Y, 2\ :sup:`30`, X), which is Im(W S\ :sup:`*`) / \|S\|\ :sup:`2` in Q1.30,
   because the CORDIC gain cancels. X is taken as 1 when it is not positive.
#. spread = Q - muldiv(\|M\|, \|M\|, N).
#. slope = muldiv(ratio, 2608 N, spread) when spread is positive, else 0. 2608
   (``LOOP_SLOPE_SCALE``) is 2\ :sup:`14` / 2π rounded, so the slope is in 2\ :sup:`-32` turn per
   subcarrier.
#. phase = φ - muldiv(±slope, \|M\|, N), wrapped to 32 bits, with the sign of M.

N is taken as 1 where it divides (steps 3 and 5), and 2608 N uses N as read.

muldiv(a, b, d) is the product a b divided by d, rounded half up and saturated to 32 bits:

.. math::

   \mathrm{muldiv}(a, b, d) = \mathrm{sat}_{32}\left(\left\lfloor \frac{2ab + d}{2d} \right\rfloor\right)

with a signed (34 bits), b unsigned (32 bits) and d from 1 to 2\ :sup:`34` - 1. The divider
takes the magnitude of a (2 cycles), multiplies the magnitudes by shift and add (64 cycles),
checks for overflow and divides by restoring division to 33 quotient bits (67 cycles), then rounds
from the remainder and applies the sign (5 cycles).

All three spans are measured in every update, whether or not they are valid.

Errors
------

The frequency error e\ :sub:`f` (2\ :sup:`-32` turn per symbol) starts at 0 and takes the spans in
order 1, 4, 16. A span is used when its ``pil_span_valid`` bit is set and it is within the span
limit of ``cfg_freq_gain``. For a used span of length s = 2\ :sup:`n`, the expected phase is
p = e\ :sub:`f` · s (36 bits), and

.. math::

   e_f \leftarrow \mathrm{sat}_{32}(\mathrm{round}((p + \mathrm{wrap}_{32}(\mathrm{phase}_s - p)) / 2^{n}))

so each longer span is unwrapped around the estimate of the shorter ones. Division by 2\ :sup:`n`
rounds half up.

The timing error e\ :sub:`t` (2\ :sup:`-32` turn per subcarrier per symbol) is the slope of the
longest used span divided by its length, rounded half up, with the span limit of
``cfg_time_gain``. It is 0 when no span is used.

Gains
-----

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - proportional
     - Right shift of the error for the proportional term
   * - 9:5
     - integral
     - Right shift of the error for the integrator
   * - 11:10
     - span limit
     - Longest span used: 0 span 1, 1 span 4, 2 or 3 span 16
   * - 15:12
     -
     - Ignored

Each shift rounds half up. With a shift of 31 a term is 0 for any error below 2\ :sup:`30` in
magnitude, which turns that path off in practice.

Loops
-----

With r(e, n) the error shifted right by n and rounded half up, the frequency loop is

.. math::

   I_f \leftarrow \mathrm{sat}_{32}(I_f - r(e_f, k_{i,f})), \qquad
   \text{loop\_nco\_freq} = \mathrm{sat}_{32}(I_f - r(e_f, k_{p,f}))

and the timing loop is

.. math::

   I_t \leftarrow \mathrm{sat}_{30}(I_t - r(e_t, k_{i,t})), \qquad
   \text{loop\_rs\_step} = 2^{30} + \mathrm{sat}_{30}(I_t - r(e_t, k_{p,t}))

where I\ :sub:`f` and I\ :sub:`t` in the outputs are the values just updated. Both integrators
saturate, I\ :sub:`f` at the 32-bit range and I\ :sub:`t` at ±2\ :sup:`29`, so the step stays
between 0.5 and 1.5.

The signs follow the corrector. The rotator multiplies by e\ :sup:`+j2π·phase/2^32`, so a positive
phase advance of the pilots (a residual frequency above zero) lowers ``loop_nco_freq``. An FFT
window that falls later in each symbol raises the phase of subcarrier m by 2π m τ / N\ :sub:`FFT`
for a delay of τ samples, so a positive slope change means that the step is too large, and it
lowers ``loop_rs_step``.

For a residual frequency of Δ in NCO units the frequency error is e\ :sub:`f` = Δ L, where L is the
symbol length in samples with its prefix. A step error of δ in Q2.30 units gives
e\ :sub:`t` = 4 δ L / N\ :sub:`FFT`. The gain of each path per update is therefore
L · 2\ :sup:`-k` for the frequency loop and 4 L / N\ :sub:`FFT` · 2\ :sup:`-k` for the timing
loop. Because the sums of a symbol reach the corrector more than one symbol after its samples,
these gains are kept near 0.25 or below.

Update timing
-------------

An update starts in a cycle with ``pil_valid`` high, ``cfg_loop_enable`` high and no update in
progress. The gain words are latched in that cycle. ``loop_update`` is high exactly
``LOOP_LATENCY`` (2,048) cycles later, with the new pair, and the controller accepts a new
``pil_valid`` from that cycle on. A ``pil_valid`` during an update starts nothing, but its sums
can still reach the update in progress (see `Symbols shorter than an update`_).

The update is therefore ``LOOP_UPDATE_DELAY`` (``PILOT_LATENCY`` + ``LOOP_LATENCY`` = 2,060)
cycles after the ``cls_symbol_start`` beat that closes the symbol, and 2,064 cycles after that
cell is on the cell pins. The corrector chapter gives the DDC sample that first uses the pair.

With ``cfg_loop_enable`` low no update starts, and the integrators and the pair keep their
values. Setting it again continues from them. An update already started when the enable falls
completes.

Symbols shorter than an update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller keeps no copy of the sums. It reads the ``pil_`` registers at the fixed cycles of
the table below, and the pilot engine loads them at every symbol that it closes, whether or not an
update starts on it. When the next symbol closes before the last read, its sums therefore take the
place of those of the symbol that started the update in every read from its ``pil_valid`` cycle
on, and a later close does the same again. This happens only when the symbol that opens as an
update starts lasts less than 2,024 cycles. Real symbols last at least 20,480 cycles, but the
interface allows symbols of one cell, so the model follows the same reads.

Cycle 0 is the cycle of the ``pil_valid`` that starts the update, and a read in cycle *t* already
sees the sums of a ``pil_valid`` in cycle *t*. With *s* = 0, 1 and 2 for spans 1, 4 and 16, the
reads are:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Cycle
     - Registers of span *s*
     - Use
   * - 1 + 667 *s*
     - ``pil_common_i``, ``pil_common_q``, ``pil_slope_i``, ``pil_slope_q``
     - CORDIC inputs S and W
   * - 97 + 667 *s*
     - ``pil_weight_sum`` bits 9 to 0 and bit 19
     - Low ten bits of \|M\| and their carry
   * - 98 + 667 *s*
     - ``pil_weight_sum`` bits 19 to 10, ``pil_count``
     - High ten bits of \|M\|, N
   * - 99 + 667 *s*
     - ``pil_weight``, ``pil_weight_sum`` bit 19
     - Q, and the sign of M in the phase step
   * - 2,008 + 7 *s*
     - ``pil_span_valid`` bit *s*
     - Span *s* in the frequency error
   * - 2,023
     - ``pil_span_valid``
     - Longest span of the timing error

\|M\| is formed in two halves. With *a* the word of cycle 97 + 667 *s* and *b* that of cycle
98 + 667 *s*, each with its sign bit *a*\ :sub:`19` or *b*\ :sub:`19`, the low half is
(*a*\ [9:0] XOR *a*\ :sub:`19`) + *a*\ :sub:`19` in eleven bits, and the high half is
(*b*\ [19:10] XOR *b*\ :sub:`19`) plus that carry, in ten bits. When *a* and *b* are equal this
is \|M\|, and when a symbol closes in cycle 98 + 667 *s* it mixes the two symbols' words. Symbols
close at least five cycles apart, so the span 1 sums read in cycle 1 are always those of the
symbol that started the update.

Fold table
----------

The controller has one update in flight at a time, and an update takes 2,030 of the 2,048
cycles between ``pil_valid`` and ``loop_update``, so every operator below already serves many
steps of the update in turn. The whole update is on a port's latency path, since
``loop_update`` sets the DDC sample that takes the new pair. The uses are those of one update,
which measures all three spans whether or not they are valid.

The cells saved come from a trial synthesis (``make synth``, then ``scripts/count_cells.tcl`` on
the netlist) of release 1.1's RTL (commit 771a1bf) with that fold alone applied. They are the
difference from ``u_loop`` in release 1.1's netlist, 16,526 cells on the same count. Only the
CORDIC adders were tried. The two halves of a coordinate take their operands from the same
registers, which makes them the cheapest pair to share, and any other sharing needs multiplexers
with more inputs.

.. list-table::
   :header-rows: 1
   :widths: 19 16 12 19 8 10 16

   * - Operator
     - Width
     - Uses per update
     - Cycles
     - Latency path
     - Cells saved
     - Fold
   * - CORDIC coordinate adders (x, y, u, v, z)
     - five, each a low half of 17 bits with carry and a high half of 17 bits
     - 96 for each half
     - low halves in the second and high halves in the third cycle of each three-cycle
       micro-rotation
     - yes
     - -507
     - None. One adder for both halves of each coordinate needs a multiplexer on both of its
       inputs, and the trial grew by 507 cells.
   * - CORDIC shifts
     - four 34-bit arithmetic shifts by 0 to 31
     - 96
     - first cycle of each micro-rotation
     - yes
     - not tried
     - None. A narrower shift would take more than one cycle a micro-rotation, and the update
       has 18 cycles to spare against 96 micro-rotations.
   * - Divider adders (magnitude, multiply step, trial subtraction, rounding, sign)
     - ten half adders of 15 to 19 bits
     - 12 quotients, each with 32 multiply steps and 33 trial subtractions
     - one state each, 138 cycles a quotient
     - yes
     - not tried
     - None. Each half adder serves one state, as in the CORDIC.
   * - Divider compares
     - three of 35 bits, each as an 18-bit and a 17-bit compare
     - 12 each
     - one state each
     - yes
     - not tried
     - None, as above.
   * - Controller adders (weight size, spread, phase, difference, unwrap, timing error)
     - 10 to 20 bits, each split in two halves
     - 3 each, one a span, or 1 (timing error)
     - one state each
     - yes
     - not tried
     - None, as above.
   * - Integrators and the next pair
     - two adders, each a low half of 20 bits and a high half of 19 bits
     - 2 for each half
     - INTEGRATE and OUTPUT, low and high
     - yes
     - not tried
     - None, as above.
   * - Slope scale
     - 8-bit count by the constant 2,608
     - 3
     - CORDIC state of each span
     - yes
     - not tried
     - None. A product by a constant, formed once a span.
   * - Gain shifts
     - four 33-bit arithmetic shifts by 0 to 31
     - 1 each
     - SHIFT state
     - yes
     - not tried
     - None. One use in an update.

No operator is idle for a whole slot while work waits for it, so there is nothing to fold in the
sense of the pilot engine, and the only fold left is to share an adder between states. In release
1.1's netlist the unit's 16,526 cells hold 2,161 flip-flops, 1,385 inverters and 1,493 buffers,
and the rest is the logic of the operators above, their operand multiplexers and the state
decoding.

Size and timing
---------------

The CORDIC, the divider and the controller's work registers each sit behind a ``clock_gate``,
open only during an update.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, unit synthesis at SS, LVT, ideal clock
     - 12,596 (2,158 flip-flops, 3 clock gates)
   * - Setup slack, same run
     - +1.8 ps, on a state decode that enables about a hundred work registers

Reset
-----

Core reset sets the pair to 0 and 1.0, clears both integrators and drops an update in progress.
The work registers behind the clock gate are cleared through the gate, which the reset opens, and
are written before they are read in every update.

Closed-loop gains
-----------------

The model gives ``DEFAULT_FREQ_GAIN`` (proportional 15, integral 14, span limit 0) and
``DEFAULT_TIME_GAIN`` (proportional 31, integral 5, span limit 1) for a 4K channel with a
256-sample prefix. The frequency integrator then has a gain of about 0.27 per symbol, and the
timing integrator about 0.13. For 8K, L doubles, so the frequency shifts rise by one and the timing
shifts stay.

With these gains the closed-loop model run (``tests/model/closed_loop.py``, described in the
verification chapter) settles both loops within its tolerance, at sampling offsets of 40 and
10 ppm, when only the pilots within the tracking limit of the pilot engine chapter are typed. With
the pilots near the band edge typed as well, the step ripples by more than 1 ppm, and lower timing
gains alone did not settle a 40 ppm offset within 30 symbols.

Unit test
---------

``tests/unit/loop/run.py`` (also ``make -C tests/unit/loop``) drives the controller with 160 sets of
sums from ``model/loop.py`` and compares the cycle and value of every ``loop_update``, and the
status outputs in every cycle. The sums are either formed from pilots with a random phase, slope,
amplitude and count, or random over the full width of each field (counts up to 255, extreme values
included). Gain words are random, the enable drops now and then, some ``pil_valid`` pulses fall
inside an update and must start nothing, one falls exactly at the end of an update, and a core
reset falls in mid-update. A flipped bit in one set of sums given to the RTL makes the run fail.
The pulses inside an update repeat the sums of the update's own, so this test does not see the
reads of `Symbols shorter than an update`_. The bench run ``short_symbol`` covers them.
