Corrector
=========

The corrector (``u_corrector``, module ``corrector``) removes the frequency offset and the
sampling-rate offset from the DDC's samples before the FFT. A 32-bit NCO drives a complex rotator
on every input sample, and a cubic Lagrange interpolator in Farrow form, stepped by its own 32-bit
accumulator, resamples the rotated stream at the spacing that the loop controller asks for. Input
samples are 12 bits (Q1.11) and outputs are 14 bits (Q1.13). The gain is 1.0, so at zero
frequency and mu = 0 an input value x leaves as exactly 4x.

The unit is a fixed pipeline with no FIFO. Every instance has the same latency, which is set only
by the spacing of the input samples.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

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
   * - ``ddc_valid``
     - in
     - 1
     - A sample is on the DDC pins in this cycle
   * - ``ddc_i``, ``ddc_q``
     - in
     - 12
     - DDC sample, signed Q1.11 (1.0 = 2048)
   * - ``loop_update``
     - in
     - 1
     - One-cycle pulse that carries a new NCO frequency and resampler step
   * - ``loop_nco_freq``
     - in
     - 32
     - Phase increment per input sample, signed, in units of 2π/2\ :sup:`32`
   * - ``loop_rs_step``
     - in
     - 32
     - Output spacing in input samples, unsigned Q2.30 (1.0 = 2\ :sup:`30`)
   * - ``fft_valid``
     - out
     - 1
     - A corrected sample is on ``fft_i`` and ``fft_q`` in this cycle
   * - ``fft_i``, ``fft_q``
     - out
     - 14
     - Corrected sample, signed Q1.13 (1.0 = 8192)

``ddc_valid``, ``ddc_i`` and ``ddc_q`` are captured in the unit's input register with no logic
in front. ``fft_valid``, ``fft_i`` and ``fft_q`` leave from the output register, which is placed
at the east edge and is fed through one transport register. Samples arrive at most once every 5
cycles, and any longer spacing is allowed.

Timing
------

Cycles are counted at the unit's pins. Let the newest tap of an interval be the sample whose
``ddc_valid`` is high in cycle T. The interval runs from the sample two before it (the earlier
tap, which an output at mu = 0 reproduces) to the sample one before it. Its first output has
``fft_valid`` high in cycle T + 13 and a second output, when there is one, in cycle T + 14.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Latency
     - First output
     - Second output
   * - From the newest tap, any spacing
     - 13 cycles
     - 14 cycles
   * - From the earlier tap, samples 5 cycles apart
     - 23 cycles
     - 24 cycles

Wider spacing adds its extra cycles between the earlier and the newest tap, so the latency from
the earlier tap grows by the same amount. The bench figure ``ddc_to_fft_latency_cycles`` is the
larger of the two at 5-cycle spacing, 24 cycles.

The pipeline behind the newest tap has 13 registers:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Register
     - Loaded at the end of cycle
     - Content
   * - 1
     - T
     - input register
   * - 2 to 4
     - T + 1 to T + 3
     - rotator quarter products, full products, rotated sample
   * - 5
     - T + 4
     - delay line and basis filters
   * - 6 and 7
     - T + 5, T + 6
     - cubic step (quarter products, then sum)
   * - 8 and 9
     - T + 7, T + 8
     - square step (quarter products, then sum)
   * - 10 and 11
     - T + 9, T + 10
     - linear step (quarter products, then sum and saturation)
   * - 12
     - T + 11
     - transport register
   * - 13
     - T + 12
     - output register

A second output runs one cycle behind the first through registers 6 to 13. Register 5 and the
linear coefficient register are loaded once per input sample (at the end of T + 4 and T + 7) and
serve both outputs. The next sample loads them at the end of cycle T + 9 and T + 12 at the
earliest, after their last use.

NCO
---

The phase register holds the phase of the next sample to arrive. It is 0 after reset, so the first
sample after reset has phase 0. In the cycle after a sample is captured (T + 1), the phase
register adds the current NCO frequency, and sine and cosine of the new phase are computed in
four pipeline stages while that sample is rotated. They are ready at the end of cycle T + 5, in
time for a next sample captured in T + 5. This computation is outside the latency.

Sine and cosine are 16-bit signed values with 1.0 = 16384 (Q2.14). The phase φ is split into the
quadrant φ[31:30], the table index k = φ[29:22] and the offset o = φ[21:8] − 8192, which is the
distance from the centre of the table interval. The table holds
S(k) = round(16384 sin((k + 0.5) π / 512)) for k from 0 to 255, and two copies of it are read
at k and at 255 − k (the latter is the cosine at the same point).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Stage
     - Operation
     - Width and rounding
   * - lookup
     - s = S(k), c = S(255 − k), d = round(o × 25736, 15)
     - s, c unsigned 15 bits, d signed 14 bits in units of 2\ :sup:`−21` rad
   * - product
     - d × c and d × s, each as four products by 4-bit groups of the table value
     - four signed 18-bit products
   * - sum
     - sin = round(s × 2\ :sup:`21` + d × c, 21), cos = round(c × 2\ :sup:`21` − d × s, 21)
     - 16 bits, cannot overflow
   * - quadrant
     - quadrant 0 (sin, cos), 1 (cos, −sin), 2 (−sin, −cos), 3 (−cos, sin)
     - 16 bits

One set of four products and one adder serve both outputs. The value of the sine output is
formed at T + 3 (products) and T + 4 (sum), and that of the cosine output one cycle later, so
both registers load at the end of T + 5. The quadrant chooses the table value and the addend for
each, and a negated output is formed by negating d and the addend and rounding with 2\ :sup:`20`
− 1 in place of 2\ :sup:`20`, which gives exactly −round(x, 21).

The constant 25736 is 2π × 2\ :sup:`12` rounded. The error against the exact sine and cosine
is at most about 1.1 LSB of 2\ :sup:`−14`. Table rounding gives 0.5 LSB, the final rounding 0.5
LSB, and the omitted second-order term d²/2 at most (π/1024)²/2, or 0.08 LSB. Phase 0 gives
exactly (0, 16384), which is also the reset value of the output register.

Rotator
-------

The rotator multiplies the input by cos + j sin:

* ``out_i`` = narrow(i × cos − q × sin, 12, 14)
* ``out_q`` = narrow(i × sin + q × cos, 12, 14)

narrow(x, n, w) rounds half up by n bits and saturates to w bits. Each product is formed in the
first stage as four 12 by 4 products by 4-bit groups of sine or cosine (the top group signed),
summed in the second, and combined, rounded and saturated in the third. Inputs
near a corner of the 12-bit square reach 1.41 of full scale when rotated by 45 degrees, so the
saturation is reached in normal use.

Resampler
---------

The resampler accumulator is 32 bits, unsigned Q2.30. It holds the position of the next output
relative to the earlier tap of the current interval. It is 0 after reset, so the first output
reproduces the second sample after reset (mu = 0 in the interval from sample 1 to sample 2, with
sample 0 as the first tap).

No output is produced until four samples have been accepted after reset. From the fourth sample
on, every accepted sample is the newest tap of one interval and is handled in three cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - T + 2
     - If the accumulator is below 1.0, an output is emitted with its position, and the step is
       added
   * - T + 3
     - The same test again, for a second output
   * - T + 4
     - 1.0 is subtracted, moving to the next interval

Each of these is one 32-bit add, and the test is the two integer bits being zero. mu is the
fraction rounded half up to 16 bits (unsigned Q0.16) and saturated at 65535. mu6 follows in the
next two cycles, so both are ready when the output enters the cubic step.

The step is limited to the range 0.5 to 2.0 (2\ :sup:`29` to 2\ :sup:`31`) when it is taken from
``loop_rs_step``. The lower limit keeps the outputs of one interval to two, and the upper limit
keeps the accumulator below 3.0, so it never wraps.

Interpolator
------------

The interpolator is a cubic Lagrange polynomial through the taps x\ :sub:`−1`, x\ :sub:`0`,
x\ :sub:`1` and x\ :sub:`2` (oldest to newest), evaluated at mu in Horner form:

y = x\ :sub:`0` + mu (c\ :sub:`1` + mu (c\ :sub:`2` + mu c\ :sub:`3`))

with c\ :sub:`2` = (x\ :sub:`−1` + x\ :sub:`1`)/2 − x\ :sub:`0`,
c\ :sub:`3` = (x\ :sub:`2` − x\ :sub:`−1`)/6 + (x\ :sub:`0` − x\ :sub:`1`)/2 and
c\ :sub:`1` = (x\ :sub:`1` − x\ :sub:`−1`)/2 − c\ :sub:`3`. Taps are the rotated 14-bit
samples, and each rail (I and Q) is computed alike. The division by 6 is moved onto mu for the
cubic step (mu6 = mu/6) and onto a constant product for c\ :sub:`1`.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Term
     - Definition
     - Format
   * - cubic
     - round(3 (x\ :sub:`0` − x\ :sub:`1`) + x\ :sub:`2` − x\ :sub:`−1`, 1), that is
       6 c\ :sub:`3`
     - 16 bits, LSB 2\ :sup:`−12`
   * - square
     - x\ :sub:`−1` + x\ :sub:`1` − 2 x\ :sub:`0`, that is c\ :sub:`2`
     - 16 bits, LSB 2\ :sup:`−14`
   * - slope
     - x\ :sub:`1` − x\ :sub:`−1`
     - 15 bits, LSB 2\ :sup:`−13`
   * - mu6
     - round(mu × 43691, 16), formed as mu × 2\ :sup:`16` − mu × 21845
     - unsigned 16 bits, LSB 2\ :sup:`−18`
   * - linear
     - round(slope × 2\ :sup:`16` − cubic × 43691, 14), formed as (slope − cubic) × 2\ :sup:`16`
       + cubic × 21845, that is c\ :sub:`1`
     - 19 bits, LSB 2\ :sup:`−16`
   * - inner
     - round(square × 2\ :sup:`16` + cubic × mu6, 17)
     - 16 bits, LSB 2\ :sup:`−13`
   * - middle
     - round(linear × 2\ :sup:`13` + inner × mu, 16)
     - 16 bits, LSB 2\ :sup:`−13`
   * - y
     - narrow(x\ :sub:`0` × 2\ :sup:`16` + middle × mu, 16, 14)
     - 14 bits, Q1.13

The constant 43691 is 2\ :sup:`18`/6 rounded. Every product by mu or mu6 is made as four
16 by 4 products (4-bit groups of mu, unsigned) in one stage and summed with the addend and the
rounding constant in the next. A 16 by 8 product with its carry-propagate adder fills a whole
cycle after synthesis, so the narrower products are used to keep setup margin.

Each rail has two such multiplier groups, each with its adder one cycle behind it:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Cycle
     - Group a and adder a
     - Group b and adder b
   * - T + 3, T + 4
     - mu × 21845 of the first and second output (I rail only)
     -
   * - T + 4, T + 5
     - mu6 sums
     -
   * - T + 5, T + 6
     - cubic × mu6
     - cubic × 21845 at T + 6
   * - T + 6, T + 7
     - inner sums
     - linear sum at T + 7
   * - T + 7, T + 8
     -
     - inner × mu, then middle sums at T + 8, T + 9
   * - T + 9, T + 10
     -
     - middle × mu, then output sums at T + 10, T + 11

Neither group has work more than 4 cycles after its first product, so the next sample, at
least 5 cycles later, never meets it, whatever the spacing.

Only y is saturated. For taps within ±1.0 the Lagrange terms are bounded by the sums of the
absolute weights: \|c\ :sub:`3`\| ≤ 4/3, \|inner\| ≤ 2, \|linear\| ≤ 2 and \|middle\| ≤ 2.25, and
cubic stays within ±8 (32766 in its LSB). Each of these words holds at least ±4, so no
intermediate can overflow, and y itself is bounded by 1.25, which the saturation at 14 bits
covers. At mu = 0 every product is zero and y equals x\ :sub:`0` exactly.

Loop updates
------------

A ``loop_update`` in cycle u loads the pair into the unit's loop registers, with the step
limited as above. The first sample that uses the new pair is the first whose ``ddc_valid`` is high
in cycle u or later. For that sample m:

* The new frequency is added to the phase after sample m, so it first changes the phase of
  sample m + 1. Sample m itself keeps the phase accumulated before it.
* The new step is used in the interval whose newest tap is sample m, that is between the outputs
  of that interval and when moving to the next one.

A second update before the next sample replaces the first. The step is copied into a slot
register at the end of cycle T + 1, so an update during the three accumulator cycles does not
reach them.

Reset
-----

Every register that controls behaviour is cleared by reset: the phase (0), the loop registers
(frequency 0, step 1.0), the accumulator (0), the sample count, every stage valid and the
output register (``fft_valid`` low, ``fft_i`` and ``fft_q`` zero). The sine and cosine register
resets to (0, 16384), the value for phase 0. The delay line and the arithmetic registers are not
reset, because no output uses them until four new samples have passed.

A reset in cycle a (``rst_n`` low in cycle a) ends every output in flight. ``fft_valid`` may
still be high in cycle a and is low from cycle a + 1 until the interpolator has four new
samples. A sample or a loop update in a cycle with ``rst_n`` low is ignored, and one in the first
cycle with ``rst_n`` high is taken as usual. Registers behind clock gates are cleared because the
gate opens during reset.

Clock gating
------------

Every sample-rate register group is behind its own ``clock_gate`` (26 in all), enabled by the
valid of the sample or output that loads it. The loop registers open on ``loop_update``. The
slot step, the phase, the NCO stages, the rotator stages, the delay line with the basis
registers and the two linear-coefficient stages open on the stage valids of an accepted sample.
The accumulator opens in its three cycles, the position registers and each Horner stage on the
output token, and the transport and output data on the last two output valids. The input
register and the valid chains are not gated.

Verification
------------

The model is ``model/corrector.py``. It takes samples and loop updates in cycle order with their
cycle numbers and returns each output with the cycle in which ``fft_valid`` shows it. The unit
bench in ``tests/unit/corrector/`` (``make -C tests/unit/corrector``) drives the RTL from the
model's stimulus cycle by cycle and compares ``fft_valid`` in every cycle and the output value in
every valid cycle. Its stimulus covers:

* random samples at zero frequency and step 1.0
* a tone removed by the NCO
* steps of 0.5, 0.75, 1.3 and 2.0 and steps outside the limits, with two outputs in many slots
* full-scale corners and alternating full-scale samples with rotation, for saturation
* loop updates at random cycles, including the cycle of a sample and the cycles next to it
* gaps of up to 40 cycles in ``ddc_valid``
* resets of 1, 3 and 8 cycles in mid-stream, with an update inside the reset and a sample and
  an update in the first cycle after it
* a step just above 0.5 at spacings of 5, 6 and 7 cycles, with two outputs in every slot

The bench measures the latency from the ``ddc_valid`` cycle of each output's earlier tap at
5-cycle spacing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - Outputs compared (seed 1)
     - 4,409, no mismatch
   * - Latency, first output
     - 23 cycles
   * - Latency, second output
     - 24 cycles
   * - Planted fault (one input LSB changed behind the model)
     - fails, one mismatch

Implementation
--------------

Products and the two 32-bit accumulators are written out in ``corrector_multiplier`` (rows of
partial products, 3:2 compressors and a carry-select final add) and ``corrector_adder``
(carry-select in 8-bit blocks). Inferred products and adds were mapped to single ripple chains,
which cost up to 260 ps in a stage. The figures below are from the unit estimate of release 1.1
(LVT, SS corner, no wires, ideal clock), before the folds below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis
     - 22,655
   * - Flip-flops
     - 1,984
   * - Clock gates
     - 24
   * - Worst setup slack before timing repair
     - −47 ps
   * - Worst setup slack after timing repair
     - +10 ps

Fold table
----------

A sample arrives at most once every 5 cycles, so a multiplier that works in one or two cycles
of a slot is idle in the others and can take further products there. The table lists every
multiplier and wide adder of release 1.1 with its work in the worst case, a step of 0.5 with two
outputs in every slot. Cycles are pin cycles counted from the ``ddc_valid`` of the newest tap
at T, as in Timing. An operation is on the latency path when moving it to a later cycle would
move ``fft_valid``. Farrow rows count both rails.

Cells are from synthesis (``make synth``) and are counted by ``scripts/count_cells.tcl`` on the
netlist. Release 1.1 (RTL of commit 771a1bf) gives 34,581 cells in the ``u_corrector`` row. A
unit written out in ``corrector_multiplier`` or ``corrector_adder`` has its own count in
``synth_stat.txt``, and other operations are counted with the module that holds them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 12 10 10 28

   * - Operation
     - Units
     - Per slot
     - Cycles
     - Latency path
     - Cells
     - Fold
   * - NCO phase
     - one 32-bit adder
     - 1
     - T + 1
     - no
     - 214
     - none, one add in a one-cycle feedback loop
   * - NCO offset scaling
     - o × 25736, 14 bits by a constant
     - 1
     - T + 2
     - no
     - in ``nco``
     - none, one product per sample
   * - NCO correction products
     - eight 14 by 4
     - 2
     - T + 3
     - no
     - 2,651
     - A, one set of four for both values
   * - NCO sums and quadrant
     - two 38-bit adders, two negations
     - 2
     - T + 4, T + 5
     - no
     - in ``nco`` (2,414)
     - A, one adder with the sign in its operands
   * - Rotator products
     - sixteen 12 by 4
     - 4
     - T + 1
     - yes
     - 4,996
     - none, every product is needed in its cycle
   * - Rotator sums
     - four 28-bit and two 29-bit adders
     - 6
     - T + 2, T + 3
     - yes
     - in ``rotator`` (2,676)
     - none, as the products
   * - Resampler accumulator
     - one 32-bit adder
     - 3
     - T + 2 to T + 4
     - no
     - 214
     - none, it already serves three adds in a feedback loop
   * - mu6 products
     - two 17 by 8 by the bytes 170 and 171
     - 2
     - T + 3, T + 4
     - no
     - 1,080
     - B, in group a of the I rail
   * - mu6 sum
     - one 32-bit adder
     - 2
     - T + 4, T + 5
     - no
     - in ``farrow_control`` (601)
     - B, in adder a of the I rail
   * - Basis filters
     - three adders of up to 18 bits, each rail
     - 1
     - T + 4
     - yes
     - in ``farrow``
     - none, one use of small adders
   * - Linear coefficient product
     - two 16 by 8 by the bytes, each rail
     - 1
     - T + 5
     - no
     - 2,266
     - B, in group b
   * - Linear coefficient sum
     - one 33-bit adder, each rail
     - 1
     - T + 6
     - no
     - in ``farrow``
     - B, in adder b
   * - Cubic step products
     - four 16 by 4, each rail
     - 2
     - T + 5, T + 6
     - yes
     - 3,114
     - B, group a
   * - Square step products
     - four 16 by 4, each rail
     - 2
     - T + 7, T + 8
     - yes
     - 3,114
     - B, group b
   * - Linear step products
     - four 16 by 4, each rail
     - 2
     - T + 9, T + 10
     - yes
     - 3,114
     - B, group b
   * - Step sums
     - three 33-bit adders, each rail
     - 2 each
     - T + 6 to T + 11
     - yes
     - in ``farrow`` (6,172)
     - B, adders a and b

Each fold keeps every step product and every output in its release 1.1 cycle, so no port cycle
moves. Only the linear coefficient product moves, from T + 5 to T + 6, which is still before its
first use at T + 8. The trial syntheses save
the following cells in the ``u_corrector`` row:

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Fold
     - Change
     - Cells after
     - Saved
   * - B
     - two multiplier groups and two adders for each Farrow rail
     - 26,786
     - 7,795
   * - A
     - one set of NCO correction products, after B
     - 24,773
     - 2,013

Fold B removes 6,460 cells of multiplier units (8 of the 24 step units, the 4 units of the
linear coefficient product and the 2 units of mu6), and ``farrow`` and ``farrow_control``
lose a further 1,405 cells of adders and part registers. Fold A removes four units (1,292 cells)
and 728 cells of adders, registers and quadrant logic.

The Farrow needs six step products per rail in five cycles, so two groups per rail is the
least. A group must also finish its work within 5 cycles of its first product. At a spacing of
6 or 7 cycles, mu6 of the first output at T + 3 in the group that holds the linear step would
meet the previous sample's linear step (T + 9, T + 10 of that sample). Group a therefore takes
mu6 (T + 3, T + 4) and the cubic step (T + 5, T + 6), and group b takes the linear coefficient
product (T + 6), the square step (T + 7, T + 8) and the linear step (T + 9, T + 10).

The rotator stays as it is, since its four products and their sums fill registers 2 to 4 of the
13, and a fold over more cycles would add cycles behind the newest tap. The two accumulators,
the offset scaling and the basis filters do one operation per sample, or serve a one-cycle
feedback loop, so sharing them would save only a multiplexer's worth.

Folds made
~~~~~~~~~~

Both folds of the table are made. Each cell count is the ``u_corrector`` row of
``scripts/count_cells.tcl`` on the ``make synth`` netlist of the RTL of the commit named.

.. list-table::
   :header-rows: 1
   :widths: 10 42 20 14 14

   * - Fold
     - What is shared
     - Cycles used
     - Cells after
     - Commit
   * - none
     - release 1.1
     -
     - 34,581
     - 771a1bf
   * - B
     - mu6, linear coefficient product and the three Horner steps in two groups of four 16 by 4
       units per rail, step sums in two adders per rail
     - a: T + 3 to T + 6, b: T + 6 to T + 10
     - 26,786
     - ae81ae9
   * - A
     - NCO correction products of sine and cosine in one group of four 14 by 4 units and one
       adder
     - T + 3, T + 4 (sums T + 4, T + 5)
     - 24,773
     - 47b5dff

Together they save 9,808 cells (28.4%) of the unit, and the synthesis of 47b5dff counts 116,482
cells in all. Timing of the shared stages, which now have a multiplexer in front of each
multiplier and adder, was not run at placement.

The unit bench (``make -C tests/unit/corrector run``) passes with 4,409 outputs and its planted
fault still fails. The top-level run ``fold_worst`` holds the folds' worst case: the timing
loop takes the step down to 0.5, so every slot holds two outputs, first at a spacing of 5 cycles
and then of 7. A second output handed the first output's mu6 operand fails that run with 2,199
mismatches, and nine of the eleven release 1.1 runs fail with one to four. With the twelve runs
at commit 1ba310d, sign-off's mutants check catches 29 of 30 drawn mutants (2 proved
equivalent) and 17 of 20 in control logic, and coverage reaches 98.9% of lines and 98.1% of
branches. No mutant survives in the corrector. The rotator mutant that survived the earlier runs
(the low bit of a 12 by 4 product stuck at 0, which reaches the output only when the rotated sum
sits exactly at a rounding step) fails ``fold_worst`` on a single ``fft_`` beat, so that catch
rests on one sample of the run.
