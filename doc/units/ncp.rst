NCP decoder
===========

The NCP decoder (``u_ncp``, module ``ncp_decoder``) turns the equalized NCP cells of each symbol
into the 24-bit NCP message blocks. A demapper computes max-log LLRs for QPSK, 16-QAM or 64-QAM
and narrows them to 6 bits, 48 of them make one block, and each block waits in an LLR buffer until
the layered decoder is free. The decoder runs 8 iterations of normalized min-sum (3/4 scaling) on
the (48,24) NCP code with ``CNU_COUNT`` check-node units and reports the information bits, a parity
flag and the block number. Submodules are ``ncp_demapper``, ``ncp_buffer``, ``ncp_layered`` and
``ncp_check_node``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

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
   * - ``cfg_ncp_mod``
     - in
     - 2
     - NCP modulation (0 QPSK, 1 16-QAM, 2 64-QAM, 3 is taken as 64-QAM)
   * - ``cls_valid``
     - in
     - 1
     - A classified cell is on the ``cls_`` bus
   * - ``cls_symbol_start``
     - in
     - 1
     - The cell is the first of its symbol
   * - ``cls_type``
     - in
     - 4
     - Cell type; only ``TYPE_NCP`` (5) cells are decoded
   * - ``cls_eq_i``, ``cls_eq_q``
     - in
     - 16
     - Equalized cell, signed Q3.13 (1.0 = 8192)
   * - ``ncp_valid``
     - out
     - 1
     - One-cycle pulse per decoded block (port register)
   * - ``ncp_data``
     - out
     - 24
     - Information bits, ``ncp_data[23]`` is a0, the first bit of the block (port register)
   * - ``ncp_parity_ok``
     - out
     - 1
     - All 24 checks hold for the final hard decisions (port register)
   * - ``ncp_block``
     - out
     - 4
     - Block number within its symbol, from 0 (port register)
   * - ``stat_ncp_overflow``
     - out
     - 16
     - Blocks lost to a full LLR buffer, saturating
   * - ``stat_ncp_blocks``
     - out
     - 16
     - Blocks decoded (``ncp_valid`` pulses), wrapping

The block's own parameter ``COUNT`` defaults to ``lesath_pkg::CNU_COUNT`` and is left at its default
by the top. It exists so that the unit testbench can build other counts.

The NCP code
------------

The DOCSIS 3.1 Physical Layer Specification encodes each 24-bit NCP message block, and the CRC
block that ends the field, with a rate 1/2 (160,80) LDPC mother code (Table 19, section 7.5.14),
shortened to 24 information bits and punctured to 48 transmitted bits. Its parity-check matrix is
built from 16 by 16 identity matrices cyclically shifted right by the table entry, so block row
``R`` and block column ``C`` with shift ``s`` set bit ``(16C + (r + s) mod 16)`` of check
``16R + r``. Columns 0 to 4 hold the information bits a0 to a79, columns 5 to 9 the parity bits
b80 to b159. The entries are, with a dash for an empty block:

.. list-table::
   :header-rows: 1

   * - Block row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 0
     - 1
     - 11
     - 10
     - 12
     - 7
     - 9
     - \-
     - \-
     - \-
     - \-
   * - 1
     - 2
     - 1
     - 14
     - 15
     - 14
     - 14
     - 12
     - \-
     - \-
     - \-
   * - 2
     - 0
     - 9
     - 3
     - 2
     - \-
     - \-
     - 11
     - 7
     - \-
     - \-
   * - 3
     - 6
     - 8
     - \-
     - 10
     - 3
     - \-
     - \-
     - 10
     - 4
     - \-
   * - 4
     - 12
     - 13
     - 11
     - \-
     - 0
     - \-
     - \-
     - \-
     - 5
     - 2

Bits a24 to a79 are zero. The transmitted block is c0 to c47 = a0 to a23, b104 to b111 and
b128 to b143, in that order, and the other 56 parity bits are punctured. The decoder works on a
parity-check matrix of the (48,24) code itself, so punctured bits never appear. Its 24 rows are a
basis of the dual of the transmitted code, chosen with the fewest ones (128 in all, row weights 3
to 8, every information bit in 4 rows, b104 to b111 in 2 and b128 to b143 in 1). Row ``m`` checks
the codeword bits listed:

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Row
     - Bits
     - Row
     - Bits
   * - 0
     - 2 14 24
     - 12
     - 1 4 22 28 34
   * - 1
     - 3 15 25
     - 13
     - 2 5 23 29 35
   * - 2
     - 0 4 26
     - 14
     - 9 10 12 14 18 42
   * - 3
     - 1 5 16 27
     - 15
     - 10 11 13 15 19 43
   * - 4
     - 3 6 30 36
     - 16
     - 0 13 18 22 24 46
   * - 5
     - 4 7 31 37
     - 17
     - 1 14 19 23 25 47
   * - 6
     - 2 6 16 17 28
     - 18
     - 5 6 8 10 20 21 38
   * - 7
     - 3 7 17 18 29
     - 19
     - 6 7 9 11 21 22 39
   * - 8
     - 4 8 18 19 30
     - 20
     - 8 9 11 13 17 23 41
   * - 9
     - 5 9 19 20 31
     - 21
     - 0 11 12 14 16 20 44
   * - 10
     - 2 15 20 26 32
     - 22
     - 1 12 13 15 17 21 45
   * - 11
     - 0 3 21 27 33
     - 23
     - 7 8 10 12 16 22 23 40

The model checks that every row holds for the encoder's codewords and that the rows are
independent. The package holds the same rows as ``NCP_CHECK`` and the edges of each column as
``NCP_COLUMN_ROW`` and ``NCP_COLUMN_POSITION``. The NCP field holds at most 12 blocks in a symbol
(11 data blocks and the CRC block, section 7.5.14).

Demapper
--------

Cells are taken in arrival order. A cell carries ``w`` = 2, 4 or 6 consecutive codeword bits, so a
block is 24, 12 or 8 cells. Cell bit ``k`` goes to the I axis for even ``k`` and to Q for odd
``k``, at level ``k/2`` (rounded down). Level 0 is the sign bit (0 for a positive amplitude). On
each axis 16-QAM places its level 1 bit at 0 for the inner amplitude and 64-QAM uses the
amplitudes 1, 3, 5 and 7 for level bits (1,2) = (0,1), (0,0), (1,0) and (1,1). The constellations
have unit average power, so one amplitude unit is 8192/sqrt(2), 8192/sqrt(10) or 8192/sqrt(42) in
``cls_eq`` units. Note that this assignment of bits to axes and levels is the decoder's own
convention and has not been compared with the constellation figures of the DOCSIS 3.1 Physical
Layer Specification.

For an axis value ``v`` (the signed 16-bit ``cls_eq_i`` or ``cls_eq_q``) and ``a = |v|``, the
metric of each level is the max-log difference of squared distances, divided by 4 and expressed in
``cls_eq`` units. With the constants below, written as ``T`` for 16-QAM and ``K2`` to ``K12`` for
64-QAM, and ``s`` the sign of ``v``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Modulation
     - Level
     - Metric
   * - QPSK
     - 0
     - ``v``
   * - 16-QAM
     - 0
     - ``v`` for ``a <= T``, else ``2v - sT``
   * - 16-QAM
     - 1
     - ``T - a``
   * - 64-QAM
     - 0
     - ``v`` for ``a <= K2``, ``2v - sK2`` up to ``K4``, ``3v - sK6`` up to ``K6``, else ``4v - sK12``
   * - 64-QAM
     - 1
     - ``K6 - 2a`` for ``a <= K2``, ``K4 - a`` up to ``K6``, else ``K10 - 2a``
   * - 64-QAM
     - 2
     - ``a - K2`` for ``a <= K4``, else ``K6 - a``

The constants are the scaled amplitudes rounded half up: ``T`` = 5181 (2 x 8192/sqrt(10)),
``K2`` = 2528, ``K4`` = 5056, ``K6`` = 7584, ``K10`` = 12641 and ``K12`` = 15169 (``Kn`` = n x
8192/sqrt(42)). Each metric is narrowed to a 6-bit LLR by rounding half up and saturating to -32 to
31, after a right shift of 9 (QPSK), 8 (16-QAM) or 7 (64-QAM). The shifts set the LLR scale so that
one amplitude unit is 11.3, 10.1 or 9.9 LLR steps. A positive LLR favours a 0 bit. For 64-QAM above
``K4`` both the third and fourth pieces of level 0 lie beyond the saturation level (their value at
``K4`` is 7584, 59 LLR steps), so the hardware uses the first two pieces only. The model computes
all four and its own test shows the narrowed results equal for every input.

The LLRs of a block fill c0 to c47 in order. The metrics take one register stage and the narrowing
one more, and the block is pushed into the LLR buffer from the assembly register in the cycle after
its last cell is written there.

``cfg_ncp_mod`` is latched at each beat with ``cls_symbol_start`` and holds for the symbol. The
same beat restarts the block number at 0 and drops the LLRs of an incomplete block, so a partial
block at the end of a symbol is never decoded. Block numbers count every completed block of the
symbol, also one lost to overflow, and wrap modulo 16.

LLR buffer
----------

The buffer is a FIFO of ``ncp_buffer_depth(CNU_COUNT)`` entries, each 48 LLRs and a block number.
A block is written in the cycle after its last LLR and read when the decoder loads it. A read and
a write can share a cycle. A block that meets a full buffer (no read in the same cycle) is dropped
and counted in ``stat_ncp_overflow``.

The depth covers a 12-block 64-QAM field, whose blocks complete every 40 cycles (8 cells, 5 cycles
each), while the decoder takes one block every ``N`` cycles (``N`` from the table below). With
block ``k`` written in cycle ``40k`` and loaded in cycle ``L(k) = max(40k + 1, L(k-1) + N)``, block
``k`` finds ``#{j < k : L(j) > 40k}`` blocks waiting, and the depth is one more than the largest of
these. For ``N <= 40`` it is 1. The function in the package and the model compute the same figure,
and the model's test runs the field at every count from 4 to 24 with no overflow at that depth and
with an overflow at one entry less where the depth is above 1.

Decoder
-------

Every check ``m`` keeps one message ``R(m,v)`` for each of its bits ``v``, in sign and magnitude
(magnitude 0 to 23). Loading a block clears all messages. A row ``m`` is updated from the extrinsic
sums of its bits,

``Q(m,v) = L(v) + sum of R(m',v) over the other rows m' that hold v``,

where ``L(v)`` is the channel LLR. ``Q`` needs 8 bits (at most 32 + 3 x 23 in magnitude) and is
exact. Its magnitude is saturated to 31 and scaled by 3/4 with rounding half up,
``S = (3 min(|Q|, 31) + 2) >> 2`` (at most 23). The new message is
``R(m,v) = (-1)^p(m,v) x min of S(m,v')`` over the row's other bits ``v'``, where ``p(m,v)`` is the
number of negative ``Q(m,v')`` among those bits. Because ``S`` never decreases with ``|Q|``, the
check-node unit finds the smallest and second smallest unscaled magnitudes and scales both. The
posterior ``P(v) = L(v) + sum of R(m,v)`` over the four rows at most is exact in 8 bits (at most
32 + 4 x 23), so no posterior is stored or saturated. The hard decision is 1 where ``P(v) < 0``.

The rows are issued in groups of at most ``CNU_COUNT``, one row to each unit. All rows of a group
read the messages as they stand when the group issues, and their new messages are written
together. Where two rows of a group share a bit, each uses the other's message from before the
group, so such rows act as one flooding step. This is the only rule for shared bits, and the model
follows it.

A group issues in one cycle (operand selection and extrinsic sums), the units compute in the next,
and the messages are written at the end of that cycle. A group that reads a message written by the
group issued just before it (the two share a bit in different rows) waits one cycle, so it never
reads a stale message. Every other group issues in the cycle after its predecessor. The issue
order of the rows and the group sizes for each count are a table in the package (``NCP_ORDER``,
``NCP_GROUP_SIZE``), found by a search for the fewest stalls, and the stalls follow from the
matrix by the function ``ncp_stall``. The first group of iterations 2 to 8 checks the last group of
the iteration before.

The decoder's start on a block is the cycle its first group issues. Its last group issues at cycle
``start + 8C - 1 - w``, where ``C`` is the cycles of one iteration (groups plus stalls) and ``w`` is
1 when the first group waits for the last. The messages of the last group are written at the end
of the next cycle, the posteriors, hard decisions and the 24 checks are formed in the cycle after,
and ``ncp_valid`` is high one cycle later, at ``start + N`` with ``N = 8C + 2 - w``. The next block
can be loaded in the cycle that forms the result and starts at ``start + N``.

.. list-table::
   :header-rows: 1

   * - CNU_COUNT
     - Groups (sizes)
     - C
     - N
     - 384 / CNU_COUNT
     - N x CNU_COUNT
     - Meets
     - Buffer depth
   * - 4
     - 7 (3 4 4 4 1 4 4)
     - 10
     - 81
     - 96
     - 324
     - yes
     - 6
   * - 5
     - 6 (5 5 5 3 1 5)
     - 9
     - 73
     - 76.8
     - 365
     - yes
     - 5
   * - 6
     - 4 (6 6 6 6)
     - 8
     - 65
     - 64
     - 390
     - no
     - 5
   * - 7
     - 4 (5 6 7 6)
     - 8
     - 65
     - 54.9
     - 455
     - no
     - 5
   * - 8 to 10
     - 3 (8 8 8)
     - 6
     - 49
     - 48 to 38.4
     - 392 to 490
     - no
     - 3
   * - 11
     - 4 (11 1 1 11)
     - 5
     - 41
     - 34.9
     - 451
     - no
     - 1
   * - 12
     - 2 (12 12)
     - 4
     - 33
     - 32
     - 396
     - no
     - 1
   * - 13 to 23
     - 2 (11 13)
     - 4
     - 33
     - 29.5 to 16.7
     - 429 to 759
     - no
     - 1
   * - 24
     - 1 (24)
     - 2
     - 17
     - 16
     - 408
     - no
     - 1

At ``CNU_COUNT`` 5 the groups, in issue order, are rows 9 10 19 21 22, then 7 8 16 17 23, then
3 4 5 11 12, then 0 15 20, then 2, then 1 6 13 14 18.

Only 4 and 5 units meet 384 / ``CNU_COUNT``. At every count where the groups of one iteration all
share bits with their neighbours, each group costs two cycles, so the eight iterations alone take
384 / ``CNU_COUNT`` cycles when the count divides 24 and the result stage adds one more (49 cycles
at 8 units). Small groups leave room for groups that share nothing with their predecessor, which
issue back to back.

At 8 units the schedule has no cycle to spare. A set of 8 rows shares no bit with at most 3 of the
other rows, so two disjoint groups of 8 always share a bit and every group after the first waits
for the one before it. Smaller groups add issue cycles, and the search found no schedule with
fewer than 6 cycles per iteration. Nor can the result be formed in the update cycle of the last
group, because the posterior sums and the 24 checks would then follow the check-node units in one
stage, which already holds most of the 680 ps of logic that a stage allows.

Folding
-------

In a 64-QAM field an NCP cell arrives every five cycles and a block completes every 40, while the
decoder takes 73 cycles a block at ``CNU_COUNT`` 5 and so runs back to back through the field.
The table lists the multipliers and wide adders of the unit at that worst case. The cells saved
are from trial syntheses (``make synth``, counted by ``scripts/count_cells.tcl`` and by module in
the synthesis statistics) of commit 771a1bf with the operator folded over two cycles, against
release 1.1's netlist (``u_ncp`` 31,890 cells, ``u_demapper`` 3,173, ``u_layered`` 17,572). The
trials were made for counting only and keep no cycle. Modules with unchanged RTL moved by up to
223 cells between these runs, so the demapper's figure is within that spread. The extrinsic figure
is the layered module of a trial with both decoder folds, less the posterior trial's figure, and
it is an upper bound, because that trial gave positions *e* and *e* + 4 one result and synthesis
merged their update registers. Demapper cycles count from the beat in *t*, decoder cycles from
the start of a block.

.. list-table::
   :header-rows: 1
   :widths: 28 10 9 23 12 18

   * - Operator
     - Per slot
     - Issues
     - Port latency path
     - Saved
     - Decision
   * - Axis metrics, two axes each with an 18-bit magnitude, the knee compares and the
       candidate sums of three levels
     - 2
     - *t* + 1
     - yes, the last cell of a block starts an idle decoder at *t* + 5
     - 9
     - not folded
   * - LLR narrowing, 6 rounding additions of 18 bits with shift and saturation
     - 6
     - *t* + 2
     - yes, as above
     - not tried
     - not folded
   * - Extrinsic sums, 40 (5 units by 8 positions) of 8 bits, the channel LLR plus three signed
       messages, with magnitude and saturation
     - 40 each issue, 6 issues in 9 cycles
     - every issue
     - yes, ``ncp_valid`` at start + 73
     - at most 1,234
     - not folded
   * - Posterior sums, 48 of 8 bits, the channel LLR plus four signed messages
     - 48 once a block
     - start + 72
     - yes, ``ncp_valid`` one cycle later
     - -151 (adds cells)
     - not folded
   * - Check-node scaling, (3x + 2) / 4 of 5 bits, 2 in each of the 5 units
     - 10 each issue
     - the cycle after each issue
     - yes, as above
     - not tried
     - not folded

No fold is made in the decoder. The demapper has no free cycle between the beat and the push,
because the metrics and the narrowing fill the two stages and a later push delays the start of an
idle decoder. Sharing one metric unit between the axes would need the I axis in *t*, straight
from the classifier's beat register, and the trial saved only 9 cells, because the axis select and
the split metric register cost about what the second unit does. The extrinsic sums are busy in every issue cycle, and a second cycle per
group lengthens the block past 73 cycles. The posterior sums read the messages of the last
group, which are written only at the end of the cycle before, so the result cycle cannot be
split. The scaling is small and its count is fixed by ``CNU_COUNT``. The LLR buffer (8,032 cells
in release 1.1) and the message store hold no arithmetic and are not fold candidates.

Timing at the pins
------------------

Let the last NCP cell of a block be on the ``cls_`` inputs in cycle ``t``. The block is in the LLR
buffer from cycle ``t + 4``. With the decoder free the block is loaded in that cycle and starts at
``t + 5``, so ``ncp_valid`` is high at ``t + 5 + N``. Otherwise the block starts ``N`` cycles after
the block before it. At the top-level cell pins the same cell is there ``L_cls`` cycles earlier,
where ``L_cls`` is stated in the classifier chapter, so a testbench finds the start of an idle
decoder at the pin cycle of the last NCP cell plus ``L_cls + 5`` and measures
``ncp_decode_cycles`` as the ``ncp_valid`` cycle minus that start.

Reset and clock gating
----------------------

A core reset clears the sequencer, the buffer pointers, the assembly counters, the latched
modulation (QPSK), the status counters and the ``ncp_`` outputs. Blocks in the buffer or in the
decoder are lost and no ``ncp_valid`` follows for them. LLRs, messages and buffer entries are not
reset, since a reset valid qualifies them. The capture, metric, assembly, channel, message,
update-stage and buffer-entry registers each sit behind one ``clock_gate`` enabled by the write of
that group.

Verification
------------

``tests/unit/ncp/run.sh`` runs the model's own checks (code, demapper reduction, package tables,
buffer depth at every count, correction of weakened bits), then builds ``ncp_decoder`` with
Verilator at 8, 4 and 24 units and compares every ``ncp_valid`` cycle, data bit, parity flag, block
number and the status counters with the model. The stimulus has noiseless, noisy and full-scale
cells in all three modulations and the reserved setting 3, partial blocks, settings changed within a
symbol, 12-block 64-QAM fields back to back (overflowing the buffer at 4 and 8 units), and a reset in
mid-field. ``run.sh --plant`` flips one expected data bit and the run fails.
