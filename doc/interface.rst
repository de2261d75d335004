Interface
=========

This chapter specifies what is seen at the macro's pins and through its registers. The unit
chapters give the latencies inside each unit, and the testbench is written from this chapter and
those.

The macro has two clock domains. Everything except the APB slave runs on ``clk`` (1.024 GHz,
period 976.5625 ps). The APB slave runs on ``pclk`` (100 MHz), which is asynchronous to ``clk``.
Each domain has its own reset pin, active low and asynchronous at the pin, synchronized inside
by two flops of its own clock.

Ports
-----

Input budgets are the external delay before the capture edge and output budgets the external
delay after the launch edge, both counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 9 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - northwest
     - Core clock, 1.024 GHz
   * - ``pclk``
     - in
     - 1
     - 
     - northwest
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - 
     - northwest
     - Core reset, active low
   * - ``presetn``
     - in
     - 1
     - 
     - northwest
     - APB reset, active low
   * - ``ddc_valid``
     - in
     - 1
     - clk
     - west
     - A DDC sample is on ``ddc_i`` and ``ddc_q`` in this cycle
   * - ``ddc_i``, ``ddc_q``
     - in
     - 12
     - clk
     - west
     - DDC sample, signed Q1.11 (full scale ±2048)
   * - ``fft_valid``
     - out
     - 1
     - clk
     - east
     - A corrected sample is on ``fft_i`` and ``fft_q`` in this cycle
   * - ``fft_i``, ``fft_q``
     - out
     - 14
     - clk
     - east
     - Corrected sample, signed Q1.13
   * - ``cell_valid``
     - in
     - 1
     - clk
     - east
     - An FFT cell is on the cell pins in this cycle
   * - ``cell_symbol_start``
     - in
     - 1
     - clk
     - east
     - The cell is the first of its symbol
   * - ``cell_index``
     - in
     - 13
     - clk
     - east
     - Subcarrier index, 0 to 8,191
   * - ``cell_i``, ``cell_q``
     - in
     - 16
     - clk
     - east
     - FFT cell, signed Q1.15
   * - ``cell_coef_i``, ``cell_coef_q``
     - in
     - 16
     - clk
     - east
     - Inverse channel coefficient, signed Q4.12 (1.0 = 4096)
   * - ``plc_valid``
     - out
     - 1
     - clk
     - east
     - A PLC cell is on ``plc_i`` and ``plc_q`` in this cycle
   * - ``plc_frame_start``
     - out
     - 1
     - clk
     - east
     - The PLC cell is the first of a PLC frame
   * - ``plc_i``, ``plc_q``
     - out
     - 16
     - clk
     - east
     - Equalized PLC cell, signed Q3.13
   * - ``plc_lock``
     - out
     - 1
     - clk
     - east
     - The PLC tracker holds frame lock
   * - ``plc_timestamp``
     - out
     - 32
     - clk
     - east
     - Local time of the frame start, in ``clk`` cycles
   * - ``ncp_valid``
     - out
     - 1
     - clk
     - east
     - A decoded NCP block is on the ``ncp_`` outputs in this cycle
   * - ``ncp_data``
     - out
     - 24
     - clk
     - east
     - Information bits of the block
   * - ``ncp_parity_ok``
     - out
     - 1
     - clk
     - east
     - Every parity check of the decoded block holds
   * - ``ncp_block``
     - out
     - 4
     - clk
     - east
     - Position of the block in its NCP field, 0 to 11
   * - ``ts_n``
     - in
     - 32
     - clk
     - north
     - Chip timestamp in ``clk`` cycles, from the instance above
   * - ``ts_s``
     - out
     - 32
     - clk
     - south
     - ``ts_n`` registered once, to the instance below
   * - ``id_n``
     - in
     - 3
     - static
     - north
     - Instance ID strap, 0 to 6, 0 for the top instance
   * - ``id_s``
     - out
     - 3
     - static
     - south
     - ``id_n`` + 1 registered once, to the instance below
   * - ``apb_psel_n``
     - in
     - 8
     - pclk
     - north
     - APB select, one bit for each instance, bit ``id_n`` for this one
   * - ``apb_penable_n``, ``apb_pwrite_n``
     - in
     - 1
     - pclk
     - north
     - APB enable and direction
   * - ``apb_paddr_n``
     - in
     - 12
     - pclk
     - north
     - APB byte address, bits 1 and 0 ignored
   * - ``apb_pwdata_n``
     - in
     - 32
     - pclk
     - north
     - APB write data
   * - ``apb_pstrb_n``
     - in
     - 4
     - pclk
     - north
     - APB write strobes, one for each byte
   * - ``apb_pprot_n``
     - in
     - 3
     - pclk
     - north
     - APB protection, passed on and otherwise ignored
   * - ``apb_psel_s`` ... ``apb_pprot_s``
     - out
     - as above
     - pclk
     - south
     - The request inputs, passed through without a register
   * - ``apb_prdata_s``, ``apb_pready_s``, ``apb_pslverr_s``
     - in
     - 32, 1, 1
     - pclk
     - south
     - Response from the instance below
   * - ``apb_prdata_n``, ``apb_pready_n``, ``apb_pslverr_n``
     - out
     - 32, 1, 1
     - pclk
     - north
     - Response of this instance while it is selected, else the response from below
   * - ``scan_si_n``
     - in
     - 9
     - clk, pclk
     - north
     - Scan chain inputs, eight ``clk`` chains and one ``pclk`` chain
   * - ``scan_so_s``
     - out
     - 9
     - clk, pclk
     - south
     - Scan chain outputs
   * - ``scan_en_n``, ``test_mode_n``
     - in
     - 1
     - 
     - north
     - Scan enable and test mode
   * - ``scan_en_s``, ``test_mode_s``
     - out
     - 1
     - 
     - south
     - The same, passed through

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``ddc_*``
     - 440 ps
     - 
   * - ``fft_*``
     - 
     - 390 ps
   * - ``cell_*``
     - 490 ps
     - 
   * - ``plc_*``, ``ncp_*``
     - 
     - 390 ps
   * - ``ts_n``, ``ts_s``
     - 490 ps
     - 490 ps
   * - ``apb_*``
     - 4 ns
     - 4 ns

The ``ddc_`` and ``cell_`` inputs are captured in a register next to their pins with no logic in
front, and the ``fft_``, ``plc_`` and ``ncp_`` outputs leave from a register next to their pins.
``ts_n`` and ``id_n`` are registered once at mid-height with no reset, and that register drives
``ts_s`` and ``id_s``. The APB request and response pass through the macro without a register,
and each request arc (north pin to south pin) and each response arc (south pin to north pin) is
held to 150 ps at the slow corner. The chip ties the response inputs of the bottom instance to
ready high, error low and data zero, and ``id_n`` of the top instance to zero.

Streams
-------

DDC samples
~~~~~~~~~~~

``ddc_valid`` is high for one cycle with each sample, at most once in any five consecutive
cycles. Samples may be sparser, and gaps need not be regular. The corrector chapter (Corrector)
gives the latency from a sample to the ``fft_valid`` beat that reproduces it and the DDC sample
at which a new NCO frequency and resampler step take effect.

Corrected samples
~~~~~~~~~~~~~~~~~

``fft_valid`` is high for one cycle with each corrected sample. When the resampler runs faster
than its input, two outputs can fall in one five-cycle slot, and the second then follows the
first by one cycle. The Corrector chapter states the latency of both.

FFT cells
~~~~~~~~~

``cell_valid`` is high for one cycle with each active-subcarrier cell, at most once in any five
consecutive cycles. ``cell_symbol_start`` is high with the first cell of each symbol. The
classifier chapter (Classifier) gives the latency from the pins to the classified stream.

PLC and NCP outputs
~~~~~~~~~~~~~~~~~~~

``plc_valid`` and ``ncp_valid`` are high for one cycle with each output, and the other outputs of
the group are valid in that cycle only, except that ``plc_i``, ``plc_q`` and ``plc_timestamp``
hold as the chapter PLC tracker states. ``plc_lock`` is a level. The latencies and the order of
the outputs are given in the chapters PLC tracker and NCP decoder.

Timestamp
~~~~~~~~~

``ts_n`` counts ``clk`` cycles and ``ts_s`` is ``ts_n`` one cycle later. An instance adds
``id_n`` + 1 to its registered timestamp, so every instance of the stack sees the same local time
in the same cycle.

APB
~~~

The slave follows the APB4 protocol with a 12-bit byte address and 32-bit data. An access is
selected for this instance when ``apb_psel_n[id_n]`` is high. ``PREADY`` and ``PSLVERR`` are
sampled by the master at the end of each access-phase cycle. A register access normally
completes in its fourth access-phase cycle (three wait states), and an access that follows the
previous one with no idle cycle between can take one more. A type-map operation adds the
classifier's answer time (Classifier). An access that is refused because a reset is in force
completes in its first access-phase cycle. ``PRDATA`` is zero whenever ``PSLVERR`` is high.
While an access to this instance waits, ``PRDATA`` keeps the value it had at the end of this
instance's previous access, or zero if an APB reset has come since, so the response chain does
not toggle during wait states.

In the stack of five, an access to the bottom instance crosses four request arcs and four
response arcs. The chip's master must therefore present the request at the top instance within
3.4 ns of its ``pclk`` edge and can sample the response there until 3.4 ns before the next one.

Writes honour ``PSTRB`` byte by byte. Reads ignore ``PSTRB``. ``PPROT`` is ignored. An access
to an address that is not in the register map completes with ``PSLVERR``, a write there changes
nothing, and a read returns zero.

From the third rising edge of ``pclk`` after power-up, ``apb_prdata_n``, ``apb_pready_n`` and
``apb_pslverr_n`` equal the corresponding ``_s`` inputs outside this instance's own access
phases, and so while an access to another instance is in progress, whatever the state of either
reset. The request outputs equal the request inputs at all times.

Register map
------------

Addresses are byte addresses. Reserved bits read as zero and ignore writes. A write to a
read-only register changes nothing and completes without error. Every register has its reset
value after a core reset, and an APB reset changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 20 9 12 24

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Read returns
   * - 0x000
     - ``ID``
     - 31:16
     - ``DEVICE``
     - RO
     - 0x4C53
     - constant
   * - 
     - 
     - 15:8
     - ``VERSION``
     - RO
     - 0x01
     - constant
   * - 
     - 
     - 7:0
     - ``CHECK_NODE_UNITS``
     - RO
     - ``CNU_COUNT``
     - constant (``CNU_COUNT``, 5)
   * - 0x004
     - ``CONTROL``
     - 0
     - ``CHAN_ENABLE``
     - RW
     - 0
     - shadow
   * - 
     - 
     - 1
     - ``LOOP_ENABLE``
     - RW
     - 0
     - shadow
   * - 0x008
     - ``COMMIT``
     - 0
     - ``PENDING``
     - W1S
     - 0
     - pending flag
   * - 0x00C
     - ``MODE``
     - 0
     - ``FFT_MODE`` (0 4K, 1 8K)
     - RW
     - 0
     - shadow
   * - 
     - 
     - 5:4
     - ``NCP_MOD`` (0 QPSK, 1 16-QAM, 2 64-QAM, 3 reserved)
     - RW
     - 0
     - shadow
   * - 0x010
     - ``PLC_THRESHOLD``
     - 7:0
     - ``THRESHOLD``
     - RW
     - 0
     - shadow
   * - 0x014
     - ``LOOP_GAIN``
     - 15:0
     - ``FREQ_GAIN``
     - RW
     - 0
     - shadow
   * - 
     - 
     - 31:16
     - ``TIME_GAIN``
     - RW
     - 0
     - shadow
   * - 0x020 + 4 *n*
     - ``PLC_PATTERNn`` (*n* = 0 to 3)
     - 31:0
     - pattern bits 32\ *n* + 31 to 32\ *n*
     - RW
     - 0
     - shadow
   * - 0x040
     - ``STATUS``
     - 0
     - ``CHAN_ENABLE``
     - RO
     - 0
     - active value
   * - 
     - 
     - 1
     - ``LOOP_ENABLE``
     - RO
     - 0
     - active value
   * - 
     - 
     - 2
     - ``PENDING``
     - RO
     - 0
     - pending flag
   * - 
     - 
     - 3
     - ``PLC_LOCK``
     - RO
     - 0
     - ``plc_lock``
   * - 
     - 
     - 8
     - ``CORE_RESET``
     - W1C
     - 1
     - set by every core reset
   * - 0x044
     - ``NCP_COUNT``
     - 15:0
     - ``BLOCKS``
     - RO
     - 0
     - NCP blocks decoded, wrapping
   * - 
     - 
     - 31:16
     - ``OVERFLOW``
     - RO
     - 0
     - NCP blocks lost to buffer overflow, saturating
   * - 0x048
     - ``SYMBOLS``
     - 15:0
     - ``SYMBOLS``
     - RO
     - 0
     - symbols closed by the pilot engine, wrapping
   * - 0x04C
     - ``NCO_FREQ``
     - 31:0
     - ``NCO_FREQ``
     - RO
     - 0
     - NCO frequency word in use
   * - 0x050
     - ``RS_STEP``
     - 31:0
     - ``RS_STEP``
     - RO
     - 0x40000000
     - resampler step in use
   * - 0x060
     - ``TMAP_ADDR``
     - 8:0
     - ``ADDRESS``
     - RW
     - 0
     - word address of the next operation
   * - 0x064
     - ``TMAP_DATA_LOW``
     - 31:0
     - ``DATA``
     - RW
     - 0
     - bits 31:0 of the word to write or last read
   * - 0x068
     - ``TMAP_DATA_HIGH``
     - 31:0
     - ``DATA``
     - RW
     - 0
     - bits 63:32 of the word to write or last read
   * - 0x06C
     - ``TMAP_CONTROL``
     - 0
     - ``WRITE``
     - WO
     - 0
     - zero
   * - 
     - 
     - 1
     - ``READ``
     - WO
     - 0
     - zero

The fields of ``FREQ_GAIN`` and ``TIME_GAIN`` are defined in the chapter Loop controller, and
the bit order of the PLC pattern in the chapter PLC tracker. The status registers show the
``stat_`` values of the units as they stand when the access reaches the core, and their reset
values are those of the units. ``CORE_RESET`` is cleared by writing 1 to bit 8 with ``PSTRB[1]``
set.

Settings and commit
~~~~~~~~~~~~~~~~~~~

``CONTROL``, ``MODE``, ``PLC_THRESHOLD``, ``LOOP_GAIN`` and ``PLC_PATTERN0`` to ``3`` are
shadow registers. Writing them changes nothing in the data path. A write of 1 to
``COMMIT.PENDING`` sets the pending flag, and at the next ``cell_start`` (one cycle after the
pins carry a cell with ``cell_symbol_start``, enabled or not) all shadow values take effect
together, as the chapter Register file and APB bridge states to the cycle. For a cell with
``cell_symbol_start`` on the pins in cycle *t*, the new values are in force from cycle *t* + 2,
and that symbol, its first cell included, is processed with them. The pending flag then clears.

A commit whose access completed (``PREADY`` sampled high) before the pins carry the first cell
of a symbol applies at that symbol. A commit whose setup phase ended after the first cell of a
symbol was on the pins applies at a later symbol. Between these two points the symbol at which
it applies is not defined, and a shadow write made while a commit is pending is applied with it
under the same rule. A second commit while one is pending changes nothing.

Type-map access
~~~~~~~~~~~~~~~

The type map is loaded and read one 64-bit word at a time. Software writes ``TMAP_ADDR`` and the
two data registers, then writes ``TMAP_CONTROL`` with ``WRITE`` set, and the access completes
when the word is in the SRAM. A read sets ``READ``, and the access completes when the word is in
``TMAP_DATA_LOW`` and ``TMAP_DATA_HIGH``. Each completed operation increments ``TMAP_ADDR``
(modulo 512), so a block of words needs only one address write. The word layout is given in the
chapter Classifier. A write to ``TMAP_CONTROL`` with both bits set completes with ``PSLVERR``
and does nothing, and one with neither bit set does nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Type-map operation and cell lookups
     - An operation is refused with ``PSLVERR`` and does nothing while ``STATUS.CHAN_ENABLE``
       is set, or while a commit is pending with ``CONTROL.CHAN_ENABLE`` set. Lookups happen
       only while the channel is enabled, so the two never meet. To reload the map, software
       clears ``CONTROL.CHAN_ENABLE``, commits, and waits until ``STATUS.PENDING`` reads zero.
   * - Settings commit and the cell stream
     - A commit takes effect only at a symbol start, as stated above. Every unit uses one set of
       settings for a whole symbol.
   * - Settings write and a pending commit
     - The write joins the pending commit.
   * - Two APB accesses
     - APB allows one access at a time, and the slave completes each before it takes the next.
   * - Pilot store read and write
     - The history word is read before the same word is overwritten, as the chapter Pilot
       engine states.
   * - APB access and a reset of either domain
     - See Resets below.

Resets
------

A reset pin must stay low for at least three cycles of its own clock (two synchronizer stages
and one cycle in reset). A shorter pulse may or may not reset the domain. In the tables, cycle 1
after an edge of a pin is the first cycle of that pin's clock that begins after the edge.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every ``clk`` register, including the register file, so every setting
returns to zero without ``cfg_apply`` and ``STATUS.CORE_RESET`` is set. The type-map SRAM and
the pilot store keep their contents. From the third ``clk`` edge after ``rst_n`` falls until the
third ``clk`` edge after it rises, the core is held in reset, the ``fft_``, ``plc_`` and
``ncp_`` valids are low, and samples and cells on the pins are ignored. Processing restarts with
the first sample or cell captured at or after that edge. The APB slave keeps running.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - APB access to this instance
     - Outcome
   * - Setup phase ends one ``clk`` cycle or more after ``rst_n`` falls, and at most 50 ns
       after it rises (which includes every access in ``pclk`` cycles 1 to 3 after the rise)
     - ``PSLVERR``, no effect. It completes in its first access cycle once the slave has seen
       the reset, which it does within three ``pclk`` cycles of the fall, and after a few wait
       states before that.
   * - Setup phase ends 100 ns or more after ``rst_n`` rises
     - Normal completion
   * - Setup phase ends between 50 ns and 100 ns after ``rst_n`` rises
     - Normal completion or ``PSLVERR`` with no effect
   * - In flight when ``rst_n`` falls (setup phase ended at most 50 ns before)
     - Normal completion or ``PSLVERR``. A register write has no lasting effect, since the reset
       clears the register, and a type-map write may or may not have reached the SRAM.

Every access to another instance passes through unchanged during a core reset.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the slave's own state. It changes no register, no setting and no SRAM, and
the core keeps processing. An operation that the core has already taken (a type-map operation
waiting for the SRAM included) is carried out to the end.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - APB access to this instance
     - Outcome
   * - Setup phase in ``pclk`` cycle 2 or later after ``presetn`` falls, up to cycle 3 after it
       rises
     - ``PSLVERR`` in the first access cycle, no effect
   * - Setup phase in ``pclk`` cycle 4 or later after ``presetn`` rises
     - Normal completion, after wait states while the core finishes an operation taken before
       the reset
   * - Setup phase in ``pclk`` cycle 1 after ``presetn`` falls, or ended at the rising edge that
       begins it
     - ``PSLVERR``, and a write takes effect
   * - Setup phase ended in the five ``pclk`` cycles before that
     - Normal completion or ``PSLVERR``, and a write takes effect
   * - Setup phase ended earlier, access still waiting in ``pclk`` cycle 2 after ``presetn``
       falls (a type-map operation)
     - ``PSLVERR`` in cycle 3, and the operation is carried out

Every access to another instance passes through unchanged during an APB reset.

Both resets
~~~~~~~~~~~

At power-up both pins are low, and ``pclk`` must run at power-up. Each domain leaves reset as above,
and an access completes normally once both rules allow it. Software can read ``ID`` until it
completes without ``PSLVERR``, and then read and clear ``STATUS.CORE_RESET`` to learn of any later
core reset.