Pilot engine
============

The pilot engine (``u_pilot``, module ``pilot_engine``) keeps the continuous pilots of the last 16
symbols and compares each new pilot with the same pilot 1, 4 and 16 symbols earlier. For every
span it sums the differential products (the common sum S) and the products weighted by the
pilot's centred subcarrier index (the slope sum W), together with the weight moments that the
loop controller needs to turn W into a timing slope. At each symbol start it closes the sums of
the symbol before and hands them to ``u_loop``.

The store is two ``fakeram_256x128`` macros behind ``sram_256x128`` wrappers. The products run in
``pilot_product``, an eight-stage pipeline that takes one differential product per cycle.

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
   * - ``cfg_chan_enable``
     - in
     - 1
     - Channel enable from the register file
   * - ``cfg_fft_mode``
     - in
     - 1
     - FFT mode (0 4K, 1 8K)
   * - ``cls_valid``
     - in
     - 1
     - A classified cell is on the ``cls_`` bus
   * - ``cls_symbol_start``
     - in
     - 1
     - The cell is the first of its symbol
   * - ``cls_index``
     - in
     - 13
     - Subcarrier index
   * - ``cls_type``
     - in
     - 4
     - Cell type, pilots have ``TYPE_CONT_PILOT`` (2)
   * - ``cls_i``, ``cls_q``
     - in
     - 16
     - Raw cell, signed Q1.15
   * - ``pil_valid``
     - out
     - 1
     - One-cycle pulse, a symbol's sums are on the ``pil_`` bus
   * - ``pil_span_valid``
     - out
     - 3
     - Bit s is set when span s had at least one product (s = 0, 1, 2 for spans 1, 4, 16)
   * - ``pil_common_i``, ``pil_common_q``
     - out
     - 3 x 32
     - Common sum S of each span, signed
   * - ``pil_slope_i``, ``pil_slope_q``
     - out
     - 3 x 32
     - Slope sum W of each span, signed
   * - ``pil_weight``
     - out
     - 3 x 32
     - Sum of squared weights of each span, unsigned
   * - ``pil_weight_sum``
     - out
     - 3 x 20
     - Sum of weights of each span, signed
   * - ``pil_count``
     - out
     - 3 x 8
     - Number of products in each span
   * - ``stat_symbols``
     - out
     - 16
     - Symbols closed since reset, wrapping
   * - ``stat_pilot_excess``
     - out
     - 16
     - Pilots ignored because their symbol already had 128, saturating

Every ``pil_`` output is a register. The bus holds its values from the ``pil_valid`` cycle until
the next ``pil_valid``.

Pilots and the store
--------------------

A pilot is a ``cls_`` beat with ``cls_type`` equal to ``TYPE_CONT_PILOT``. Pilots are numbered
from 0 in the order they arrive within a symbol, and the first 128 are kept. A pilot beyond the
128th is ignored and counted in ``stat_pilot_excess``. Pilots that arrive before the first symbol
start after a reset are ignored and not counted.

The store holds 16 slots of 128 pilots. A pilot is one 32-bit word (I in bits 31:16, Q in bits
15:0), and four pilots share a 128-bit store word, pilot p in bits 32(p mod 4)+31 to 32(p mod 4).
Pilot p of slot n is in store word 32n + p/4. Bit 8 of the word address selects the macro, so
slots 0 to 7 are in ``u_store_low`` and slots 8 to 15 in ``u_store_high``.

The macros have no write mask, so pilots are collected in a 128-bit staging register and written a
word at a time. A word is written after its fourth pilot. The last word of a symbol, if it holds
fewer than four pilots, is written at the next symbol start, and its unused lanes carry whatever
the staging register held. No product ever reads those lanes.

A slot pointer advances by one (modulo 16) at every symbol start, and the symbol is written to the
slot it points to. Its history for span 1, 4 and 16 is in slots n - 1, n - 4 and n - 16 = n, so
the span 16 history is the old content of the very words being rewritten.

Slot counts
-----------

Each slot has a count of the pilots it holds. A count of zero marks a slot not written since the
last clear. At a symbol start the closing symbol's pilot count is stored for its slot, and the
counts of slots n - 1, n - 4 and n - 16 are copied for the new symbol. A product of pilot p for a
span is added to the sums only when p is below the span's copied count, so a product never uses a
store word that has not been written since the last clear, even after a symbol that was cut short.

At a symbol start every count is set to zero (the closing symbol's count included) when either of
these holds:

* ``cfg_chan_enable`` was low in any cycle since the previous symbol start, or since reset.
* ``cfg_fft_mode`` differs from the mode latched at the previous symbol start.

Core reset also clears every count. The store contents are never cleared and never assumed, so
data from power-up, from before a reset or from an earlier type map cannot reach a sum. The rule
on ``cfg_chan_enable`` covers a type map that was reloaded while the channel was disabled. The
register file refuses type-map access while the channel is enabled, so the map cannot change
without the enable going low.

Symbol control
--------------

A symbol is closed by the ``cls_symbol_start`` beat of the next one. Its sums go out, and
``stat_symbols`` increments, unless the enable rule above cleared the counts at that start, in
which case the symbol is discarded without a ``pil_valid``. The symbol that was open when the
channel was disabled is therefore dropped, since its closing start only comes after the channel is
enabled again. A symbol start after a reset opens the first symbol and closes nothing. A change of
FFT mode alone does not discard the closing symbol.

The FFT mode and the enable history are taken from the ``cfg_`` inputs at the start beat, which
the classifier delivers after the settings of that symbol have been applied. The FFT mode is then
held for the whole symbol.

Schedule
--------

Cycle t is the cycle in which a beat is on the ``cls_`` inputs. The beat is captured at the end of
cycle t and handled in the cycles below. Pilots arrive at least 5 cycles apart, so the actions of
two pilots never meet on the store or on the product pipeline.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - t + 1
     - Decode. At a symbol start the partial last word of the closing symbol is written, the
       counts are stored or cleared, and the slot pointer advances. A pilot enters the staging
       register.
   * - t + 2
     - Read of the pilot's word in slot n - 1. At a symbol start the history counts are copied
       and the close marker enters the product pipeline.
   * - t + 3
     - Read of the word in slot n - 4. The span 1 product is issued from the read data.
   * - t + 4
     - Read of the word in slot n. The span 4 product is issued.
   * - t + 5
     - The span 16 product is issued. After the fourth pilot of a word, the word is written to
       slot n.
   * - t + 12
     - ``pil_valid`` for the symbol closed at t.

The span 16 read of every pilot is in cycle t + 4 and the write of its word is in cycle t + 5 or at
the next symbol start, so each history word is read before it is overwritten. The latency from a
closing ``cls_symbol_start`` to ``pil_valid`` is ``PILOT_LATENCY`` (12 cycles). The last product of
the closing symbol enters the pipeline before the close marker, and the first product of the new
symbol enters after it.

Arithmetic
----------

For pilot x and its history value h (both 16-bit I and Q) the differential product is

.. math::

   P = \mathrm{narrow}(x \cdot h^{*}, 8, 25)

computed as the real sums x_I h_I + x_Q h_Q and x_Q h_I - x_I h_Q. Each of the four real products
is formed from 16 by 5-bit partial products on 4-bit digits of h (the top digit signed). The
digits are added in pairs and the pairs joined in the next two stages, so that no stage holds more
than one two-input add. The rounding half of the narrowing is added to x_I h_I and x_Q h_I with
their low digit pair. The exact sum needs 33 bits. Its largest magnitude is 2\ :sup:`31`, so
after rounding and the 8-bit shift it always fits 25 bits and never saturates.

The weight of a pilot is its centred index w = ``cls_index`` - c, with c = 2048 in 4K and 4096 in
8K, as a 13-bit signed value. The weighted product is

.. math::

   T = \mathrm{narrow}(w \cdot P, 12, 25)

formed from 13 by 6-bit partial products on 5-bit digits of P (the top digit signed), added in
three further stages, the last of which also saturates. Its largest
magnitude is 4096 times 2\ :sup:`23`, which fits 25 bits after the shift, so it never saturates
either. The squared weight w\ :sup:`2` is exact in 25 bits. Because w is the same for a
pilot's three spans, w\ :sup:`2` is formed once for each pilot, one 13 by 5-bit digit product a
cycle with the most significant digit (the sign) first, and held with w for the pilot's three
sums.

For each span the engine sums, over the products that are added:

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 44

   * - Sum
     - Terms
     - Width
     - Largest magnitude (128 products)
   * - S (common)
     - P
     - 32, signed
     - 2\ :sup:`30`
   * - W (slope)
     - T
     - 32, signed
     - 2\ :sup:`30`
   * - Q (weight)
     - w\ :sup:`2`
     - 32, unsigned
     - 2\ :sup:`31`
   * - M (weight sum)
     - w
     - 20, signed
     - 2\ :sup:`19`
   * - N (count)
     - 1
     - 8, unsigned
     - 128

No sum can overflow, so the accumulators neither wrap nor saturate. W carries the weight in units
of 4096 subcarriers (w / 4096).

Fold table
----------

A pilot arrives at most once in five cycles, so the worst case for every operator is a pilot in
every slot (beats in cycles t, t + 5, t + 10 and so on). The table lists each multiplier and wide
adder with its use in that case, in the cycles of the schedule above for the pilot beat of cycle t.
An operator is on a port's latency path when its result must reach the sums ahead of the close
marker, because the marker sets the ``pil_valid`` cycle, and with it the loop update and the DDC
sample that takes the new pair. When a symbol's last pilot is the cell just before the closing
start, its span 16 product reaches its sum two cycles ahead of the marker, so no such operator can
take more than one extra cycle.

The cells saved come from a trial synthesis (``make synth``, then ``scripts/count_cells.tcl`` on
the netlist) of release 1.1's RTL (commit 771a1bf) with that fold alone applied. They are the
difference from ``u_pilot`` in release 1.1's netlist, 27,988 cells on the same count.

.. list-table::
   :header-rows: 1
   :widths: 17 13 10 11 13 12 24

   * - Operator
     - Width
     - Uses per slot
     - Cycles
     - Latency path
     - Cells saved
     - Fold
   * - Real products x\ :sub:`I` h\ :sub:`I`, x\ :sub:`Q` h\ :sub:`Q`, x\ :sub:`Q` h\ :sub:`I`,
       x\ :sub:`I` h\ :sub:`Q` (stages 1 to 3)
     - four 16 × 16
     - 12
     - t + 4 to t + 8
     - yes
     - at most 2,843
     - Not made. The three history words of a pilot are read in consecutive cycles, so the four
       multipliers are busy in three cycles of the five. Three multipliers would take four
       cycles and use the one spare cycle ahead of the marker, with history words held for a
       second cycle, operand multiplexers and registers that realign the real products for the
       complex sums. The bound is a trial of commit 733725d with x\ :sub:`I` h\ :sub:`Q` left
       out (22,247 cells against 25,090), before those costs.
   * - Complex sums (stage 4)
     - two 33-bit
     - 6
     - t + 7 to t + 9
     - yes
     - none
     - None. Six sums in five cycles need two adders.
   * - Weighted products w P\ :sub:`I`, w P\ :sub:`Q` (stages 5 to 8)
     - two 13 × 25
     - 6
     - t + 8 to t + 13
     - yes
     - none
     - None. Six products in five cycles need two multipliers.
   * - Weight square w\ :sup:`2` (stages 1 to 3)
     - 13 × 13
     - 3, all equal
     - t + 4 to t + 6
     - no
     - 1,199
     - One 13 by 5-bit digit product a cycle, four digits for each pilot, with the result held
       for the pilot's three sums. The weight, which is the same for the three spans, is held
       once instead of being carried through seven stages.
   * - Span sums S, W, Q, M, N
     - three sets of five 32-bit, one 20-bit and one 8-bit adders
     - 3, one per span
     - t + 12, t + 13, t + 14
     - no, each sum keeps its cycle
     - 2,880
     - One set of adders for the three spans, each product taking its span's sums through a
       multiplexer.
   * - Weight w
     - 13-bit subtract
     - 1
     - t + 1 to t + 5
     - no
     - not tried
     - None. One use in each slot.

The counters and slot pointers (4 to 16 bits) are left out, since none is used more than once in
a slot.

Synthesis does not give the same count twice for the same RTL. Across the release 1.1 netlist and
the two trials, ``u_corrector``, whose RTL is unchanged, moved by up to 127 cells, and
``pilot_product`` moved by 334 cells in the span sums trial, which leaves it unchanged. Figures
closer than a few hundred cells are therefore not told apart.

Folds made
----------

Two rows of the fold table are folded. Each keeps every sum, and so every ``pil_`` output, in the
cycle of release 1.1, for the pilot beat of cycle t in the schedule above.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Row
     - Commit
     - Cycles used
     - Cells saved
   * - Weight square
     - 5e6d9cd, 3699d85
     - w is taken at the end of t + 6, as the span 16 product enters, and held through t + 11,
       which covers the weighted products in t + 8 to t + 10. The digits of w are chosen in
       t + 6 to t + 9, their products with w formed in t + 7 to t + 10 and added in t + 8 to
       t + 11, so that a stage holds one product or one add. w\ :sup:`2` and w are then held
       from t + 12 to t + 16, across the pilot's sums in t + 12 to t + 14.
     - 1,199 in the trial of its first form (5e6d9cd) alone
   * - Span sums
     - b50a9bc, 733725d, 03144b7
     - One set of adders serves the span whose product leaves the pipeline. The low halves of
       the 32-bit sums, the weight sum and the count are added in t + 12 (span 1), t + 13
       (span 4) and t + 14 (span 16), and the high halves with their carries one cycle later,
       in t + 13 to t + 15. The earliest close after this pilot reaches the sums in t + 16, so
       every sum is whole when the ``pil_`` outputs take it.
     - 2,880 in the trial of its first form (b50a9bc) alone

The span sums fold took three forms. Its first form put the multiplexer in front of whole 32-bit
adds, and ``scripts/unit_timing.sh pilot_engine`` gave a worst setup slack of -182.3 ps in them.
The second (733725d) copied the span's sums into a 188-bit register a cycle ahead and still
missed by 29.0 ps. The form made (03144b7) splits each 32-bit add into halves on consecutive
cycles, as the loop controller does, and meets the estimate (see Size and timing).
``make synth`` and ``scripts/count_cells.tcl`` give ``u_pilot`` these counts, against 27,988 in
release 1.1's netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Commit
     - ``u_pilot``
     - Saved
     - All units
   * - 3699d85 (first form of the span sums)
     - 23,711
     - 4,277
     - 122,031
   * - 733725d (second form)
     - 25,090
     - 2,898
     - 123,741
   * - 03144b7 (both folds as made)
     - 24,586
     - 3,402
     - 122,889

``pilot_product`` is the same RTL at 3699d85 and 03144b7, and its count moved from 15,075 to
15,872 cells between the two runs, so these figures are good to several hundred cells. The
engine itself (``pilot_engine`` without the product pipeline and the store wrappers) has
7,205 cells at 3699d85 and 7,271 at 03144b7.

Pilots for tracking
-------------------

A channel must type as ``TYPE_CONT_PILOT`` only the continuous pilots whose centred index w lies
within 0.29 of the FFT size of the centre (\|w\| ≤ 1,187 in 4K and 2,375 in 8K), that is within
0.29 of the sample rate. Continuous pilots further out are typed as data, which the pilot engine
ignores. The CMTS chooses the continuous pilot positions over the band of active subcarriers
(DOCSIS 3.1 Physical Layer Specification, section 7.5.15.2), so a wide channel can have continuous
pilots beyond the limit, and these are left out.

The limit comes from the corrector. Its cubic interpolator shifts the phase of a subcarrier by an
error that grows steeply toward half the sample rate and changes with the fractional delay mu.
With a sampling offset, mu moves from symbol to symbol, so the error enters the differential
products and, through the weights, mostly the slope sum W. The timing loop takes it for a timing
drift, and the step ripples with the period of mu, 1 / (offset × L) symbols for symbols of L
samples (23 symbols at 10 ppm in 4K with a 256-sample prefix).

The limit was set from the closed-loop model run (Verification chapter) with 64 continuous pilots
spread evenly up to ±0.464 of the sample rate and the default gains of the loop controller, typing
only those up to a given frequency. The table gives the largest step error from symbol 30 on, in
step units (1,074 to the ppm), at 10 ppm, the worst of the offsets tried from 5 to 60 ppm, and at
40 ppm. The runs were 120 symbols long at 10 ppm and 80 at 40 ppm.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Highest tracked pilot (sample rate)
     - Pilots tracked
     - Step error at 10 ppm
     - Step error at 40 ppm
   * - 0.214
     - 30
     - 237
     - 104
   * - 0.258
     - 36
     - 466
     - 151
   * - 0.287
     - 40
     - 675
     - 204
   * - 0.317
     - 44
     - 945
     - 291
   * - 0.361
     - 50
     - 1,465
     - 498
   * - 0.405
     - 56
     - 2,149
     - 885
   * - 0.464
     - 64
     - 3,364
     - 1,746

At the limit of 0.29 the worst case is 0.63 ppm against the 1 ppm tolerance of the closed-loop
run, and the next row, at 0.317, already uses 0.88 ppm. The table holds for pilots spread evenly
up to the limit in 4K with the default gains. Pilots bunched near the limit, 8K channels and other
gains were not measured.

Size and timing
---------------

The capture registers, the staging word, the slot counts, each of the eight product stages, the
held weight, the square steps, the held square, the high-half operands, the low and the high
halves of each span's sums and the ``pil_`` outputs sit behind their own ``clock_gate``, enabled
by the beat, the stage valid, the span 16 product's stage valid, the add of a half or the close
marker. The product registers and the staging
word have no reset, because a valid or a slot count qualifies every use of them.

The unit synthesis is ``scripts/unit_timing.sh pilot_engine`` (SS, LVT, ideal clock, no wires),
and the full synthesis is ``make synth`` counted by ``scripts/count_cells.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the folds
     - After the folds (03144b7)
   * - Cells, unit synthesis
     - 20,380
     - 17,789
   * - Setup slack, unit synthesis
     - +2.0 ps, in the 16 by 5-bit digit products of the first stage
     - +0.2 ps, in the low halves of the span sums
   * - Cells of ``u_pilot``, full synthesis
     - 27,988 (release 1.1's netlist)
     - 24,586
   * - Flip-flops and clock gates, full synthesis
     - 3,576 and 16
     - 3,380 and 23

After the folds the flip-flops are mostly the product pipeline (1,481), the sums and the outputs
(1,128), the store wrappers' read registers (258) and the high-half operands and carries (53).

Reset and settings
------------------

Core reset clears the slot pointer, every count, the open symbol, the sums, the ``pil_`` outputs
and both status counters, and sets the engine as if the channel had been disabled. A reset in
mid-symbol drops the open symbol, and sums that were in the product pipeline are lost. The store
keeps its contents, which the counts then exclude. Clock-gated registers are reset through the
gate, which the reset opens.

Unit test
---------

``tests/unit/pilot/run.py`` (also ``make -C tests/unit/pilot``) drives the engine with cells from
``model/pilot.py`` and compares every ``pil_valid`` cycle and every ``pil_`` field, then the excess
count. The store starts with random contents, and the model raises an error if a product that is
added ever uses a store word never written since the last clear. One run of about 44,000 cycles
closes 98 symbols and takes about 5 seconds with the Verilator build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - Stimulus
   * - Power-up
     - Reset with random store contents, 4K, 45 pilots with the first cell a pilot, 20 symbols
   * - Reset
     - Core reset after 25 cells of a symbol, then 20 symbols, one of them cut short
   * - FFT mode
     - Change to 8K with 130 pilots in each symbol (2 ignored each), 20 symbols
   * - Enable
     - 20 symbols of 8 pilots, the channel disabled for 200 cycles, a new set of 48 pilots, enabled
       again, 20 symbols

Cell values are random over the full 16-bit range, with -32768 and 32767 in one cell of twenty.
``make -C tests/unit/pilot plant`` flips bit 14 of I in the first pilot of the fifth symbol in
the stimulus given to the RTL alone, and passes only when the run then fails (3 sums differ).

The second part of the top-level run ``fold_worst`` holds the worst case of both folds. Its
symbols are 40 continuous pilots and nothing else, so a pilot arrives every 5 cycles, each symbol
starts and ends with one, and both loop errors use span 16. Each close then reaches the sums in
the cycle after the high halves of the last pilot's span 16 product, and the first product of
the next symbol in the cycle after the close. No other bench run has a product reach the sums in
the cycle after a close. A clear of the sums taken one cycle after the close, and dropped when a
product arrives in that cycle, fails this run and passes the eleven runs of release 1.1
(Verification chapter, section Fold worst case).
