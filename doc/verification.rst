Verification
============

The block is verified against a bit-exact Python model of the whole design
(``model/lesath_sync.py``). The model composes the unit models of ``model/`` with the timing rules
that the unit chapters state, takes cycle-stamped stimulus on both input streams together with the
resets and the APB accesses, and returns every output beat in order. The vector generator
``tests/cases/generate.py`` builds the stimulus from the specification, runs the model, and writes
one folder of vector files for each testbench run under ``tests/cases/``. The testbench
(``tb/lesath_sync_tb.sv``) replays the stimulus and compares every output beat with the model's.

Model
-----

The block model (class ``LesathSync``) keeps one event queue in ``clk`` cycles. DDC samples,
cells, reset edges and APB accesses enter it from the stimulus, and each unit model adds the
events that it causes, stamped with the latency that its chapter states. The table lists the
rules by which the units are joined.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Rule in the model
   * - DDC sample to ``fft_`` beat
     - ``corrector.Corrector.sample`` with the sample's pin cycle. The earlier tap of an output
       is the accepted sample two before the newest one in the delay line.
   * - Loop update to the corrector
     - The pair is handed to the corrector in the cycle stamped by ``loop.LoopController``, and
       applies from the first DDC sample at that cycle or later.
   * - Cell to ``cell_start``
     - One cycle after the cell's pin cycle, for every cell with ``cell_symbol_start``, enabled
       or not.
   * - Settings
     - Applied at a ``cell_start`` when a commit is pending in ``regs.Bridge``. The new values
       are in force from the next cycle, for the classifier, the pilot engine, the PLC tracker,
       the NCP decoder and the loop controller alike.
   * - Cell to classified beat
     - The enable in force two cycles after the pin cycle decides, and the beat follows four
       cycles after the pin cycle.
   * - Pilot sums to loop update
     - The pilot engine closes a symbol at the next ``cls_symbol_start``. The loop controller
       takes the sums with the loop settings in force in their cycle, and the sums of a symbol
       that closes during an update at the reads that the loop controller chapter lists.
   * - PLC and NCP outputs
     - ``plc.PlcTracker`` and ``ncp.NcpDecoder`` receive every classified beat and stamp their
       own outputs. ``plc_lock`` and ``plc_timestamp`` are compared as they stand at each
       ``plc_valid`` beat.
   * - Local time
     - *B* + *t* in cycle *t* (see `Driving the stimulus`_).
   * - Core reset
     - A pin low in cycle *a* resets the core from the edge that ends cycle *a* + 2, and a pin
       high again in cycle *r* lets the core capture inputs from cycle *r* + 2. Inputs in between
       are lost, outputs up to cycle *a* + 2 still appear, and every unit restarts from its reset
       state. The SRAM contents (the type map) are kept.
   * - APB
     - ``regs.Bridge`` decides each access from the pin times of its setup phase and of the
       resets. An outcome that the bridge leaves open is written with its compare flags clear.

The model refuses to write a run whose stimulus places a DDC sample or a cell within one cycle
of a core reset edge, a DDC sample within one cycle of a loop update, or a commit within reach of
a symbol start. A status read whose window meets a change of that status is written unchecked. A run that breaks one of these rules
stops the generator with the offending event.

Stimulus
--------

The stimulus is built from the specification and the cited standard, never from the RTL, by
``model/channel.py`` and ``tests/cases/generate.py``.

The DDC stream is a sum of three tones (or of OFDM symbols in the closed-loop run), seen through a
frequency offset in cycles per input sample and a sampling-rate offset that spaces input samples
by 1 + *e* transmitter samples. It is rounded to 12 bits and saturated.

The cell stream is gapless, one cell every five cycles across symbol boundaries, with
``cell_symbol_start`` on the first cell of each symbol. A narrow channel of 500 active subcarriers
centered on the FFT's center keeps a symbol at 2,500 cycles. The cell plan
places continuous pilots evenly over the band, the PLC cells (8 in 4K, 16 in 8K) in the middle,
96 NCP cells at the low edge, a scattered pilot on every 16th remaining subcarrier and a few unused
subcarriers. Continuous pilots carry a fixed sign from a PRBS and a phase that advances by a
common term and a term proportional to the centered index from symbol to symbol, as a residual
frequency and timing offset would make them.

Every cell is the constellation point times a two-path echo channel times a level of 0.5, in
Q1.15, and its coefficient is the inverse of the channel divided by that level, in Q4.12, so an
equalized point lands at its nominal value times 8192. NCP blocks carry random 24-bit words
encoded with ``ncp.encode`` and mapped with ``ncp.map_block``. A 64-QAM field holds 12 blocks in
the 96 NCP cells, 16-QAM 8 and QPSK 4. Where a run asks for noisy NCP cells, complex Gaussian
noise of RMS amplitude 0.55 is added to each unit-power point before the channel (5.2 dB SNR).
About half of such 16-QAM blocks then fail parity, and the decoded word depends on the magnitude
of every LLR, not only on its sign. The PLC preamble is eight symbols of BPSK cells whose bits,
in arrival order, are the low 64 bits of the loaded pattern in 4K mode (all 128 in 8K). Other
PLC and data cells carry random 16-QAM and 64-QAM points.

Runs
----

The bench has twelve runs, the eleven of release 1.1 and ``fold_worst``, about 549,500 ``clk``
cycles in all, which Verilator runs in a few seconds on the present RTL. Outside
``short_symbol`` and ``fold_worst``, every symbol lasts at least 2,500 cycles while the loop is
enabled, longer than one loop update (2,048 cycles), as a real 4K symbol lasts more than 21,000
cycles. Cycle counts include setup.

.. list-table::
   :header-rows: 1
   :widths: 12 9 61 18

   * - Run
     - Cycles
     - Stimulus and what it covers
     - Review rows
   * - ``workload``
     - 60,600
     - A DDC sample every 5 cycles and a gapless cell stream of 500-cell symbols. 20 enabled
       symbols with 32 pilots (spans 1, 4 and 16 all valid from the 17th), a full 12-block
       64-QAM NCP field in every symbol, a PLC preamble in symbols 8 to 15 and lock after it.
       The timing loop may use span 16 (span limit 2), so its last four updates take the span 16
       slope. Status and the overflow count are read at the end. Prints the four figures.
     - R4, R5, R8, R14
   * - ``core_reset``
     - 35,500
     - ``rst_n`` alone after four enabled symbols, in the data cells of a symbol, with samples
       and cells running on and a write in flight after an odd number of accesses. A read starts
       in the first ``pclk`` cycle after release, the written register reads back as zero, and
       the channel is configured again and runs four more symbols from a cleared pilot history.
     - R1, R2, R3, R18
   * - ``apb_reset``
     - 23,000
     - ``presetn`` alone during the access phase of a read, once after an odd and once after an
       even number of accesses, with a read in the first ``pclk`` cycle after each release.
       Traffic runs on unchanged, with noisy 16-QAM NCP fields of 8 blocks (40 blocks).
     - R11, R18
   * - ``powerup``
     - 23,600
     - Both SRAM pairs unwritten, cells during reset, ``ddc_valid`` low until cycle 900, then the
       map is loaded and five symbols run.
     - R2, R3
   * - ``commit``
     - 43,000
     - Four commits in mid-traffic, each applying at a chosen symbol: NCP modulation 64-QAM to
       noisy 16-QAM, then QPSK with a new PLC pattern and threshold, then loop gains using spans
       4 and 16, then 64-QAM with the loop disabled. The generator checks the symbol at which
       each commit applies.
     - R10
   * - ``map8k``
     - 135,100
     - 8K mode. All 512 type-map words written with random types (reserved codes included), 32
       words read back whose addresses walk every bit, then symbols of 128 pilots, 16 PLC and
       96 NCP cells and 260 random other cells across the whole index range.
     -
   * - ``fullscale``
     - 35,500
     - Tones at full scale and near the Nyquist rate (clipped at 12 bits), a large frequency
       offset, 128 pilots, and half of the PLC, NCP and data cells and coefficients at the
       extremes of their ranges, for rounding and saturation in the corrector and the
       equalizer. A pilot slope of −6·10\ :sup:`−5` turn per subcarrier and a proportional-only
       timing loop take the step above 1.0 (``0x400039FE`` and up). From symbol 5 the
       frequency loop holds, and the pilots turn once by a tilt and then stand still, so the
       step returns to exactly 1.0 and the resampler rests at mu = 32,771 for the last 1,100
       samples (see `Resting mu`_).
     -
   * - ``chain``
     - 9,500
     - Instance 3 with a local time that wraps through zero and the loop disabled. Reads and
       writes to every other instance on the response chain, and a PLC lock with its frame
       timestamp.
     - R13
   * - ``plc_loss``
     - 20,000
     - Symbols of 12 cells with the loop disabled, so the tracker locks on one preamble, misses
       the next frame start, and loses lock at the one after.
     -
   * - ``reload``
     - 40,500
     - A type-map write refused while enabled. The channel is disabled, the map reloaded with 48
       pilots in place of 8, and the channel enabled again without a reset.
     - R17
   * - ``short_symbol``
     - 64,000
     - The loop enabled with symbols of 1 to 64 cells, which close during a loop update in the
       cycle of each read of the pilot sums and in the cycle after it, each such symbol differing
       from the one before in the field read. A symbol of one data cell clears the valid bits.
       Three groups of updates use span limits 0, 1 and 2, committed in mid-run, so that each
       span in turn decides both errors, with shifts of 6 and 2, so that a change in the low bits
       of an error stays in the integrators. Status is read at the end.
     -
   * - ``fold_worst``
     - 59,000
     - The worst case of the corrector, equalizer and pilot engine folds, with the loop enabled.
       First symbols of 208 cells, in which PLC and NCP cells alternate over the first 16 and 88
       more NCP cells complete a 12-block 64-QAM field. The data cells after the field hold four
       pilots. Every PLC cell is random, at the extremes or at a rounding step of both parts,
       and a quarter of the NCP cells are at the extremes. The pilot slope takes the step
       through 0.79, 0.70 and 0.57 to 0.5, where every slot holds two outputs, with samples 5
       cycles apart and then 7. Then, after a core reset and a new map, 60 symbols of 40
       continuous pilots and no other cells, with span 16 deciding both errors. Last, a core
       reset of one cycle with a retyped word staged in the type-map registers, and four more
       pilot symbols with the loop disabled (see `Fold worst case`_).
     - R21

Short symbols
~~~~~~~~~~~~~

``short_symbol`` holds the model to the loop controller's reads of the pilot sums. Vectors that
the model wrote before it followed those reads, when it kept the sums of the symbol that started
an update, fail the run with 10,356 mismatches. So do the vectors of each of 26 models that read
one of the listed registers, or one span's whole set, one or two cycles early or late, with 1,525
to 9,884 mismatches each. The present vectors pass.

Resting mu
~~~~~~~~~~

The interpolator's mu / 6 is mu × 43,691 rounded by 16 bits. A small error in that product
changes the rounded value only where mu × 43,691 + 2\ :sup:`15` lies close to a multiple of
2\ :sup:`16`, which happens for a few values of mu near 0.5. At mu = 32,771 it lies one above,
so an error of a few LSB changes mu / 6, and the large cubic term of the near-Nyquist tones
carries the change to about 60 of the 1,100 resting outputs.

The accumulator position after the tilted symbol depends on every earlier step and sample. The
generator therefore runs the model, reads the corrector's accumulator at the end of the run, and
corrects the tilt (``FULLSCALE_TILT``) by a secant search until the resting mu is 32,771 and the
last step is exactly 1.0. With the present models the stored tilt is already right and the run
is made once.

Fold worst case
~~~~~~~~~~~~~~~

``fold_worst`` holds the worst case of every fold made in release 2.0, in two parts with a core
reset between them, and a third part on the classifier's type-map requests after a second core
reset. The bench allows twelve runs, so the parts share one run. The first two parts load their
own type map and loop gains through the APB, and the reset returns the loop to a step of 1.0
and a frequency of zero for the second part. Every list of the run begins with the vectors of
``fold_worst`` at commit bfb1760, and after the reset every output beat and APB read carries the
values of ``dense_pilots`` at that commit, the separate run that the second part replaces. The
third part only adds words after those of the first two.

The first part is the worst case of the corrector and equalizer folds. It drives the DDC samples
and the cells side by side, since they enter at their own ports. The four pilots turn by 0.025
turn per subcarrier and symbol, with a frequency offset of −3·10\ :sup:`−3` on the samples. With
timing shifts of 0 (span limit 0) the first update leaves the step at 1.0 and the next four take
it to 0.5. A symbol of 1,040 cycles lets an update start at every second symbol. The updates
depend on the cells alone, so the generator first runs the model without samples to find them.
The samples then come 5 cycles apart up to the third update at 0.5 and 7 cycles apart after it,
on a grid that the generator places so that no sample falls within a cycle of an update. From
the first update at 0.5 to the reset, 1,589 of 1,591 slots hold two outputs (832 at a spacing of
5, the rest at 7 and one at the 9-cycle join of the grids), and 2,199 of the part's 4,084 slots
do in all.

``rst_n`` falls at cycle 26,840, after the status reads of the first part, and rises at 27,140,
while no samples or cells arrive. The second part is the worst case of the pilot engine's span
sums and weight square (see :doc:`units/pilot`). Every cell is a continuous pilot, 40 to a symbol
of 200 cycles, so a pilot arrives every 5 cycles and each symbol starts and ends with one. Each
close then reaches the sums in the cycle after the high halves of the last pilot's span 16
product, and the first product of the next symbol reaches them in the cycle after the close. No
other run has a product in the cycle after a close. Both loop gains use span limit 2 with shifts
of 6 and 2, so span 16 decides both errors and a change in the low bits of any span's sums stays
in the integrators. The 60 symbols give six loop updates.

The third part holds the classifier's request registers, which have no reset and are loaded from
the register file in every cycle of a core reset. The last type-map operation before it is the
write that ends the second part's map, so the register file's write flag is still set. The part
writes ``TMAP_ADDR`` with word 129, which holds a single pilot (``cell_index`` 2,078), and
``TMAP_DATA_LOW`` and ``TMAP_DATA_HIGH`` with that word retyped as PLC, and starts no operation.
``rst_n`` is then low for the single cycle 55,830, so the core is in reset for one cycle. In that
cycle the request registers take the write flag, the address and the data as they stand before
the register file's own reset, and the pending request is cleared. The channel is configured
again with the loop disabled and runs four symbols of the same 40 pilots, and no PLC beat is
expected. A design that carried out the held write would retype the pilot, which would then
leave a PLC beat in each symbol. After a reset of two cycles or more the request registers hold
the register file's reset values instead (a read of word 0), whose repetition changes nothing
that is seen. The interface chapter asks for three cycles and leaves open whether a shorter pulse
resets the core. The model and the RTL both take a pin low for one whole cycle as a reset, and
the part expects that.

Three faults were planted, one at a time, in a copy of the RTL at commit ea7c5a1, and the bench
was built from the copy by hand as in :doc:`testbench`. Each build ran the twelve runs and the
vectors of ``dense_pilots`` from commit bfb1760. The working tree was not changed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fault
     - ``fold_worst``
     - ``dense_pilots``
     - Release 1.1 runs
   * - ``farrow``: ``mu_sixth`` is not loaded when ``sixth_valid`` was also high in the cycle
       before, so the second output of a slot takes the first output's mu / 6
     - Fails, 2,200 ``fft_`` mismatches, one of them in the second part
     - Fails, 1 ``fft_`` mismatch
     - Nine of eleven fail with 1 to 4 mismatches, ``chain`` and ``plc_loss`` pass
   * - ``classifier_equalizer``: negation constant ``NEGATE`` 256 in place of 257
     - Fails, 17 ``plc_`` mismatches, the ten printed each one LSB low in ``plc_i``
     - Passes
     - All eleven pass
   * - ``pilot_engine``: the clear of the span sums is taken one cycle after the close marker,
       and is dropped when a product reaches the sums in that cycle
     - Fails, 909 ``fft_`` mismatches, the first at cycle 45,258 in the second part
     - Fails, 909 ``fft_`` mismatches
     - All eleven pass

The first part alone, run from the vectors of ``fold_worst`` at commit bfb1760, fails the first
fault with 2,199 mismatches and the second with 17, and passes the third. The third fault leaves
every run alone in which no product follows a close by one cycle, since the sums are then the
same at the next product. In the second part every close is followed so, the sums are never
cleared at a close, and both errors come from span 16 sums that grow from symbol to symbol.

The same three faults were planted again in copies of the RTL at commit 3fbdc22, which has the
RTL of 17ad7ca and the three-part ``fold_worst``. The hand builds ran that commit's twelve runs,
``fold_worst`` from 17ad7ca and from bfb1760, and ``dense_pilots`` from bfb1760. Every count
above came out the same, with the third part adding no mismatch, and a copy without a fault
passed all fifteen.

Vector files
------------

Each run has its own folder ``tests/cases/<run>/``, where ``<run>`` is the name given to the
testbench as ``+test=<run>``. Every file is read with ``$readmemh`` and holds one hexadecimal word
a line, with no comments. The folder's ``README`` says that the files are written by
``tests/cases/generate.py``. Lists are in time order, and the testbench must size its arrays for
the largest run (see the counts below).

Cycle numbering
~~~~~~~~~~~~~~~

Both clocks start low at time zero. The rising edges of ``clk`` are numbered from 0, and
``clk`` cycle *t* is the period that ends at edge *t*. A stimulus word for cycle *t* is driven
after edge *t* − 1 and captured at edge *t*. An output is seen in cycle *t* when it is high
during that cycle, that is, sampled at edge *t*. The ``pclk`` cycles are numbered the same way
from the first rising edge of ``pclk``.

The generator relates the two domains only approximately, as 10.24 ``clk`` cycles to a ``pclk``
cycle. The testbench may place the two clocks at any phase and round their periods to its time
precision. Every event whose outcome depends on the relation between the domains is kept at
least 400 ``clk`` cycles from the other domain's events (see `Margins`_).

Files
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - File
     - Width
     - Fields
   * - ``count.mem``
     - 32
     - Seven lines, the number of words in ``ddc.mem``, ``cell.mem``, ``reset.mem``,
       ``apb.mem``, ``fft.mem``, ``plc.mem`` and ``ncp.mem``, in that order. An empty list has
       a count of 0 and a file holding one zero word.
   * - ``run.mem``
     - 32
     - Four lines: the instance ID driven on ``id_n``, the timestamp base *B*, the flags (bit 0
       prints the workload figures), and the last ``clk`` cycle of the run.
   * - ``ddc.mem``
     - 64
     - One DDC sample: [63:32] cycle, [31:16] ``ddc_i`` sign-extended, [15:0] ``ddc_q``
       sign-extended.
   * - ``cell.mem``
     - 128
     - One FFT cell: [127:96] cycle, [95:80] ``cell_index`` (zero-extended), [79:72] flags
       (bit 0 ``cell_symbol_start``), [71:64] zero, [63:48] ``cell_i``, [47:32] ``cell_q``,
       [31:16] ``cell_coef_i``, [15:0] ``cell_coef_q``.
   * - ``reset.mem``
     - 64
     - One reset pin change: [63:32] cycle, in ``clk`` cycles for ``rst_n`` and in ``pclk``
       cycles for ``presetn``, [31:28] pin (0 ``rst_n``, 1 ``presetn``), [0] new level.
   * - ``apb.mem``
     - 128
     - One APB access: [127:96] earliest ``pclk`` cycle of its setup phase, [95:64]
       ``PWDATA``, [63:32] expected ``PRDATA``, [31:20] ``PADDR``, [19:16] ``PSTRB``, [15:13]
       the ``apb_psel_n`` bit to set, [12:8] zero, [7:0] flags (below).
   * - ``fft.mem``
     - 64
     - One ``fft_valid`` beat: [63:32] index in ``ddc.mem`` of the sample that is the earlier
       tap of the output's interval, [31:16] ``fft_i`` sign-extended, [15:0] ``fft_q``
       sign-extended.
   * - ``plc.mem``
     - 128
     - One ``plc_valid`` beat: [127:96] index in ``cell.mem`` of the PLC cell, [95:64]
       ``plc_timestamp``, [63:34] zero, [33] ``plc_lock``, [32] ``plc_frame_start``, [31:16]
       ``plc_i``, [15:0] ``plc_q``.
   * - ``ncp.mem``
     - 128
     - One ``ncp_valid`` beat: [127:96] ``clk`` cycle in which the decoder starts on the
       block, [95:64] index in ``cell.mem`` of the block's last NCP cell, [63:32] zero, [31:28]
       ``ncp_block``, [27:25] zero, [24] ``ncp_parity_ok``, [23:0] ``ncp_data``.

.. list-table:: APB flags
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - write (``PWRITE`` high); a read otherwise
   * - 1
     - expected ``PSLVERR``
   * - 2
     - compare ``PSLVERR`` with bit 1
   * - 3
     - compare ``PRDATA`` with the expected word (reads only)
   * - 4
     - start in the first ``pclk`` cycle whose rising edge follows the latest ``reset.mem``
       event already applied, instead of the cycle in [127:96]

An access whose outcome the specification leaves free (one that meets a reset) has bits 2 and 3
clear. No list is longer than 65,536 words.

Driving the stimulus
~~~~~~~~~~~~~~~~~~~~

Both resets are low from time zero until their first event in ``reset.mem``. Each pin changes
only at its own events, in its own domain. ``ddc_valid`` is high exactly in the cycles listed in
``ddc.mem``, and ``cell_valid`` exactly in those of ``cell.mem``. In other cycles the data pins
may hold any value, and the model ignores them.

APB accesses are made in list order. Each setup phase starts in the later of its earliest cycle
(or the flag 4 cycle) and the cycle after the previous access completed. The access phase
follows and lasts until ``PREADY`` is sampled high. ``PPROT`` is zero. Exactly one
``apb_psel_n`` bit is set during an access, and none between accesses.

The testbench drives ``id_n`` with the instance ID from ``run.mem`` and, in ``clk`` cycle *t*,
drives ``ts_n`` with *B* + *t* − ``id_n`` modulo 2\ :sup:`32`. The instance then sees a local
time of *B* + *t* in cycle *t*, and ``plc_timestamp`` is expected in that scale.

The testbench stands for the instances below. It holds ``apb_pready_s`` high and, while any
``apb_psel_s`` bit is set, drives ``apb_prdata_s`` with ``{20'hB5000, apb_paddr_s}`` and
``apb_pslverr_s`` with ``apb_pwrite_s``. At other times both are low. An access to another
instance therefore returns that word, and a write to another instance ends with ``PSLVERR``.

Checking
~~~~~~~~

Every ``fft_valid``, ``plc_valid`` and ``ncp_valid`` beat is compared in order with its list.
A beat that differs, a beat beyond the end of its list, and an APB outcome that differs where its
flags ask for a comparison each fail the run. The run passes when every list is consumed and
every expected beat has been seen by the last cycle in ``run.mem``.

Workload figures
~~~~~~~~~~~~~~~~

With bit 0 of the run flags set, the testbench prints the four figures after the last beat:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measured as
   * - ``cells_per_kcycle``
     - 1000 times the number of counted cells, divided by the cycles from the first cell in
       ``cell.mem`` to five cycles after the last. A cell is counted unless a beat attributed to
       it failed or is missing. A PLC cell owns the ``plc.mem`` beat that names it, and an NCP
       cell belongs to the ``ncp.mem`` beat whose last-cell index is the first at or after its
       own.
   * - ``ddc_to_fft_latency_cycles``
     - The largest, over all ``fft_valid`` beats, of the beat's cycle minus the ``ddc.mem``
       cycle of its earlier tap.
   * - ``ncp_decode_cycles``
     - The largest, over all ``ncp_valid`` beats, of the beat's cycle minus the start cycle in
       ``ncp.mem``.
   * - ``check_node_units``
     - ``lesath_pkg::CNU_COUNT``

Margins
-------

The bridge carries an APB write into ``clk`` through a request and acknowledge handshake, so the
cycle in which a write takes effect varies by a cycle or two with the phase of the two clocks, and
the generator knows the ``pclk`` to ``clk`` relation only to about 0.1% over a run. One access
takes five ``pclk`` cycles from its setup phase to ``PREADY``, and the generator plans six for
each access and bounds it by seven. Every commit is placed so that its whole window of effect, from
its earliest start plus one ``pclk`` cycle to its latest start plus six ``pclk`` cycles (0.1% wider
on both sides), lies at least 400 ``clk`` cycles from the symbol start at which it must apply and
from the one before, at which it must not. In practice each commit is aimed 500 cycles ahead of
its symbol. Type-map accesses are made only while the channel is disabled and no enable is
pending, so their timing against symbol starts does not matter.

A DDC sample or a cell is never placed within one cycle of a core reset edge (pin cycle plus two),
nor a DDC sample within one cycle of a loop update, so an off-by-one cycle in the testbench, the
synchronizer or a unit's stated latency shows as a failure rather than as a changed sample. Since
cells, samples and updates all keep a five-cycle phase, the generator places samples one cycle
after the cell grid and reset edges three cycles after it, which keeps each two cycles from the
others with the present latencies (a loop update four cycles after the cell grid). Status registers are read only after the traffic has stopped, and a read
whose window meets a change of the status is written unchecked.

Closed-loop run
---------------

``tests/model/closed_loop.py`` closes the loops in the model. A 4K OFDM signal with a 256-sample
prefix, 64 continuous pilots spread evenly over 3,800 subcarriers (up to ±0.464 of the sample rate)
and 256 QPSK cells is sampled with a frequency offset of 0.3 subcarrier spacings (NCO word 314,573
to remove it). The sampling rate is 40 ppm off (step 1,073,698,876) for 40 symbols, and in a
second run 10 ppm off (step 1,073,731,087) for 80 symbols, the offset of those tried at which the
timing ripple is largest. The type map types as continuous pilots only the 40 pilots within the
tracking limit of the pilot engine chapter, and the others as data. The samples pass through the
corrector model, a numpy FFT over a window that starts in the middle of each prefix, the pilot
engine and the loop controller, with the default gains of ``model/loop.py``. Pilot cells reach
the engine one every five cycles from 2,000 cycles after their symbol, so a loop update applies
part way through the second symbol after the one it was measured on, as in the block.

The run passes when every update from symbol 30 on, at both offsets, is within 10,486 NCO units
(1% of the subcarrier spacing) and 1,074 step units (1 ppm) of the applied offsets. It takes about
a minute. With ``--all-pilots`` it types every pilot, as the run did before the limit was set.

.. list-table:: Closed-loop errors from symbol 30 on, with the default gains (frequency 0x01CF, timing 0x04BF)
   :header-rows: 1

   * - Pilots typed
     - Offset
     - Largest NCO error
     - Largest step error
     - Updates outside
   * - All 64
     - 40 ppm
     - 102
     - 1,716
     - 5 of 10
   * - All 64
     - 10 ppm
     - 44
     - 3,365
     - 32 of 50
   * - 40 within the limit
     - 40 ppm
     - 38
     - 204
     - 0 of 10
   * - 40 within the limit
     - 10 ppm
     - 15
     - 676
     - 0 of 50

With every pilot typed the run failed. A 100-symbol run at 40 ppm gave the errors below.

.. list-table:: Closed-loop errors over 100 symbols at 40 ppm with every pilot typed
   :header-rows: 1

   * - Symbol
     - NCO error
     - Step error
   * - 1
     - −314,573
     - 42,948
   * - 5
     - −12,226
     - 17,643
   * - 10
     - −936
     - −156
   * - 30
     - −1
     - 1,630
   * - 60
     - 72
     - 1,596
   * - 90
     - 36
     - 1,351

The frequency loop settled within 6 symbols and stayed within 210 units from symbol 30 on. The
step passed within 1 ppm at symbol 9 but then held a bias, and over symbols 30 to 99 its error
averaged 1,125 units (1.05 ppm) and reached 1,761 (1.64 ppm). With the step held exactly right,
the span 1 slope swung by about ±65,000 with the period of the resampler's fractional delay. The
pilots near the band edge caused both the bias and the ripple (pilot engine chapter, Pilots for
tracking). Lower timing gains reduced the ripple but did not settle the 40 ppm offset within 30
symbols. With the limit, the step stays within 1 ppm from symbol 18 on at 40 ppm and from
symbol 10 on at 10 ppm.

NCP field check
---------------

``tests/model/ncp_field.py`` feeds the NCP decoder model with three symbols, each a 12-block
64-QAM field at one cell every five cycles followed by 104 other cells, at every count from 4 to
24. It requires no overflow, every block decoded to its word with good parity, and a decode time
(from the start on a block to its output) within 384 divided by the count.

No count overflows or loses a block, so the buffer depth holds for the full field. The decode
time meets 384 divided by the count only at 4 (81 cycles) and 5 (73 cycles). At the planned count
of 8 it is 49 cycles (392 against 384), and every count from 6 to 24 misses, so the check fails.
The design is built at 5 units.

Regenerating
------------

``python3 tests/cases/generate.py`` rewrites every run folder in about 18 seconds, and
``python3 tests/cases/generate.py NAME`` one of them. Seeds are fixed, so the output is the same
on every machine with the same numpy. ``python3 tests/model/closed_loop.py`` and
``python3 tests/model/ncp_field.py`` run the model checks and exit nonzero on failure.

Own checks
----------

Twelve checks of the project cover targets that sign-off does not measure for this block. Each
ends with a verdict line and exits nonzero on failure. All but the cell count per unit have a
make target and at least one target ``NAME-fault`` that runs the check on a bad input and passes
only if the check fails. Most faults are planted in a copy under ``build/``. ``clock-tree-fault``
uses the placed database, whose clocks have no tree, and ``slvt-share-fault`` plants its fault
with an option of the script. The cell count per unit (``scripts/count_cells.tcl``) has neither a
make target nor a fault.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Check
     - What it checks
     - Target and input
     - Fault and what it plants
   * - Floorplan targets
     - Starting utilization, outline, SRAM placement, pin edges and layers, feedthrough pin
       pairs, layers in use and the nine scan chains, as listed in :doc:`floorplan`
     - ``make check-floorplan``, on the floorplan and placed databases
     - ``make check-floorplan-fault`` moves ``ts_s[5]`` 40 µm along the south edge in a copy of
       the placed database (``build/check/``) and requires a feedthrough failure. It also runs
       ``check-floorplan-height-fault``, which makes the die one row taller and requires a die
       height failure.
   * - Four-state reset run
     - No output is unknown after a short reset with idle valids
     - ``make -C tests/xcheck xcheck``, on the RTL
     - ``make -C tests/xcheck xcheck-fault`` removes the reset term from the clock gate's enable
       in a copy of the RTL (``build/xcheck/fault/``) and requires an unknown control output.
   * - SLVT share
     - Share of SLVT cells among the placed cells that have a function
     - ``make slvt-share`` (``scripts/slvt_share.tcl``), on ``SLVT_DB`` (the final database
       unless set)
     - ``make slvt-share-fault`` runs the script with ``--plant`` on the placed database, which
       swaps every second counted cell to SLVT in memory and must trip the 25% limit.
   * - Cell count
     - Cells, flip-flops, clock gates and macros of each unit
     - ``scripts/count_cells.tcl`` on a netlist or database, with no make target
     - None
   * - Cell kinds
     - Cells of each unit by kind, adding up to the netlist and to the Yosys report (see
       :doc:`floorplan`)
     - ``make cell-kinds`` (``scripts/cell_kinds.py``), on the synthesized netlist, or on a
       database with ``CELL_KINDS_DB``
     - ``make cell-kinds-fault`` requires a failure on the netlist cut off halfway and on a copy
       of the report that gives one cell more (``build/cell_kinds/fault/``).
   * - Clock tree figures
     - Insertion delay, skew, and the port registers of each edge against the mean arrival, at
       SS with nominal delays
     - ``make clock-tree``, on ``CLOCK_DB`` (the final database unless set)
     - ``make clock-tree-fault`` runs the check on the placed database, whose clocks have no
       tree. ``clock-tree-insertion-fault`` plants six buffers on ``clk`` in a copy of the final
       database and requires an insertion failure, and ``clock-tree-loadless-fault`` plants a
       buffer on ``clk`` that drives nothing and requires it to be named.
   * - Scan flush
     - Each of the nine chains shifts a sequence of its own at the length and polarity of the
       netlist trace
     - ``make scan-flush``, on ``DB`` (the final database unless set) or ``NETLIST``
     - ``make scan-flush-fault`` ties the scan input of the middle flip-flop of chain 3 low in a
       copy of the netlist (``build/scan/fault/``) and requires chain 3 alone to fail.
   * - Liberty port timing
     - Every port of the SS, TT and FF models of each mode (func and shift) against the
       database's own timing in that mode
     - ``make liberty-check``, on the views of ``DB`` (the final database unless set)
     - ``make liberty-check-fault`` makes the first ``fft_valid`` delay table 25 ps slower in a
       copy of the SS model (``build/liberty_check/fault/``) and requires ``fft_valid`` to pass
       in the model as written and fail in the copy.
   * - Stack of five
     - Setup and hold of five abutted instances through the models in func and in shift, the
       read of the bottom instance, the scan chains and scan enable from instance to instance,
       and the five timestamps
     - ``make stack``, on the SS and FF models of each mode of ``DB``
     - ``make stack-fault`` makes the ``apb_prdata_s[0]`` to ``apb_prdata_n[0]`` arc 1.5 ns
       slower in a copy of the SS model (``build/stack/fault/``) and requires a negative setup
       slack to ``apb_prdata[0]``. ``make stack-shift-fault`` makes the ``scan_en_n`` to
       ``scan_en_s`` arc 3 ns slower in a copy of the SS shift model and requires a negative
       setup slack to ``channel4/scan_en_n``.
   * - LEF against GDS
     - The LEF's size against the die area, every LEF pin drawn in metal, marked and labelled in
       the GDS, no GDS pin shape missing from the LEF, every metal shape under the LEF's
       obstructions or pins
     - ``make lef-gds-check``, on the LEF and GDS of the views (final database)
     - ``make lef-gds-check-fault`` moves ``ts_s[5]`` one M5 track east in a copy of the LEF
       (``build/lef_gds/fault/``) and requires that pin to be reported as not drawn and its GDS
       shape as missing from the LEF.
   * - Chip-level route trial
     - Five abutted instances of the abstract, with a port beside every pin the chip connects
       and the chip's M8 straps on the M7 supply pins, routed globally and in detail: supply
       vias in every instance, no pin-access error, no router violation, every net wired, and
       every abutted feedthrough pair touching with no wire
     - ``make chip-trial``, on the abstract of the views
     - ``make chip-trial-fault`` moves ``ddc_i[0]`` half an M4 track north in a copy of the
       abstract (``build/chip_trial/fault/``) and requires the trial to fail with no access
       point on that pin.
   * - Views against a record
     - Checksums of every view with the GDS record dates and the SPEF and Liberty date fields
       blanked, against a recorded release
     - ``make views-record`` writes ``build/views/views.md5``; ``make views-compare
       RECORD=...`` compares
     - ``make views-compare-fault`` requires copies of the views whose GDS and SS SPEF carry
       other dates to pass against the record, and copies whose SS SPEF has one capacitance
       doubled to fail on that file alone.

Note that ``slvt-share-fault`` passes on any failure of the script, an error included, and
``clock-tree-fault`` on any failure that the check reports, and neither looks for the item that
failed. The other faults require the failure they plant.

Latest results
~~~~~~~~~~~~~~

The table gives the latest result of each check, each run by its own make target unless noted.
The latest signed-off ``make signoff`` run is run 31, release 1.1's release run from an empty
build folder at commit 2854875 (``runs/signoff_run31.txt``): ``SIGNOFF PASS`` with 28 checks
and all 16 own steps passing, the clock tree check at 345.9 ps insertion and 73.7 ps skew
among them. The rows below still name run 24, release 1.0's release run, where their figures
were taken; run 31's 16 own steps (listed in ``runs/signoff_run31.txt``) all passed. Release
1.0's run is run 24 (``runs/closure.rst``), on the final database that the flow built from commit 7af18ab: the
sign-off ended ``SIGNOFF PASS``, and each own check below ran in its lanes and passed. Release
1.1's first complete build, run 26 (``runs/run26_preview.txt``), ran the lanes on its own final
database; where it gave a result, the table names it beside run 24's. Release 1.1's run 28,
``make signoff`` from an empty build folder at commit a6f05d4 (``runs/signoff_run28.txt``), ended
``SIGNOFF PASS`` with 15 of its 16 steps passing: the clock tree check failed on insertion
(368.1 ps at SS against 350 ps; skew 74.2 ps passes), and every other check in the table passed
on its final database (Liberty 0 of 470 and 0 of 472 ports over 10 ps; LEF against GDS and its
fault; the stack at SS and FF in both modes; the route trial and its fault; the views record
and its fault; scan flush, SLVT share at 3.30% of 133,791 cells, floorplan targets, clock
insertion fault, four-state run).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Latest result
     - Run and database
   * - Floorplan targets
     - Passed, with no wire above M7 and all nine chains. The fault run saw the check fail on
       the moved pin.
     - Final database of run 24; the fault on the placed database of run 8
   * - Four-state reset run
     - Passes. The planted clock gate fault fails on control outputs.
     - RTL of commit eb8f548, in run 24 and the landing checks
   * - SLVT share
     - ``SLVT PASS``, 2.74% of 132,678 cells. The plant fails at 50.00%.
     - Final database of run 24; the plant on the placed database of run 8
   * - Cell count
     - ``COUNT PASS``, 132,678 standard cells, 1,310 of them unattributed
     - Final database of run 24, by hand (no make target); first on a synthesis of the whole top
       made before the flow existed (83,811 cells)
   * - Cell kinds
     - Passes with 126,325 cells on release 1.1's netlist and 92,765 on release 2.0's. The
       fault run saw the check fail on both planted inputs.
     - ``make synth`` netlists of commits 771a1bf and 2023c42, as given in :doc:`floorplan` and
       in :doc:`design_review` (row R24)
   * - Clock tree figures
     - Passes: latest sink 344.6 ps, skew 71.4 ps, every port register within 21.5 ps of the
       mean (west +15.3 ps). The insertion fault fails at 508.2 ps on its planted delay; the
       tree fault fails on the placed database, whose clocks have no tree.
     - Final database of run 24 with its extraction; the tree fault in the landing checks.
       Run 26 failed it (393.8 ps latest, 120.2 ps skew; seven trim buffers stacked on one
       branch), and so did run 25's swapped database (393.3 ps, 119.7 ps)
   * - Scan flush
     - ``SCAN FLUSH PASS``, nine of nine chains after 4,773 shift cycles. The fault fails
       chain 3 alone.
     - Final netlist of run 24; the fault on placement run 6
   * - Liberty port timing
     - Passes at SS, TT and FF in func (0 of 470 ports over 10 ps, worst 0.8 ps) and in shift
       (0 of 472, worst 0.8 ps). The planted arc is named by the fault run.
     - Models and final database of run 24; the fault in the landing checks, on the
       global-placement database. Run 26: passes at every corner in both modes (0 of 470 and
       0 of 472 ports over 10 ps)
   * - LEF against GDS
     - ``LEF GDS PASS``: outline, 516 signal pins drawn in metal, marked and labelled, and all
       metal of M1 to M7 under the obstructions or pins. The fault target fails on the moved
       pin.
     - Abstract and GDS of run 24's final database. Run 26 failed it on one M5 wire in the
       gap cut beside ``apb_paddr_n[3]``; the abstract of run 26's views written with the
       layout's metal kept covered passes (by hand, commit a6f05d4), and the fault fails
   * - Stack of five
     - Passes in func at SS (setup 137.0 ps, hold 24.1 ps) and FF (273.7 ps, 13.2 ps), and in
       shift at SS (307.5 ps, 24.1 ps) and FF (3,960.8 ps, 13.2 ps). The planted arcs fail the
       channel 4 read and the channel 4 scan enable.
     - Models of run 24's final database, the shift pair written after the run; the faults on
       those models and in the landing checks, on the global-placement database. Run 26:
       passes in both modes at SS and FF (hold 23.0 and 12.8 ps; scan enable 226.3 ps per
       instance at SS, shift setup at channel 4 6,210.3 ps)
   * - Chip-level route trial
     - Passes on the abstract of the global placement database with release 1.1's pin plan (0
       router violations, 1,452 nets routed, 564 abutted pairs with no wire). The fault fails
       with no access point on the moved ``ddc_i[0]``. Release 1.0's pin plan fails the trial
       (DRT-0073 on M6 pins off the chip's tracks in channels 1 to 3).
     - Landing checks at commit ecf0a5e; release 1.0's plan on the floorplan database of commit
       2821166 (``runs/chip_trial_run25.txt``). Run 26: passes on its final abstract in 72 s,
       and its fault fails
   * - Views against a record
     - Passes on a copy with another SPEF date, fails on the copy with one capacitance doubled,
       naming that file alone (``runs/views_compare_fault.txt``). The GDS part has been seen only
       on two small GDS files written a second apart, which compare equal once their dates are
       blanked.
     - Views of the global placement database at commit ecf0a5e, by hand; run 26's
       ``make signoff`` lanes ran ``views-record`` and ``views-compare-fault`` on its final
       views and passed

Sign-off run
~~~~~~~~~~~~

``make signoff`` runs ``scripts/signoff.sh``, which brings every result up to date with the
checkout and then judges it. It first runs ``make final``, which takes the flow to the final
database and GDS, and stops there if that fails. The machine's sign-off then runs in full
(``signoff run signoff/lesath_sync.toml --record``), and counts as passed at ``SIGNOFF PASS`` and
at ``SIGNOFF OPEN``, where every failure is on the pending list. Beside it, a second lane writes
the hand-off views of :doc:`integration` (``make -j 3 views``, one session for each corner) and
runs the own checks that read them or the final database, one after another. The scan flush
runs last and alone, since Verilator takes over 30 GB on the full netlist. Each step's log is
kept in ``build/signoff_steps``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - Command
     - Input
   * - ``signoff``
     - ``signoff run signoff/lesath_sync.toml --record``
     - the files of the configuration, among them the final database and GDS
   * - ``views``
     - ``make -j 3 views``
     - the final database
   * - ``floorplan_targets``
     - ``make check-floorplan``
     - the floorplan and placed databases
   * - ``clock_tree``
     - ``make clock-tree``
     - the final database and its SPEF
   * - ``scan_flush``
     - ``make scan-flush DB=build/final/lesath_sync.odb``
     - the final database
   * - ``liberty_check``
     - ``make -j 3 liberty-check``
     - the models and the final database
   * - ``lef_gds``, ``lef_gds_fault``
     - ``make lef-gds-check``, ``make lef-gds-check-fault``
     - the LEF and GDS of the views
   * - ``stack``
     - ``make stack``
     - the SS and FF models of the final database
   * - ``clock_tree_insertion_fault``
     - ``make clock-tree-insertion-fault``
     - a copy of the final database with six buffers ahead of the tree
   * - ``slvt_share``
     - ``scripts/slvt_share.tcl build/final/lesath_sync.odb``
     - the final database
   * - ``four_state``
     - ``make -C tests/xcheck xcheck``
     - the RTL

A failed step does not stop the later ones. The script prints each step's log, verdict and time
in a fixed order, then the failed steps, and exits nonzero if any step failed. The stages keep
their own thread counts (see the Makefile). The fault targets other than the insertion fault,
and the cell count, are not part of the run. The landing checks (``bash .ci/run``, which runs
``scripts/ci.sh``) run the floorplan check on the global-placement database and the four-state
run, each with its fault.

Floorplan targets
~~~~~~~~~~~~~~~~~

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` in OpenROAD with the floorplan
database (``build/floorplan``) for the starting utilization and the placed database
(``build/place``) for every other target. The targets are listed in :doc:`floorplan`. The check
reads neither the routed nor the final database, also under ``make signoff``, so its test of the
layers in use sees the power grid and no signal wire. On placement run 5 the check printed these
lines among others, and the fault run the last one.

.. code-block:: text

   ok    starting utilization 52.0% within 51% to 53%
         placed utilization 55.1% with taps and repair buffers
   ok    141 feedthrough pairs at equal x offsets and layers
   ok    12852 of 12852 scan flops on the chains
   FAIL  141 feedthrough pairs at equal x offsets and layers {ts[5] north 50412 M5 south 39996 M5}

On placement run 6 the check passed with chains of 1,590 or 1,591 flip-flops on ``clk`` and 92
on ``pclk``, and the fault run failed on the moved ``ts_s[5]``.

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

``make -C tests/xcheck xcheck`` simulates the whole top in four states with Icarus Verilog, using
``tests/xcheck/xcheck_tb.sv``, the SRAM models in ``tb/`` and the clock gate model
``tb/icg_model.sv``. Every register starts unknown. Both reset pins are held low for five cycles
of their own clock, which is the shortest reset of the interface chapter (three cycles) with two
cycles of margin, while ``ddc_valid`` and ``cell_valid`` stay low. After the release the bench
offers a DDC sample every 5 cycles from cycle 20 to 3,000 and a cell every 5 cycles from cycle 22
to 4,000 in symbols of 100 cells, with the channel disabled. It makes seven APB accesses: a read
of ``ID``, a write of ``MODE`` and a commit, a read of ``STATUS``, a read of instance 1, a clear of
``STATUS.CORE_RESET`` and a final read of ``STATUS``. The run lasts 5,000 ``clk`` cycles and takes
about 15 seconds.

Outputs are sampled on every falling edge of ``clk``. A ``clk`` output is judged from the third
rising edge of ``clk``, where the core reset takes effect, and an APB output from the third
rising edge of ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Outputs, unknown in no judged cycle
   * - Control
     - ``fft_valid``, ``plc_valid``, ``plc_frame_start``, ``plc_lock``, ``ncp_valid``,
       ``ncp_parity_ok``, ``id_s``, ``scan_en_s``, ``test_mode_s``, ``apb_pready_n``,
       ``apb_pslverr_n``
   * - Data
     - ``fft_i`` and ``fft_q``, ``plc_i``, ``plc_q`` and ``plc_timestamp``, ``ncp_data`` and
       ``ncp_block``, each from the first judged cycle in which its valid is low. ``ts_s``,
       ``scan_so_s``, ``apb_prdata_n`` and the ``apb_*_s`` request outputs in every judged cycle.

The run passes when no output is unknown and at least one ``fft_valid`` beat was seen, and prints
``XCHECK PASS``. A failure lists each unknown output with its number of cycles and the first one.

Icarus 13 cannot read the RTL sources with ``-g2012``, and no option changes that. Yosys with
``read_slang`` therefore elaborates the top (``proc``, ``bwmuxmap``), and Icarus simulates the
Verilog that it writes. There an ``if`` becomes a ``?:`` mux, which passes an unknown condition
on, and a ``case`` stays a case, so the run is at least as pessimistic as one on the sources. ``make -C tests/xcheck xcheck-rtl``
reads the sources directly and shows what still stands in the way. Icarus reports the first
constructs below, and further ones may appear behind them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File and line
     - Construct that Icarus 13 rejects
   * - ``lesath_pkg.sv`` 127, 155, 179
     - Unpacked array parameters (``NCP_CHECK``, ``NCP_ORDER``, ``NCP_GROUP_SIZE``). Packed
       array parameters are refused as well.
   * - ``nco.sv`` 169, ``farrow.sv`` 253
     - A function argument with an unpacked dimension (``combine``)
   * - ``loop_controller.sv`` 112
     - An enumerated state assigned from a ``?:`` of two enumeration values without a cast
   * - ``ncp_layered.sv`` 217, 218
     - Assignment of a whole unpacked array
   * - ``ncp_layered.sv`` 227 to 230
     - Unpacked array slices on ports of ``ncp_check_node``

``make -C tests/xcheck xcheck-fault`` copies the RTL to ``build/xcheck/fault/``, removes the reset
term from the enable of ``clock_gate`` (``assign open = enable;``), runs the check on the copy and
passes only if the check fails on a control output.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Result
   * - RTL of commit 0e773c6 (unchanged since commit eb8f548)
     - Passes (``XCHECK PASS``), as recorded with the results of ``README.md``.
   * - RTL before commit 3192eb1
     - Fails. ``fft_i`` and ``fft_q`` are unknown in cycle 47, one cycle before the first
       ``fft_valid`` beat. The corrector's ``transport_i`` and ``transport_q`` had no reset, and
       the output register loaded them when the output gate first opened. With a reset on those
       two registers the same run passed (594 ``fft_valid`` beats, 796 cells), and commit
       3192eb1 adds that reset.
   * - Clock gate without reset, RTL of commit 726c64b
     - Fails, as required. ``plc_valid``, ``plc_frame_start``, ``plc_lock``, ``ncp_valid`` and
       ``ncp_parity_ok`` are unknown from cycles 8 to 39 on, and ``fft_i``, ``plc_timestamp``,
       ``ncp_data`` and ``apb_prdata_n`` with them.

Clock tree figures
~~~~~~~~~~~~~~~~~~

``make clock-tree`` runs ``scripts/clock_tree.tcl`` in OpenROAD on ``CLOCK_DB``, the final
database unless it is set. The script reads the SS libraries and the constraints as with the tree
built, propagates the clocks and removes the 5% derates, so that the figures are at the corner's
nominal delays. Wires come from the SPEF beside the database where one exists (the final stage
writes ``build/final/lesath_sync.spef``) and from the placement estimate otherwise.

The sinks are the clock pins of every ``clk`` register and the four SRAM clock pins. The script
prints the mean, earliest and latest arrival and each SRAM pin's offset from the mean. The port
registers of each edge are the registers that the timer finds on paths from or to its ports.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Port registers
   * - West
     - registers of ``ddc_valid``, ``ddc_i`` and ``ddc_q``
   * - East
     - registers of the ``cell_`` inputs and of the ``fft_``, ``plc_`` and ``ncp_`` outputs
   * - North
     - registers of ``ts_n``
   * - South
     - registers of ``ts_s``

The check fails when the latest sink is over the insertion goal, the skew is over its goal, the
worst port register of an edge lies further from the mean than its goal, or an edge has no port
register. The goals are those of the clock tree table in :doc:`floorplan`. It stops with an
error when it does not find exactly four SRAM clock pins, finds fewer than 1,000 sinks, or meets a
sink with no clock arrival.

``make clock-tree-fault`` runs the same script on the placed database, whose clocks have no tree,
and passes only if it fails. It plants nothing, and any failure, a script error included, lets it
pass.

On the final databases of runs 23 and 24, with their extraction, the latest sink arrives 344.6 ps after
the ``clk`` pin, the mean 299.9 ps and the skew is 71.4 ps, and every port register lies within
21.5 ps of the mean (west +15.3 ps, behind the ECO round's clock branch repeater), so the check
passes. Before that repeater, on the routed database of run 17 after the threshold swaps, the
west port registers lay 34.3 ps from the mean and the check failed. On the clock tree database
of run 13, with placement parasitics, the latest sink was 369.4 ps. The
records ``runs/clock_tree.rst`` and ``runs/closure.rst`` give the trees built before. The fault
runs in the landing checks and fails there as it must.

Scan flush
~~~~~~~~~~

``make scan-flush`` shifts a pattern through the nine scan chains of the netlist in shift mode
and passes when every chain returns it. It reads the database ``DB`` (by default
``build/final/lesath_sync.odb``), which OpenROAD writes out as Verilog without power pins, or a
netlist given as ``NETLIST``. Yosys writes the cell models from the SS Liberty files of the three
threshold flavours (``read_liberty`` without ``-lib``). Liberty gives the clock gate no function,
so ``scripts/scan_flush.py`` adds a latch model for every ``ICG`` cell of the netlist and an
empty module for tap and fill cells. The SRAMs use the models in ``tb/``.

The script first traces each chain back from ``scan_so_s`` to ``scan_si_n`` and counts its
flip-flops and inversions. Whether a cell buffers, inverts or is a scan flip-flop is judged from
its model with the scan enable high, not from its name. A chain must reach its own scan input,
and all its flip-flops must be clocked from one clock port.

The testbench ``tests/scan/scan_flush_tb.sv`` holds ``scan_en_n``, ``test_mode_n`` and both
reset pins at 1 and runs ``clk`` and ``pclk`` in phase at 100 MHz. Every chain is fed a 32-bit
LFSR sequence from a seed of its own, so that crossed chains cannot pass for each other, for
three times the longest traced chain. A new bit is applied after each falling edge, and the
outputs are sampled 1 ns before the rising edge. The bench then looks for the smallest delay and
polarity under which a chain's output repeats its input for the rest of the run. A chain passes
when that delay equals its traced flip-flop count and the polarity equals the parity of its
traced inversions.

The simulation is two-state and has no delays. It shows the order and connection of every
chain, the scan enable at each scan flip-flop and clock gate, and the polarity of each chain.
Shift timing is left to STA in shift mode. The capture cycle is not simulated, and since the
reset pins stay high, the reset bypass is not judged.

``make scan-flush-fault`` ties the scan input of the middle flip-flop of chain 3 low in a copy of
the netlist under ``build/scan/fault/``, runs the flush on the copy and passes only if chain 3
alone fails and the bench finds no length for it.

On the database of placement run 6 (126,413 cells) the chains measure as below, each at the
length and polarity that the trace gives. Chains of odd length start with an inverter, so no
chain inverts.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Chain
     - Clock
     - Flip-flops (measured)
     - Inversions (traced)
   * - 0 to 3, 5 to 7
     - ``clk``
     - 1,591
     - 1,592
   * - 4
     - ``clk``
     - 1,590
     - 1,590
   * - 8
     - ``pclk``
     - 92
     - 92

The run shifts for 4,773 cycles. Verilator takes three to four minutes to build the netlist on
four threads, and the shift itself takes 0.2 s. Two further faults were planted by hand to show
what only the simulation sees.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Netlist
     - Result
   * - Placement run 6
     - ``SCAN FLUSH PASS``, nine of nine chains
   * - Scan input of flip-flop 796 of chain 3 tied low (``scan-flush-fault``)
     - ``SCAN FLUSH FAIL`` on chain 3 alone. The trace stops at the constant, and the bench finds
       no length.
   * - Scan enable of flip-flop 701 of chain 5 tied low
     - ``SCAN FLUSH FAIL`` on chain 5 alone. The trace, which does not follow the scan enable,
       still counts 1,591 flip-flops.
   * - Scan enable of the clock gate of NCP buffer entry 0 tied low
     - ``SCAN FLUSH FAIL`` on chains 3 to 6, which hold the 292 flip-flops behind that gate

The flush has not yet run on placement runs 7 to 9, on the clock tree database or on the final
netlist.

Liberty port timing and the stack of five
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-check`` and ``make stack`` are described with the hand-off views in
:doc:`integration`, which gives their rules and their results on the routed database of
run 17. Both read the views of ``DB``, the final database unless it is set, and write the late
and early models they need first where these are out of date.

``make liberty-check-fault`` copies the late and the early SS model and adds 25 ps to every entry
of the first table of values under ``fft_valid``, the delay of its clock-to-output arc, in each.
It runs the check on the models as written, whose overall verdict it sets aside, and requires
``fft_valid`` to be reported ``ok`` there. It then runs the check on the copies and passes only
if the check fails and reports ``fft_valid`` as ``FAIL`` on both sides.

``make stack-fault`` copies the late SS model and adds 1.5 ns to the rise and fall delay tables of
the ``apb_prdata_s[0]`` to ``apb_prdata_n[0]`` arc. The stack built from the copy must fail, and
its report must give a negative setup slack on a path to ``apb_prdata[0]``, the read that crosses
the slowed arc four times. ``make stack-shift-fault`` copies the late SS shift model and adds 3 ns
to the delay tables of the ``scan_en_n`` to ``scan_en_s`` arc; the shift stack built from the
copy must fail with a negative setup slack to ``channel4/scan_en_n``, which the chip's scan
enable reaches through four such arcs.

On the final database of run 24, the Liberty check passes at all three corners in both modes
(0 of 470 ports over 10 ps in func and 0 of 472 in shift, worst 0.8 ps), and the stack passes at
SS and FF in both modes (worst hold 24.1 and 13.2 ps). On the global-route database of run 14 the
stack had failed hold at FF by 8.4 ps at channel 0's ``scan_si_n[2]``. The fault checks fail as
planted on run 24's models (``stack-fault`` at -753.4 ps, ``stack-shift-fault`` at -12,292.5 ps)
and on the global-placement database that CI uses (``stack-shift-fault`` at -9,807.7 ps).

Before the shift stack was added, the stack's report named, as its worst path, the worst path of
the first path group the timer returned rather than the worst of all groups. The slack figures
were right, but the paths named with them in the integration chapter were not (``presetn`` for
setup and ``plc_q[15]`` for hold); the report now sorts the groups' worst paths by slack.

Cell count per unit
~~~~~~~~~~~~~~~~~~~

``scripts/count_cells.tcl DESIGN.odb`` or ``scripts/count_cells.tcl NETLIST.v [TOP]`` runs in
OpenROAD and counts the standard cells of each unit, with its flip-flops, clock gates and macros.
It takes a synthesized netlist or any database of the flow and has no make target. A netlist is
linked against the ASAP7 LEF files of all three threshold flavours.

A cell belongs to the unit named by the first component of its instance name, with ``.`` or
``/`` as the divider and with or without escapes. Other hierarchical names and named top-level
registers form the row ``top``. Flat synthesis names most cells after nothing (``_1234_``), and
repair and clock tree synthesis add their own buffers. Such a cell takes the unit that collects
the most votes over its signal nets of at most 16 pins, where a net named in a unit and a
neighbour already attributed each give one vote. The rounds repeat until no cell changes, and
what is left is reported as ``unattributed``. The columns ``by name`` and ``by neighbour`` give
how each row was found.

Fill, tap and decap cells and the spacer, well-tap, antenna and end-cap classes are physical only.
They are counted on a line of their own and are not part of the figure, which is printed against
the 50,000 cells of the requirements. A count above that does not fail the script. It fails on a
missing or empty file and on a design that does not hold exactly four macros, so a unit netlist
or a wrong stage is refused. No fault is planted for it, and ``make signoff`` does not run it.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.tcl DESIGN.odb`` runs in OpenROAD on the placed or final database. It counts
the placed cells that have a function, that is, every instance except macros and the physical-only
cells above, and sorts them by the suffix of the cell name (``_SL``, ``_L``, ``_R``). It fails
when SLVT cells exceed 25%, and when the database holds no placed cell.

``scripts/slvt_share.tcl --plant DESIGN.odb`` swaps every second counted cell to its SLVT
version in memory, without writing the database, and must then fail. ``make slvt-share`` runs
the check on ``SLVT_DB`` (the final database unless set), and ``make slvt-share-fault`` runs the
plant on the placed database. ``make signoff`` runs the check on the final database, and neither
it nor CI runs the plant.

The flow used LVT cells only up to placement run 8. The clock tree stage builds the tree from
SLVT buffers and lets setup repair take SLVT cells, so the share is measured first on the final
database.

Cell count and SLVT share results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No synthesis or placement of the flow existed when the scripts were written. They were run on a
flat synthesis of the whole top made in the manner of ``scripts/unit_timing.sh`` (LVT, SS,
``abc -D 900``) and on the PLC tracker alone, synthesized the same way and placed in OpenROAD with
taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - Whole top, synthesized netlist
     - ``COUNT PASS``, 83,811 standard cells (10,840 flip-flops, 69 clock gates, 4 macros), of
       which 983 are unattributed. Every flip-flop was named by synthesis (``_154412_``), so all
       but the clock gates were placed in their units by neighbour. The run takes 45 seconds.
   * - PLC tracker, placed
     - ``COUNT FAIL`` (no macros), with 9,623 fill and 31 tap cells counted apart.
       ``SLVT PASS`` at 0% of 1,906 cells.
   * - PLC tracker, placed, ``--plant``
     - ``SLVT FAIL`` at 50.00% of 1,906 cells
   * - PLC tracker before placement
     - ``SLVT FAIL``, no placed standard cells
   * - Empty file
     - ``COUNT FAIL``

Per unit the synthesized top holds 21,544 cells in the corrector, 7,729 in the classifier,
19,373 in the pilot engine, 11,905 in the loop controller, 1,631 in the PLC tracker, 17,564 in
the NCP decoder and 3,082 in the register unit. Note that the NCP decoder's LLR buffer entries
(``entry_block`` and ``entry_channel``, one clock gate per entry) were left as a Yosys memory that
``memory_map`` did not convert to flip-flops, so about 880 of its flip-flops are missing from the
count and were cut from the netlist before it could be read.

On the final database of run 24 the script gives ``COUNT PASS`` with 132,678 standard cells,
equal to sign-off's ``placed_cells``: 33,227 in the corrector, 11,207 in the classifier, 29,724
in the pilot engine, 15,939 in the loop controller, 2,523 in the PLC tracker, 33,793 in the NCP
decoder, 3,191 in the register unit, 1,764 named at the top (the clock tree, the scan enable
trunk and the port buffers among them) and 1,310 unattributed, with 12,819 flip-flops, 71 clock
gates and 4 macros. The physical-only cells (83,711 fill, 5,082 tap, 82,316 decap) are counted
apart.

Feed points
~~~~~~~~~~~

``make feed-points`` is a generator, not a check. It runs ``scripts/feed_points.tcl`` on the final
database and prints the ``sources.VDD`` and ``sources.VSS`` lists for the ``[power]`` section of
``signoff/lesath_sync.toml``. Each list holds a point on every M7 pin of the rail at each y of
that rail's M8 straps below the top of the core, at the strap pitch and offsets of
:doc:`integration`. The output is copied into the configuration by hand, and nothing compares the
two. The target depends on the final database, so it takes the flow there first.

The lists now in the configuration hold 130 points a rail, at the M7 strap centres and M8 offsets
that :doc:`integration` gives. On the final database of run 24 the generator printed 130 points a
rail, equal point for point to the lists in the configuration; that comparison was made once by
a short script outside the project, and nothing in the project repeats it.
