Testbench
=========

The top-level testbench ``lesath_sync_tb`` (``tb/lesath_sync_tb.sv``) places one instance of
``lesath_sync`` as ``dut``, replays the vector files of one run on both clocks, and compares every
output beat with the model's. It is written from the specification and the vector format in
:doc:`verification`, and reads nothing of the RTL beyond the top-level ports and
``lesath_pkg::CNU_COUNT``. The same source serves every run, and the run is chosen by the
plusarg ``+test=NAME``, which names the folder ``tests/cases/NAME/``.

Structure
---------

The bench reads ``count.mem`` and ``run.mem`` first, then the seven lists, each into a fixed
array of 65,536 words. A run whose count exceeds that size fails before the clocks start.

Four processes then run side by side.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Process
     - Function
   * - ``clk`` generator
     - Toggles ``clk`` with the period given by ``+period_ns`` (0.9765625 ns when absent). Each
       edge is placed at its absolute time, so rounding to the 1 ps precision never accumulates.
   * - ``pclk`` generator
     - Holds ``pclk`` low until 5.3 ns, then toggles it every 5 ns. A ``pclk`` period is 10.24
       ``clk`` periods, so the phase between the two clocks moves by 0.24 of a ``clk`` period
       every ``pclk`` cycle and takes 25 different values, none of them an edge of ``clk``.
   * - core driver
     - On each falling edge of ``clk`` it first checks the outputs of the cycle, then drives
       ``rst_n``, ``ddc_*``, ``cell_*``, ``ts_n`` and ``id_n`` for that cycle from the lists.
       It stops after the last cycle in ``run.mem``.
   * - APB master
     - On each falling edge of ``pclk`` it applies ``presetn`` events and drives the request.
       One picosecond later, when the response chain has settled on the new request, it samples
       the response as the next rising edge will see it.

Inputs change only on falling edges, half a period from the edges that capture them, so the
bench has no race with the design in either domain. Cycle numbers follow :doc:`verification`,
in which ``clk`` cycle *t* ends at rising edge *t*. The falling edge inside cycle *t* is where the
bench drives the inputs of cycle *t* and sees the outputs of cycle *t*.

Stimulus
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Driven with
   * - ``rst_n``, ``presetn``
     - Low from time zero, then each changed at its own events in ``reset.mem``, in ``clk`` and
       ``pclk`` cycles respectively.
   * - ``ddc_valid``, ``ddc_i``, ``ddc_q``
     - ``ddc_valid`` high exactly in the cycles of ``ddc.mem``. The data pins keep the last
       sample between strobes.
   * - ``cell_*``
     - ``cell_valid`` high exactly in the cycles of ``cell.mem``, with the listed index,
       symbol start, cell and coefficient.
   * - ``id_n``
     - The instance ID from ``run.mem``.
   * - ``ts_n``
     - *B* + *t* − ``id_n`` in cycle *t*, so the instance sees local time *B* + *t*.
   * - ``apb_*_n`` request
     - Accesses from ``apb.mem`` in list order, with ``PPROT`` zero and one ``apb_psel_n`` bit
       set from the setup phase until the cycle in which ``PREADY`` is sampled high.
   * - ``apb_*_s`` response
     - The instances below. ``apb_pready_s`` is held high. While any ``apb_psel_s`` bit is set,
       ``apb_prdata_s`` is ``{20'hB5000, apb_paddr_s}`` and ``apb_pslverr_s`` follows
       ``apb_pwrite_s``, and both are low otherwise.
   * - ``scan_si_n``, ``scan_en_n``, ``test_mode_n``
     - Held low.

An access starts in the later of its earliest ``pclk`` cycle and the cycle after the previous
access completed. An access with flag 4 is placed after a reset instead. The reset is the latest
``reset.mem`` event at or before the access's earliest cycle, taking 10.24 ``clk`` cycles to a
``pclk`` cycle as the generator does, and the setup phase is placed in the first ``pclk`` cycle
whose rising edge follows the pin change on this bench's own clocks.

The bench's south response deliberately differs from the chip's tie-off for a lone instance
(ready high, error and data low). A response that leaks from below while this instance is
selected, or an own response given while another instance is addressed, then shows in the data.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stream
     - Check
     - When
   * - ``fft``
     - ``fft_i`` and ``fft_q`` equal the next word of ``fft.mem``
     - every ``fft_valid`` beat
   * - ``plc``
     - ``plc_timestamp``, ``plc_lock``, ``plc_frame_start``, ``plc_i`` and ``plc_q`` equal the
       next word of ``plc.mem``
     - every ``plc_valid`` beat
   * - ``ncp``
     - ``ncp_block``, ``ncp_parity_ok`` and ``ncp_data`` equal the next word of ``ncp.mem``
     - every ``ncp_valid`` beat
   * - ``apb``
     - ``PSLVERR`` (flag 2) and ``PRDATA`` of a read (flag 3) equal the expected values
     - the cycle in which ``PREADY`` is sampled high
   * - ``apb``
     - ``PRDATA`` is zero when this instance answers with ``PSLVERR``, flags or not
     - the cycle in which ``PREADY`` is sampled high
   * - ``apb``
     - ``PRDATA`` equals that of this instance's last completed access, or zero once an APB
       reset has acted since
     - every wait-state cycle of an access to this instance while ``presetn`` is high
   * - ``apb``
     - ``PREADY`` is sampled high within 6 access-phase cycles, after which the access is
       abandoned and the next one started
     - every access
   * - ``feedthrough``
     - every ``apb_*_s`` request output equals its ``apb_*_n`` input
     - every ``pclk`` cycle
   * - ``feedthrough``
     - ``scan_en_s`` and ``test_mode_s`` equal ``scan_en_n`` and ``test_mode_n``
     - every ``clk`` cycle
   * - ``chain``
     - ``apb_prdata_n``, ``apb_pready_n`` and ``apb_pslverr_n`` equal the south response
     - every ``pclk`` cycle after the first APB reset has acted, except the access phases of
       accesses to this instance
   * - ``ts``, ``id``
     - ``ts_s`` equals the ``ts_n`` of the cycle before, and ``id_s`` equals ``id_n`` + 1
     - every ``clk`` cycle from cycle 1
   * - ``reset``
     - ``fft_valid``, ``plc_valid`` and ``ncp_valid`` are low
     - from the third cycle after ``rst_n`` falls to the second cycle after it rises
   * - ``reset``
     - ``fft_valid``, ``plc_valid`` and ``ncp_valid`` are never unknown
     - from the third cycle of the first ``rst_n`` low on
   * - ``reset``
     - ``apb_pready_n`` and ``apb_pslverr_n`` are never unknown
     - from the third cycle of the first ``presetn`` low on
   * - end of run
     - every stimulus word applied, every access made, every expected beat seen
     - after the last cycle in ``run.mem``

A ``rst_n`` low from cycle *a* to cycle *r* − 1 holds the core in reset from the edge that ends
cycle *a* + 2 to the edge that ends cycle *r* + 1, so the valids must be low in cycles *a* + 3
to *r* + 2. A pulse shorter than three cycles may or may not reset the core and starts no quiet
window. The quiet and unknown checks use four-state compares, so they also serve a four-state
simulator.

The ready bound follows from the interface chapter. A register access completes in its fourth
access-phase cycle, one directly after the previous access can take one more, and a type-map
operation adds the classifier's answer of at most four ``clk`` cycles, which is less than one
``pclk`` cycle. An access refused during a reset completes sooner.

The data outputs are compared only with their valid, and a beat beyond the end of its list is a
failure. Outputs are not judged before each domain's first reset has acted (three cycles of its
own clock with the pin low), because a gate-level run starts from random register contents. A ``reset.mem``, ``ddc.mem`` or ``cell.mem`` word whose cycle has already passed when it
is reached is reported as a vector error.

Every failure prints one line that names the run, the stream, the beat or cycle, and the expected
and observed values.

.. code-block:: text

   mismatch test=workload stream=fft beat 812 cycle 9406 expected i -1240 q 3952 got i -1236 q 3952

The bench keeps checking after a failure. Each stream prints its first ten failures and then a
single line saying that further failures are not printed, while all of them are counted. The run
ends with a summary line of the beats seen against those expected and the failure count, and
then with ``BENCH PASS`` when the count is zero or ``BENCH FAIL`` otherwise.

Runs
----

Every run is a folder of :doc:`verification`. The bench itself has no knowledge of a run beyond
its files and the workload flag.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What the bench sees
     - Review rows
   * - ``workload``
     - A sample and a cell every 5 cycles, 12-block 64-QAM NCP fields, PLC lock, a timing loop
       that reaches span 16, status reads at the end. Prints the figures.
     - R4, R5, R8, R14
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with a write in flight, a read in the first ``pclk`` cycle
       after release, then a second configuration
     - R1, R2, R3, R18
   * - ``apb_reset``
     - ``presetn`` alone during an access phase at both toggle parities, with a read in the first
       ``pclk`` cycle after each release, and noisy 16-QAM NCP blocks
     - R11, R18
   * - ``powerup``
     - Unwritten SRAMs, cells during reset and ``ddc_valid`` idle through reset
     - R2, R3
   * - ``commit``
     - Four settings commits applied at chosen symbols while traffic runs, two of the symbols
       with noisy 16-QAM NCP blocks
     - R10
   * - ``map8k``
     - 8K mode with all 512 type-map words written and 32 read back
     -
   * - ``fullscale``
     - Inputs and coefficients at the extremes, for rounding and saturation, a step above 1.0,
       then a step of exactly 1.0 with mu resting at 32,771
     -
   * - ``chain``
     - Instance 3, a local time that wraps through zero, accesses to every other instance
     - R13
   * - ``plc_loss``
     - PLC lock gained and lost
     -
   * - ``reload``
     - A refused type-map write, then a map reload and a new enable without reset
     - R17
   * - ``short_symbol``
     - Symbols shorter than a loop update with the loop enabled, closing next to each cycle in
       which the loop controller reads the pilot sums
     -
   * - ``fold_worst``
     - The worst case of the corrector, equalizer and pilot engine folds. First a resampler
       step of 0.5, so every slot holds two outputs, at sample spacings of 5 and then 7 cycles,
       while PLC and NCP cells arrive back to back with PLC cells at random, full-scale and
       rounding-step values. Then, after a core reset and a new type map, symbols of 40
       continuous pilots, one every 5 cycles, with span 16 deciding both loop errors. Last, a
       core reset of one cycle while the type-map registers hold a retyped word, and four pilot
       symbols in which no PLC beat may appear
     - R21

Workload figures
----------------

With bit 0 of the flags in ``run.mem`` set, the bench prints four figures after the summary line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Computed as
   * - ``cells_per_kcycle``
     - 1000 times the counted cells, divided by the cycles from the first cell of ``cell.mem`` to
       five cycles after the last, printed with two decimals
   * - ``ddc_to_fft_latency_cycles``
     - the largest, over the expected ``fft_valid`` beats, of the beat's cycle minus the
       ``ddc.mem`` cycle of the sample named as its earlier tap
   * - ``ncp_decode_cycles``
     - the largest, over the expected ``ncp_valid`` beats, of the beat's cycle minus the block's
       start found from the pins
   * - ``check_node_units``
     - ``lesath_pkg::CNU_COUNT``

The NCP decoder chapter places the start of a block at the pins. An idle decoder starts 9
cycles after the block's last NCP cell is on the cell pins (the classifier latency of 4 and 5
cycles to load the block), and a busy one starts in the cycle in which it puts out the block
before. The bench takes the later of the two, using the pin cycle that ``cell.mem`` gives for
the last NCP cell named in ``ncp.mem``. Where this start differs from the start cycle in
``ncp.mem``, the bench prints the first such beat and the number of them, without failing the
run, because the start is a figure of the model and not an output of the design.

A cell is counted unless a beat attributed to it failed or never came. A PLC cell owns the
``plc.mem`` beat that names it. The bench does not know the type of other cells, so every cell up
to a block's last NCP cell, after the previous block's, is charged to that NCP beat. A bad block
therefore also removes the data and pilot cells before it, and the figure can only come out
lower than the definition in :doc:`verification`. With every beat matched both give the same
value, 200 for a gapless stream.

The workload also requires the NCP overflow count to be zero. The bench takes the upper half
of every read of ``NCP_COUNT`` (address ``0x044``) addressed to this instance that ends without
``PSLVERR``, and fails the run when there was no such read or the last one was nonzero.

Watchdog
--------

Every run ends on its own after the last cycle in ``run.mem``. A separate timer stops the run
with ``BENCH FAIL`` if that cycle has not been reached 20,000 cycles of simulated time later. An
APB access without ``PREADY`` is bounded by the access check above, so a hung bus fails the run
and the remaining accesses still run.

Running
-------

Sign-off builds and runs the bench from ``design.json``.

.. code-block:: sh

   signoff run signoff/lesath_sync.toml --only design,bench

The twelve runs take about 4 s of simulation together (3.9 s in sign-off's bench at commit
3fbdc22, 0.72 s of it ``map8k`` and 0.43 s ``fold_worst``), against the 40 s that sign-off
allows. At 17ad7ca, before ``fold_worst`` had its third part, the same check measured 5.2 s
(``map8k`` 1.16 s, ``fold_worst`` 0.56 s), so the figure varies by a second or more from run to
run. On the mutated netlist a run takes two to three times as long, and the mutant
check gives each run a limit of processor time (10 to 15 s at 3fbdc22).

A single run can be built and repeated by hand from the repository root. The clock gate wrapper
instantiates the kit cell ``ICGx1_ASAP7_75t_L``, so a hand build also needs a model of that cell,
such as the one of the register unit test.

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 0 --top-module lesath_sync_tb \
     --Mdir build/bench -o lesath_sync_tb rtl/lesath_pkg.sv \
     $(ls rtl/*.sv | grep -v lesath_pkg) tb/fakeram_256x64.sv tb/fakeram_256x128.sv \
     tests/unit/regs/icg_cell.sv tb/lesath_sync_tb.sv
   build/bench/lesath_sync_tb +test=workload +period_ns=0.9765625

Mutants
-------

Sign-off's mutant check runs every run on each drawn mutant, with the bars of ``signoff help
function``. The draw follows from the text of each expression, and the configuration gives no
seed, so it stays the same from run to run unless the drawn code itself changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 29 of 30
     - 26
   * - Control logic
     - 18 of 20
     - 14

The counts are from ``signoff run signoff/lesath_sync.toml -j 4 --only mutants`` at commit
3fbdc22, which took 346 s. At 17ad7ca the same draw gave 17 of 20 in control logic, in 379 s.
The bench check (``--only lock,design,bench``) took 36 s at 3fbdc22.

Five mutants of the all-modules draw first survived. Four are now caught by stimulus alone,
and the fifth by the wait-state check of the APB stream. A sixth, in the control draw, is caught
by the third part of ``fold_worst``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Mutant
     - Run
     - What shows it
   * - ``loop_controller`` span 16 slope, bit 22 stuck at 1
     - ``workload``
     - The timing loop takes its error from span 16, and the span 16 slope is small and
       positive, so bit 22 is clear.
   * - ``corrector_adder`` of the resampler accumulator, bit 23 of the step stuck at 1 in the
       carry-in sum of bits 16 to 23
     - ``fullscale``
     - Steps above 1.0 (``0x4000xxxx``) have bit 23 clear, and their low half carries into
       bit 16 every few samples.
   * - ``corrector_multiplier`` of mu / 6, one sum bit of the compressor tree stuck at 0
     - ``fullscale``
     - mu rests at 32,771, where mu / 6 rounds at its step.
   * - ``ncp_demapper`` 16-QAM LLR, bit 4 stuck at 0 at one position
     - ``apb_reset``, ``commit``
     - Noisy 16-QAM blocks, whose decoded words depend on LLR magnitudes.
   * - ``apb_slave`` ``load_data``, ``prst_n`` stuck at 0 in ``~prst_n``
     - every run
     - The data gate then opens in every ``pclk`` cycle, and ``read_data`` follows the
       register file's answer word, which ``PRDATA`` shows in wait states before the bridge has
       seen the answer. Every run fails on it.
   * - ``classifier`` ``request_pending``, stuck at 1 in ``request_pending & lookup``
     - ``fold_worst``
     - Each lookup is followed by a repeat of the request held in the request registers. After
       the one-cycle core reset of the third part these hold a write of the staged word, which
       retypes a pilot as PLC, and the run fails on 4 extra ``plc_`` beats. After a longer
       reset they hold a read of word 0, and the repeat changes nothing that is seen.

The three survivors below change no output under any stimulus that the interface chapter
allows, so no run can catch them. They reach an output only if cells come less than five cycles
apart or if ``pclk`` is slower than about 20 ``clk`` periods, and the interface chapter rules out
both. Sign-off's proof leaves all three undecided, and it assumes neither rule.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Why no output changes
   * - ``classifier`` ``bank_read``, ``index_1[12]`` stuck at 0 in the compare of macro 0
     - Every lookup also reads the low macro, which changes only the pins of that macro and
       its wrapper's ``read_q`` and ``hold``. A wrapper's ``rdata`` comes from ``hold`` only
       while ``read_q`` is low, and outside a core reset the classifier samples ``rdata`` only
       in the cycle after a read of that macro. The type is taken in the cycle after the
       lookup, and ``index_1`` cannot change in that cycle because the next cell comes at least
       five cycles later. The read-back register loads in the cycle after a read access, while
       the request address holds until the acknowledge. In a core reset both registers can take
       ``hold``, but the reset clears ``hold`` at the same edge, the type is used only with
       ``cls_valid``, and the next type-map read loads the read-back register again before the
       register file takes it. With cells two cycles apart the mutant shows, but the type of a
       high-macro cell is then wrong in both designs.
   * - ``sram_256x64`` of ``u_map_low``, ``read_q`` inverted as the load of ``hold``
     - ``hold`` is then loaded in cycles without a read. As for the mutant above, the
       classifier takes ``rdata`` from ``hold`` only in a core reset, and the reset clears
       ``hold`` at the same edge.
   * - ``apb_register_file`` ``hold_count``, bit 3 stuck at 0 on the path that keeps the count
       once ``hold_done`` is set
     - ``hold_done`` pulses one cycle in nine after the first 63 cycles instead of staying
       high. ``core_up`` is set at the first pulse in both designs, because ``request_sync`` is
       low by then. The bridge sees ``core_up`` fall within two ``pclk`` cycles and answers an
       open request with ``PSLVERR`` at the next edge, which lowers ``request``, so
       ``request_sync`` is low at most three ``pclk`` periods and two ``clk`` cycles (33
       cycles) after the fall. The first pulse comes at least 64 cycles after the fall, even
       after a reset of one cycle.

Limits
------

The bench checks the data outputs only with their valids, and leaves ``scan_so_s`` unchecked,
since scan is held off in every run. A ``fft_`` failure is not charged to any cell in ``cells_per_kcycle``. The south
response is the stand-in described above, never a second instance.
