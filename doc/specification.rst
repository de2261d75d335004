Lesath-SYNC specification
=========================

Lesath-SYNC is the downstream OFDM synchronizer of one DOCSIS 4.0 channel. It corrects the
DDC's time-domain samples in frequency and sampling time before the FFT, classifies the FFT's
cells, tracks the continuous pilots to close both loops, finds the PLC frame and decodes the NCP
blocks. It is hardened as one ASAP7 macro (``lesath_sync``) that the SoC stacks five times north
to south, one instance per OFDM channel.

.. toctree::
   :maxdepth: 1

   interface
   units/corrector
   units/classifier
   units/pilot
   units/loop
   units/plc
   units/ncp
   units/regs
   floorplan
   integration
   verification
   testbench
   design_review

Clocks and rates
----------------

The core clock ``clk`` runs at 1.024 GHz, five times the 204.8 MHz sample rate. A DDC sample
and at most one active-subcarrier FFT cell arrive every five cycles, so every unit is built for
one sample and one cell every five cycles and no stage relies on more. The sample rate is carried
as a valid strobe on ``clk``, and every sample-rate register is a ``clk`` register behind a clock
gate. No divided clock exists.

The APB clock ``pclk`` runs at 100 MHz, asynchronous to ``clk``. Only the register bridge uses
it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Storage
   * - ``u_corrector``
     - ``corrector``
     - 32-bit NCO, complex rotator, cubic Farrow resampler, 12-bit in and 14-bit out
     - delay line
   * - ``u_classifier``
     - ``classifier``
     - cell type lookup, equalization of PLC and NCP cells by the inverse coefficient
     - two ``fakeram_256x64``
   * - ``u_pilot``
     - ``pilot_engine``
     - 16-symbol pilot store, differential products over spans 1, 4 and 16, common and
       weighted sums
     - two ``fakeram_256x128``
   * - ``u_loop``
     - ``loop_controller``
     - coupled second-order frequency and timing loops, one update per symbol
     - registers
   * - ``u_plc``
     - ``plc_tracker``
     - preamble correlation against the loaded pattern, frame start, PLC cell output
     - 128-bit history
   * - ``u_ncp``
     - ``ncp_decoder``
     - QPSK to 64-QAM LLRs, layered normalized min-sum decoding of the (48,24) NCP code
     - LLR buffer, posteriors, check messages
   * - ``u_regs``
     - ``apb_regs``
     - APB4 slave, request and response feedthroughs, four-phase handshake into ``clk``, register file
     - registers

Data flow
---------

DDC samples enter ``u_corrector`` on the west edge and leave as corrected samples to the FFT on
the east edge. The FFT's cells return on the east edge into ``u_classifier``, which captures
them, looks up each cell's type and equalizes it. Classified cells go to ``u_pilot``, ``u_plc``
and ``u_ncp``. At each symbol start ``u_pilot`` closes the sums of the previous symbol, and
``u_loop`` turns them into a new NCO frequency and resampler step for ``u_corrector`` a fixed
number of cycles later. The unit chapters state every latency.

Arithmetic
----------

Every narrowing rounds half up and saturates. Rounding half up adds half of the dropped least
significant bit and then shifts right arithmetically. Saturation clamps to the two's-complement
range of the result. The RTL and the reference model (``model/``) do exactly the same, so every
output is bit-exact against the model.

Settings
--------

Run-time settings (channel enable, FFT mode, NCP modulation, PLC pattern and threshold, loop
enable and gains) are written over APB to shadow registers. A commit write makes them take effect
together at the next symbol start, so a symbol is never processed with a mix of old and new
values. The register chapter gives the exact cycle.

Timestamp and instance ID
-------------------------

``ts_n`` carries the chip's count of ``clk`` cycles. The timestamp and the instance ID are each
registered once, at mid-height between their pins, with no reset, so a reset of one channel never
breaks the chain for the channels below it. The ID register holds ``id_n + 1``, which drives
``id_s``. Each instance adds that value to its registered timestamp, which cancels the one
register of each instance above it and its own, so all five channels stamp the same time.
