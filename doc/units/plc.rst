PLC tracker
===========

The PLC tracker (``u_plc``, module ``plc_tracker``) finds the frame of the Physical Layer Link
Channel in the classified cell stream and passes the PLC cells to the east-edge ``plc_`` outputs.
It keeps a hard decision for each PLC cell of the last eight symbols, compares them with the
preamble pattern loaded over APB at every symbol start, and holds lock over the frames that
follow.

PLC facts
---------

The DOCSIS 3.1 Physical Layer Specification, section 7.5.13 (Physical Layer Link Channel),
places the PLC on 8 subcarriers per symbol with the 4K FFT and 16 with the 8K FFT. A PLC frame
is 128 symbols long. Its first 8 symbols are the preamble, whose PLC subcarriers carry a fixed
pattern in BPSK, and the other 120 carry PLC data. The preamble therefore holds 64 bits in 4K mode
and 128 bits in 8K mode. The tracker does not depend on where the PLC sits in the band, only on
the type map marking the PLC subcarriers with type 4.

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
   * - ``cfg_chan_enable``
     - in
     - 1
     - Channel enable
   * - ``cfg_fft_mode``
     - in
     - 1
     - 0 for 4K, 1 for 8K
   * - ``cfg_plc_pattern``
     - in
     - 128
     - Preamble decisions, bit *k* for preamble PLC cell *k*
   * - ``cfg_plc_threshold``
     - in
     - 8
     - Agreements needed to declare a preamble
   * - ``local_time``
     - in
     - 32
     - The chip's ``clk`` cycle count at this instance
   * - ``cls_valid``, ``cls_symbol_start``, ``cls_type``
     - in
     - 1, 1, 4
     - Classified beat, first beat of a symbol, cell type
   * - ``cls_eq_i``, ``cls_eq_q``
     - in
     - 16
     - Equalized cell, Q3.13
   * - ``plc_valid``
     - out
     - 1
     - A PLC cell is on ``plc_i`` and ``plc_q``
   * - ``plc_frame_start``
     - out
     - 1
     - The PLC cell is the first of a frame's data
   * - ``plc_i``, ``plc_q``
     - out
     - 16
     - The PLC cell's ``cls_eq_i`` and ``cls_eq_q``
   * - ``plc_lock``
     - out
     - 1
     - The frame position is known
   * - ``plc_timestamp``
     - out
     - 32
     - ``local_time`` at the symbol start beat of the frame's first data symbol

All ``plc_`` outputs leave from flip-flops.

PLC cells
---------

Every beat with ``cls_type`` 4 is a PLC cell. It appears on ``plc_i`` and ``plc_q`` with
``plc_valid`` high for one cycle, L\ :sub:`plc` = 5 cycles after its beat, whether or not the
tracker is locked. From the cell pins this is 9 cycles. ``plc_i`` and ``plc_q`` hold their value
between PLC cells. The preamble cells are passed on as well, so the consumer uses
``plc_frame_start`` and ``plc_lock`` to find the data.

Decisions and correlation
-------------------------

The decision of a PLC cell is the sign bit of ``cls_eq_i`` (1 for a negative value, which is the
BPSK point of a 1 bit). Decisions enter a 128-bit history at the top, so after *N* PLC cells the
newest is bit 127 and the one *m* cells older is bit 127 - *m*.

The pattern bit *k* is the expected decision of preamble PLC cell *k*, counting from 0 at the
lowest-index PLC cell of the first preamble symbol and running through each symbol in cell order
before the next. In 8K mode all 128 pattern bits are used and cell *k* is at history bit *k*
once the preamble is complete. In 4K mode bits 63 to 0 of the pattern are used, bits 127 to 64
are ignored, and cell *k* is at history bit 64 + *k*.

At each beat with ``cls_symbol_start``, which closes the previous symbol, the agreements between
the pattern and the history as it stood before that beat are counted. The count runs from 0 to
128 in 8K mode and from 0 to 64 in 4K mode. A preamble is found when all of these hold:

- the count is at least ``cfg_plc_threshold``,
- the history is full, that is at least 128 PLC cells (8K) or 64 (4K) have entered it since it was
  last cleared,
- the symbol start is not a restart (see below).

A threshold above 64 never finds a preamble in 4K mode, and a threshold of 0 finds one at every
symbol start with a full history. The count assumes that the map marks exactly 8 or 16 PLC cells
in each symbol, so that the last 64 or 128 decisions are the last eight symbols.

Lock and frame position
-----------------------

The symbol start beat at which a preamble is found is the start of the frame's first data symbol,
and the frame event belongs to it. While unlocked, a found preamble sets ``plc_lock`` and makes a
frame event.

While locked, the symbol starts are counted from the last frame event, and only the 128th is
judged. Preambles found at other symbol starts are ignored. At the 128th:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Action
   * - Found
     - Frame event, the miss flag is cleared.
   * - Not found, no miss before
     - Frame event (the frame timing is carried on), the miss flag is set, lock is kept.
   * - Not found after a miss
     - ``plc_lock`` is cleared with no frame event, and the miss flag is cleared. The next found
       preamble locks again.

A frame event raises ``plc_frame_start`` with the next PLC cell, which is the first PLC cell of
the data symbol when the map places PLC cells in it. ``plc_timestamp`` is loaded with the
``local_time`` of the cycle of the symbol start beat, and holds until the next frame event. The
symbol start beat follows the cell pins by 4 cycles, so the stamp is the pin cycle of the
symbol's first cell plus 4.

Settings and restarts
---------------------

``cfg_fft_mode``, ``cfg_plc_pattern`` and ``cfg_plc_threshold`` are latched at every beat with
``cls_symbol_start``, and the count made at that beat already uses the values latched there. A
symbol start whose latched FFT mode differs from the previous one is a restart: the history
counts as empty (the beat's own decision becomes its first), ``plc_lock``, the miss flag, the
frame position and any frame event not yet passed on are cleared, and no preamble is found at
that beat.

While ``cfg_chan_enable`` is low the history count, ``plc_lock``, the miss flag, the frame
position and any pending frame event are cleared in every cycle, so ``plc_lock`` falls in the
cycle after the enable does, and no frame event is made, so ``plc_timestamp`` does not load.
After the channel is enabled again the tracker starts from an empty history. A PLC cell already
in the pipeline when the enable falls is still passed on.

Timing
------

For a beat in cycle *b*:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - *b*
     - The beat is registered, and at a symbol start the settings and ``local_time`` are latched.
   * - *b* + 1
     - The agreements are counted in eight groups of 16 bits. A PLC decision enters the history
       at the end of the cycle.
   * - *b* + 2
     - The group counts are added and compared with the threshold.
   * - *b* + 3
     - Lock, frame position and frame event are updated. ``plc_lock`` and ``plc_timestamp``
       change at the end of the cycle.
   * - *b* + 4
     - The PLC cell output is registered with the frame event pending at that time.
   * - *b* + 5
     - ``plc_valid``, ``plc_frame_start``, ``plc_i`` and ``plc_q`` show the cell.

Beats are at least five cycles apart, so the cell's value is held in its capture register until
the output stage reads it, and a frame event made by a symbol start beat is always seen by that
beat's own cell.

Reset
-----

A core reset clears the history count, ``plc_lock``, the miss flag, the frame position, the
pending frame event, the latched settings and every ``plc_`` output (``plc_timestamp``,
``plc_i`` and ``plc_q`` to 0). The history bits themselves have no reset, because the history
count keeps them out of the correlation until they are rewritten.

Folding
-------

The tracker has no multiplier. Its one wide adder is the agreement count, which works once per
symbol start beat, and with symbols of one cell (which the classifier passes) that is once every
five cycles. The cells saved are from a trial synthesis (``make synth``, counted by
``scripts/count_cells.tcl``) of commit 771a1bf with the agreement count folded to two groups a
cycle over four cycles, against release 1.1's netlist counted the same way (``u_plc`` 2,358
cells). Cycles count from the beat in *b*.

.. list-table::
   :header-rows: 1
   :widths: 28 10 9 23 12 18

   * - Operator
     - Per slot
     - Issues
     - Port latency path
     - Saved
     - Decision
   * - Agreement count, 128 compares and 8 counts of 16 bits to 5 bits
     - 1
     - *b* + 1
     - yes, ``plc_lock``, ``plc_timestamp`` and ``plc_frame_start``
     - 296
     - not folded
   * - Group total, 8 additions of 5 bits into 8, and the threshold compare
     - 1
     - *b* + 2
     - yes, as above
     - not tried
     - not folded
   * - History fill count (8 bits) and frame position (7 bits)
     - 1
     - *b* + 1, *b* + 3
     - yes, as above
     - not tried
     - not folded

The count cannot start before *b* + 1, because the pattern and the FFT mode that it uses are
latched by the same beat, and any later cycle moves ``plc_lock`` and the frame event. The fold
would also save less than 500 cells, and units with unchanged RTL moved by up to 223 cells
between trial syntheses. The group total and the counters are far smaller than the
agreement count, so no fold of them reaches 500 cells either. No fold is made in the tracker.

Implementation
--------------

The latched settings with the start time (169 bits), the cell value, the history, the group counts
and the ``plc_i`` and ``plc_q`` registers each sit behind a ``clock_gate``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, unit synthesis at SS, LVT, ideal clock
     - 1,906 (465 flip-flops, 5 clock gates)
   * - Setup slack, same run
     - 0 ps
