Classifier
==========

The classifier (``u_classifier``, module ``classifier``) captures the FFT's cells and the channel
estimator's inverse coefficients at the east edge, looks up each cell's type in the type map and
multiplies every cell by its coefficient. Cells accepted while the channel is enabled leave as one
beat each on the ``cls_`` bus, which feeds the pilot engine, the PLC tracker and the NCP decoder.
The type map is two ``fakeram_256x64`` macros behind ``sram_256x64`` wrappers, loaded and read back
over APB through the register bridge.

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
   * - ``cell_valid``
     - in
     - 1
     - A cell is on the cell pins in this cycle
   * - ``cell_symbol_start``
     - in
     - 1
     - The cell is the first of its symbol
   * - ``cell_index``
     - in
     - 13
     - Subcarrier index, 0 to 8,191
   * - ``cell_i``, ``cell_q``
     - in
     - 16
     - Cell, signed Q1.15
   * - ``cell_coef_i``, ``cell_coef_q``
     - in
     - 16
     - Inverse channel coefficient, signed Q4.12 (1.0 = 4096)
   * - ``cfg_chan_enable``
     - in
     - 1
     - Channel enable from the register file
   * - ``cfg_pending``
     - in
     - 1
     - A commit waits for the next symbol start
   * - ``cfg_next_chan_enable``
     - in
     - 1
     - Channel enable that the waiting commit applies
   * - ``tmap_req``
     - in
     - 1
     - One-cycle type-map access request
   * - ``tmap_we``
     - in
     - 1
     - The request is a write
   * - ``tmap_addr``
     - in
     - 9
     - Word address, 0 to 511
   * - ``tmap_wdata``
     - in
     - 64
     - Word to write
   * - ``tmap_ack``
     - out
     - 1
     - One-cycle acknowledge of a request
   * - ``tmap_rdata``
     - out
     - 64
     - Word read, valid in the ``tmap_ack`` cycle of a read
   * - ``cell_start``
     - out
     - 1
     - A captured cell carries ``cell_symbol_start``
   * - ``cls_valid``
     - out
     - 1
     - Beat of one accepted cell
   * - ``cls_symbol_start``
     - out
     - 1
     - The beat's cell was the first of its symbol
   * - ``cls_index``
     - out
     - 13
     - The cell's index
   * - ``cls_type``
     - out
     - 4
     - The cell's type from the map
   * - ``cls_i``, ``cls_q``
     - out
     - 16
     - The captured cell, unchanged
   * - ``cls_eq_i``, ``cls_eq_q``
     - out
     - 16
     - Equalized cell, signed Q3.13 (1.0 = 8192)

Pipeline
--------

A cell on the pins in cycle *t* passes through the stages below. Cells arrive at least five cycles
apart, so the capture registers hold a cell through cycle *t* + 5 and the later stages read its
index and value there instead of carrying them along.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - *t*
     - The cell is on the pins and is captured at the end of the cycle. The capture registers are
       clocked through a gate opened by ``cell_valid``.
   * - *t* + 1
     - ``cell_start`` is high if the cell carries ``cell_symbol_start``. The partial products of
       *ac* and *bd* are formed and registered.
   * - *t* + 2
     - The cell is accepted if ``cfg_chan_enable`` is high in this cycle. An accepted cell reads
       its type-map word, registers its narrowed real part and forms and registers the partial
       products of *ad* and *bc*.
   * - *t* + 3
     - The type is selected from the word read, and the imaginary part is narrowed. The beat is
       registered.
   * - *t* + 4
     - ``cls_valid`` and the other ``cls_`` outputs show the beat.

The classified beat therefore follows the cell pins by L\ :sub:`cls` = 4 cycles, and
``cell_start`` follows them by 1 cycle. Both latencies are fixed. Beats keep the order of the
cells, and a cell that is not accepted leaves no beat and no gap in the timing of the others.

Channel enable
--------------

``cell_start`` is produced for every captured cell with ``cell_symbol_start``, whether or not the
channel is enabled. The register file applies committed settings on it, so a new
``cfg_chan_enable`` appears in cycle *t* + 2 of the first cell of a symbol. Because the enable is
judged in that same cycle, the value applied at a symbol start governs the whole symbol, its first
cell included. While ``cfg_chan_enable`` is low no cell is accepted and the type map is never read
for a lookup, so an unloaded map can never produce an unknown type. Reset clears the enable in the
register file, and software sets it after loading the map.

The acceptance flag is a register. In cycle *t* + 1 the classifier forms the enable that the
register file will hold in cycle *t* + 2: ``cfg_next_chan_enable`` if the cell carries the symbol
start while ``cfg_pending`` is high, else ``cfg_chan_enable``. The flag therefore equals
``cfg_chan_enable`` in cycle *t* + 2 in every case, and the register file's output, which
travels across the die, does not lead the equalizer's sum.

Type map
--------

The map holds 8,192 four-bit entries, entry *n* for ``cell_index`` *n*, in 512 words of 64 bits.
Entry *n* is in word *n* / 16 at bits 4(*n* mod 16) + 3 down to 4(*n* mod 16). Word address
bit 8 (``cell_index`` bit 12) selects the macro (``u_map_low`` for 0, ``u_map_high`` for 1) and
bits 7 to 0 address the word inside it. The type codes are those of ``lesath_pkg`` (0 unused,
1 data, 2 continuous pilot, 3 scattered pilot, 4 PLC, 5 NCP). Codes 6 to 15 pass through
unchanged, and the downstream units treat them as unused.

An access is requested with a one-cycle ``tmap_req`` together with ``tmap_we``, ``tmap_addr``
and ``tmap_wdata``, which are registered with the request. The access is carried out in the
next cycle, and ``tmap_ack`` follows the request by 3 cycles, with ``tmap_rdata`` valid in the
same cycle for a read. A write replaces the whole word. Only one access may be outstanding, and
the register bridge waits for the acknowledge before it sends another request.

The register bridge refuses type-map access while the channel is enabled or an enable is
pending, so accesses and lookups do not normally meet. If a request does reach the macros in a
cycle with a lookup, the lookup is served and the access waits one cycle, so the acknowledge then
follows the request by 4 cycles. A lookup is never delayed.

Equalizer
---------

With the cell *a* + j\ *b* and the coefficient *c* + j\ *d*, the equalized cell is

.. math::

   \mathrm{eq\_i} = \mathrm{narrow}(ac - bd,\ 14,\ 16), \qquad
   \mathrm{eq\_q} = \mathrm{narrow}(ad + bc,\ 14,\ 16)

where narrow adds 2\ :sup:`13`, shifts right arithmetically by 14 bits and saturates to the
16-bit range (-32,768 to 32,767). The products carry Q1.15 times Q4.12, which is Q5.27, and the
shift of 14 leaves Q3.13. An ideal channel (coefficient 1.0 = 4096) keeps the cell's value, so a
cell word *x* becomes *x* / 4 and unit-power constellation points land at their nominal values
times 8,192.

The multiply is split so that no stage holds more than a 16 by 8 array with its adder. Four
multipliers, each the cell's I or Q times one byte of a coefficient, serve two passes. In the first
pass they take the coefficient that forms *ac* and *bd*, and in the second the other one, which
forms *ad* and *bc*. The captured cell and coefficient hold through *t* + 5, so the second pass
reads them in place.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Operation
     - Width
   * - *t* + 1
     - The cell times the signed high byte and the cell times the unsigned low byte of *c* (for
       *a*) and *d* (for *b*) are registered.
     - 4 products of 24 bits
   * - *t* + 2
     - *ac* - *bd* + 2\ :sup:`13` is formed from the registered parts (each product is the high
       part shifted left by 8 plus the low part), and bits 29 to 14 are registered, saturated when
       bits 32 to 29 are not all equal. The multipliers form the parts of *ad* and *bc*, which
       replace the first pass's.
     - 4 products of 24 bits, 1 sum of 33 bits, 1 result of 16 bits
   * - *t* + 3
     - *ad* + *bc* + 2\ :sup:`13` is formed and narrowed by the same sum and saturation.
     - 1 sum of 33 bits, 1 result of 16 bits

The two coefficient capture registers swap their contents at the end of *t* + 1, through a
select at their inputs and a clock gate of their own, so the second pass takes *d* for *a* and *c*
for *b* with no gate in front of the multipliers. The accepted flag, high only in *t* + 2, makes the sum subtract
*bd* (inverted, plus one) and loads the second pass's products. The sums need 33 bits because
*ad* + *bc* reaches 2\ :sup:`31` when all four inputs are -32,768. The equalizer runs for every
accepted cell, whatever its type, and ``cls_eq_i`` and ``cls_eq_q`` are meaningful for PLC and NCP
cells. This is the only narrowing in the unit.

Reset
-----

A core reset clears the valid and control flops (``cell_start``, ``cls_valid``,
``cls_symbol_start``, the accepted flags, the pending request and ``tmap_ack``). Data registers
(the captured cell, the partial products, the real part, the beat fields and ``tmap_rdata``) have
no reset, because ``cls_valid`` and ``tmap_ack`` qualify them. The type map keeps its contents through a core reset,
and its contents after power-up are never assumed. A request in flight when the reset starts is
lost without an acknowledge. The register bridge answers such an access itself.

Folding
-------

A cell arrives at most once every five cycles, so an arithmetic unit that serves one cell can be
shared over more than one cycle of its slot, as long as every result still reaches its register in
the same cycle. The table lists the multipliers and wide adders of the unit at the worst case of
back-to-back cells, with the cells that a trial synthesis saves by folding them. The trial is
``make synth`` of the folded equalizer on commit 771a1bf, counted by
``scripts/count_cells.tcl``, against release 1.1's netlist counted the same way (``u_classifier``
9,671 cells, of which 7,919 in ``u_equalizer``). Cycles count from the cell on the pins in *t*.

.. list-table::
   :header-rows: 1
   :widths: 28 10 9 23 12 18

   * - Operator
     - Per slot
     - Issues
     - Port latency path
     - Saved
     - Decision
   * - Partial products, 8 multipliers (cell by the coefficient's signed high byte, 16 by 8, and
       unsigned low byte, 16 by 9)
     - 8
     - *t* + 1
     - yes, the beat at *t* + 4 feeds ``plc_i``, ``plc_q`` and the NCP LLRs
     - 3,511 with the two rows below
     - fold to 4 multipliers over *t* + 1 and *t* + 2
   * - Product adders, 4 of 32 bits (high part shifted by 8 plus low part, rounding half on
       *ac* and *ad*)
     - 4
     - *t* + 2
     - yes
     - with the row above
     - merge into the sums
   * - Output sums, 2 of 33 bits with saturation to 16 bits
     - 2
     - *t* + 3
     - yes
     - with the first row
     - one sum and one saturation for both parts

The capture registers hold the cell and the coefficient through *t* + 5, so the same four
multipliers can form *ac* and *bd* in *t* + 1 and *ad* and *bc* in *t* + 2. The real part is then
summed and narrowed in *t* + 2 and the imaginary part in *t* + 3, which is where the unfolded
design narrows both, so the beat stays at *t* + 4. A third pass would need *t* + 3 for products,
and the sum and saturation of that pass would then land in *t* + 4, one cycle late. The fold puts
one gate in front of the coefficient input of each multiplier, on the stage that holds the 16 by 8
arrays. The type lookup has no arithmetic. Units with unchanged RTL moved by up to 223
cells between trial syntheses.

Commit 3a88cda makes the fold of the first three rows, and e19c461 replaces its coefficient
select by the swap register. The four multipliers form *ac* and *bd* in *t* + 1 and *ad* and *bc*
in *t* + 2, and one five-operand sum with one saturation narrows the real part in *t* + 2 and the
imaginary part in *t* + 3. The cell counts below are from ``make synth`` and
``scripts/count_cells.tcl`` of each commit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Count
     - Release 1.1
     - 3a88cda
     - e19c461
     - Saved
   * - ``u_classifier``
     - 9,671
     - 6,359
     - 6,624
     - 3,047
   * - ``u_equalizer`` (synthesis statistics)
     - 7,919
     - 4,607
     - 4,872
     - 3,047
   * - Flip-flops in ``u_classifier``
     - 758
     - 550
     - 566
     - 192
   * - Whole design
     - 126,325
     - 123,013
     - 123,257
     - 3,068

The swap register costs 265 cells over the select of 3a88cda and gains about 60 ps in the unit
synthesis below. The trial's 3,511 came from a first form that added the high and low parts of
each product before the sum, which put two carry chains in series in the stages after the
multipliers (-166 ps in the unit synthesis). The committed form feeds the four parts straight into
one carry-save sum, which leaves one carry chain. The other units came within 32 cells of their
release 1.1 counts in both runs.

The top-level run ``fold_worst`` holds the fold's worst case. PLC and NCP cells alternate back to
back ahead of a 12-block 64-QAM field, and its PLC cells carry random, full-scale and
rounding-step values (products one below or at a rounding step of both parts), which show both
passes on ``plc_i`` and ``plc_q``. A negation constant of 256 in place of 257 fails that run on 17
``plc_`` beats, while every release 1.1 run passes with it.

Implementation
--------------

Seven register groups sit behind their own ``clock_gate``: the capture registers (enabled by
``cell_valid``), the coefficient registers (enabled by ``cell_valid`` or the capture valid), the
partial products (enabled by the capture valid or the accepted flag), the real part and the beat
registers (enabled by the accepted flag), the request registers (enabled by ``tmap_req``) and
``tmap_rdata``. The lookup reads only the macro that holds the cell's word.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, unit synthesis at SS, LVT, ideal clock
     - 4,487 (566 flip-flops, 6 clock gates, 2 macros)
   * - Setup slack, same run
     - -47 ps, from the coefficient capture through the swap into the 16 by 8 partial products
   * - Setup slack into ``cls_eq_q``, same run
     - -23 ps, through the five-operand sum and the saturation

The unit synthesis is ``scripts/unit_timing.sh classifier`` on the RTL of commit e19c461. The
same script gives 7,533 cells and -27 ps on release 1.1's equalizer, and 4,654 cells and -110 ps
on that of 3a88cda, where a select driven by the capture valid fed all 32 coefficient inputs. The
swap costs about 20 ps over release 1.1 in this estimate, and placed timing must confirm that the
stage closes.
