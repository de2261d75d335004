Register file and APB bridge
============================

The register unit (``u_regs``, module ``apb_regs``) is the instance's APB4 slave. It has two
halves. The bridge (``apb_slave``) runs in ``pclk``, passes the request through to the instance
below, answers the accesses selected for this instance and forwards every other response from
below. The register file (``apb_register_file``) runs in ``clk`` and holds the settings, the
status view and the type-map access port. The halves talk through a return-to-zero handshake of
single-bit levels, each crossing through a ``sync_bit``, and through data words that are held
stable while a level qualifies them.

The register map, the timing seen at the APB pins and the behaviour of each reset at the pins
are specified in the interface chapter (Interface, sections Register map and Resets). This
chapter describes how the unit produces them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - 
     - Core clock and synchronized core reset (active low, synchronous)
   * - ``pclk``, ``prst_n``
     - in
     - 1
     - 
     - APB clock and synchronized APB reset (active low, synchronous)
   * - ``test_enable``
     - in
     - 1
     - 
     - Scan enable, passed to the clock gates of both domains
   * - ``id``
     - in
     - 3
     - static
     - Instance ID strap (``id_n``), selects the ``apb_psel_n`` bit of this instance
   * - ``apb_psel_n`` ... ``apb_pprot_n``
     - in
     - 
     - pclk
     - APB request from the instance above (8, 1, 1, 12, 32, 4, 3 bits)
   * - ``apb_psel_s`` ... ``apb_pprot_s``
     - out
     - 
     - pclk
     - The same request, passed through without a register
   * - ``apb_prdata_s``, ``apb_pready_s``, ``apb_pslverr_s``
     - in
     - 32, 1, 1
     - pclk
     - Response from the instance below
   * - ``apb_prdata_n``, ``apb_pready_n``, ``apb_pslverr_n``
     - out
     - 32, 1, 1
     - pclk
     - Response to the instance above, this instance's own registers while it is selected,
       else the response from below
   * - ``symbol_start``
     - in
     - 1
     - clk
     - ``cell_start`` from the classifier, the first cell of a symbol was captured
   * - ``cfg_apply``
     - out
     - 1
     - clk
     - High for one cycle when the settings below take new values
   * - ``cfg_pending``
     - out
     - 1
     - clk
     - A commit waits for the next symbol start (``COMMIT.PENDING``)
   * - ``cfg_next_chan_enable``
     - out
     - 1
     - clk
     - Shadow channel enable, the value that the waiting commit applies
   * - ``cfg_chan_enable``, ``cfg_loop_enable``, ``cfg_fft_mode``
     - out
     - 1
     - clk
     - Active settings
   * - ``cfg_ncp_mod``
     - out
     - 2
     - clk
     - Active NCP modulation
   * - ``cfg_plc_pattern``, ``cfg_plc_threshold``
     - out
     - 128, 8
     - clk
     - Active PLC preamble pattern and threshold
   * - ``cfg_freq_gain``, ``cfg_time_gain``
     - out
     - 16, 16
     - clk
     - Active loop gain words, passed on unchanged
   * - ``tmap_req``, ``tmap_we``
     - out
     - 1
     - clk
     - Type-map request pulse and its direction, ``tmap_we`` held until the answer
   * - ``tmap_addr``, ``tmap_wdata``
     - out
     - 9, 64
     - clk
     - Word address and write word, held until the answer
   * - ``tmap_ack``, ``tmap_rdata``
     - in
     - 1, 64
     - clk
     - Answer pulse from the classifier, with the read word in the same cycle
   * - ``stat_ncp_overflow``, ``stat_ncp_blocks``, ``stat_symbols``
     - in
     - 16
     - clk
     - Counters of the NCP decoder and the pilot engine
   * - ``stat_plc_lock``
     - in
     - 1
     - clk
     - PLC lock (``plc_lock``)
   * - ``stat_nco_freq``, ``stat_rs_step``
     - in
     - 32
     - clk
     - NCO frequency word and resampler step in use

Bridge
------

An access is selected for this instance when ``apb_psel_n[id]`` is high. The bridge registers
the select at the edge that ends the setup phase, and from then until the edge at which the
master samples ``PREADY`` high, the response outputs come from its own registers (``selected``,
``ready``, ``error`` and ``read_data``). At every other time from the third rising edge of
``pclk`` after power-up, the multiplexer passes the response from below, whatever the state of
either reset. Before that edge the select register may hold its power-up value, since its only
reset comes through the ``presetn`` synchronizer. The select and the response registers keep
working during the APB reset, where they answer every selected access with ``PSLVERR`` and
zero data in its first access cycle.

At the end of the setup phase the bridge does one of three things. If the core is not up (see
below), it answers at once with ``PSLVERR``. If the core is up and idle, it copies ``PWRITE``,
``PADDR[11:2]``, ``PWDATA`` and ``PSTRB`` into its request word registers and raises
``request``. Otherwise (the return phase of the previous access is still in flight) it waits
and issues in the first cycle in which the core is idle. ``PPROT`` is not used.
``PADDR[1:0]`` are ignored.

Handshake
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Level
     - Direction
     - Meaning when high
   * - ``request``
     - pclk to clk
     - An access is issued, and its request words are valid
   * - ``core_acknowledge``
     - clk to pclk
     - The access is done, and the response words are valid
   * - ``core_idle``
     - clk to pclk
     - The register file is up, has no access in hand and sees ``request`` low
   * - ``core_up``
     - clk to pclk
     - The register file is out of reset and takes requests

The request is a four-phase handshake. The bridge raises ``request``. The register file takes
the request when it is up, idle and sees ``request`` high, capturing the request words in the
same edge. It executes the access in the next cycle and raises ``core_acknowledge`` at the end
of it. The bridge completes the access when it sees the acknowledge, and lowers ``request`` in
the same edge. The register file lowers
``core_acknowledge`` when it sees ``request`` low, and ``core_idle`` rises in the next cycle.
The bridge issues the next request only once it sees ``core_idle`` high.

Both levels of the handshake are low in reset and low when no access is open, so a reset can
only withdraw a level and never create one. The rules that make this hold for a reset of
either side alone are these.

#. The bridge issues only while it sees ``core_up`` and ``core_idle`` high. Its synchronizers
   read zero during and for two cycles after its own reset, which means that the core is down
   and busy, so no stale view can start an access.
#. ``core_idle`` is high only while the register file is up, holds no access and sees
   ``request`` low. When the bridge sees it high, every earlier request has been either
   completed or never taken, and the register file will not take it later.
#. After its reset the register file keeps ``core_up`` low for 64 cycles, and then until it sees
   ``request`` low. A request that was high across the core reset is therefore never taken,
   and the bridge, seeing ``core_up`` low, answers it with ``PSLVERR`` and lowers it.
#. While an access is open, the bridge answers ``PSLVERR`` as soon as it sees ``core_up`` low,
   even if the acknowledge arrives in the same cycle.

A false request would be a request taken by the register file that the bridge did not issue for
the current access. Rule 1 and rule 2 exclude it after an APB reset, and rule 3 after a core
reset. A false acknowledge would be an acknowledge seen for an access that was not executed.
``core_acknowledge`` is cleared by the core reset and rises only for a request taken after
``core_up`` rose. Such a request was raised after the register file saw ``request`` low, so it
belongs to the access in progress. After an APB reset the
bridge issues only once ``core_idle`` shows that the acknowledge of any withdrawn request has
come and gone. The handshake has no toggle parity, so the outcome does not depend on the number
of accesses made before a reset.

Two of these facts depend on the ratio of the clocks, which is fixed at 1.024 GHz to 100 MHz
(10.24). The register file sees a ``request`` pulse of one ``pclk`` cycle before the bridge,
back from its own reset, next samples ``core_idle``, because the ``request`` synchronizer takes
at most three ``clk`` cycles and the bridge needs at least three ``pclk`` cycles to come back
(one in reset and two to refill its synchronizers). The 64
cycles of rule 3 (62.5 ns) are longer than six ``pclk`` periods, so the bridge sees every core
reset however short, and an access in the first three ``pclk`` cycles after the release meets
the register file while it is still down. Both facts hold for any ratio from 2 to 15.

Latency
~~~~~~~

A register access takes one setup cycle and four access cycles (three wait states) when the
previous access has finished its return phase. The request reaches the register file two or
three ``clk`` cycles after the end of the setup phase, the register file answers two cycles
after that, and the acknowledge takes two ``pclk`` cycles back to the bridge's response
register. A type-map operation adds the classifier's answer time. A setup phase that begins
directly after the previous access completed can cost one more wait state while ``core_idle``
returns.

Register file
-------------

The register file executes one access in the cycle after it captured the request words. Reads
return the value of the addressed register in that cycle. Writes honour ``PSTRB`` byte by byte
and update the register at the end of that cycle. Status inputs are read as they stand in that
cycle.

Settings and commit
~~~~~~~~~~~~~~~~~~~

Every setting is held twice. Software writes the shadow copy, and a read returns the shadow
copy (the interface chapter lists the registers). A write of 1 to ``COMMIT.PENDING`` sets the
pending flag. When ``symbol_start`` is high in cycle *t* and the pending flag is set, every
active setting takes its shadow value at the end of cycle *t*, ``cfg_apply`` is high in cycle
*t* + 1, and the pending flag clears. A commit written while the flag is set leaves it set. A
commit executed in cycle *t* itself keeps the flag set for the next ``symbol_start``, and a
shadow write executed in cycle *t* is not part of that application. Shadow writes executed
while the flag is set are applied with it.

Type-map operations
~~~~~~~~~~~~~~~~~~~

A write to ``TMAP_CONTROL`` with exactly one of ``WRITE`` and ``READ`` set starts an operation
if the channel enable is inactive and no commit with the channel enable set is pending. The
register file drives ``tmap_req`` high for one cycle, the cycle after the execute cycle, with
``tmap_we`` and the address and data registers held until the classifier answers. At
``tmap_ack`` a read stores ``tmap_rdata`` in ``TMAP_DATA_LOW`` and ``TMAP_DATA_HIGH``,
``TMAP_ADDR`` increments (modulo 512), and the access is acknowledged. A refused operation is
answered at once with ``PSLVERR``. While an operation is open no other access reaches the
register file, so the condition cannot change under it.

Crossings
---------

Every crossing is listed below. Each synchronizer is a ``sync_bit`` whose first stage takes a
path from the other domain, and each qualified word is stable for at least two cycles of its
destination before it is captured. Each of these paths is bounded by ``set_max_delay`` of one
``clk`` period (976.5625 ps) in ``func``. The instance ID is a static strap.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - From
     - To
     - Kind
   * - ``u_slave/request``
     - ``u_file/u_request_sync``
     - Synchronizer in ``clk``
   * - ``u_file/core_acknowledge``
     - ``u_slave/u_acknowledge_sync``
     - Synchronizer in ``pclk``
   * - ``u_file/core_idle``
     - ``u_slave/u_idle_sync``
     - Synchronizer in ``pclk``
   * - ``u_file/core_up``
     - ``u_slave/u_up_sync``
     - Synchronizer in ``pclk``, the core reset status
   * - ``u_slave/request_write``, ``request_word[9:0]``, ``request_data[31:0]``,
       ``request_strobe[3:0]``
     - ``u_file`` word registers
     - Words qualified by ``request``, held from the issue until the next issue
   * - ``u_file/core_read_data[31:0]``, ``core_error``
     - ``u_slave/read_data``, ``error``
     - Words qualified by ``core_acknowledge``, held from the acknowledge until the next access
   * - ``id_n``
     - ``u_slave`` select
     - Static strap

The reset pins reach the design only through the two ``reset_sync`` instances of the top. In
``shift`` the reset synchronizers are bypassed and the scan multiplexers let the raw pins reach
the flops, so the reset crossings are bounded for ``func`` only.
``core_up`` is the only status of the core reset that crosses, and no status of the APB reset
crosses, since an APB reset reaches the register file only as a falling ``request``.

Clock gating and reset
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Group
     - Flops
     - Enable
     - Reset
   * - Bridge request words
     - 47
     - issue
     - none, and the gate stays closed in reset so the words change only at an issue
   * - Bridge read data
     - 32
     - answer or reset
     - zero
   * - Captured request words
     - 47
     - take
     - none
   * - Response words
     - 33
     - answer
     - none
   * - Shadow settings and type-map registers
     - 246
     - write or type-map answer
     - zero
   * - Active settings
     - 173
     - ``symbol_start`` with the pending flag
     - zero

The word registers without reset are qualified by ``request`` or ``core_acknowledge``. Every
other flop is reset.

Size and timing
---------------

The quick estimate (``scripts/unit_timing.sh``, LVT cells at the slow corner, ideal clock, no
wires, only ``clk`` constrained) gives the figures below. The worst ``clk`` path runs from the
captured address through the decode and the read multiplexer into the response word.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 2,411 (plan estimate 3,000)
   * - Flip-flops
     - 609
   * - Clock gates
     - 6
   * - Area
     - 336 µm²
   * - Worst ``clk`` slack
     - 406 ps

Verification
------------

``model/regs.py`` follows this chapter and the interface chapter. ``RegisterFile`` executes an
access, and ``Bridge`` decides from the pin times of an access and of the resets whether it
reaches the register file, is refused, or has an open outcome. A caller must announce a reset
(``announce_core_reset``, ``announce_apb_reset``) before the accesses that it can cut.

The unit bench (``tests/unit/regs``, run by ``run.py``) drives ``apb_regs`` behind the top's
two ``reset_sync`` instances with ``clk`` at 976.5625 ps and ``pclk`` at 10 ns with a random
error of up to 4 ps and a random phase, so the phase of the two clocks drifts through every
value. A classifier stand-in answers type-map operations after 3 cycles, or 420 cycles where a
reset must cut one. Instances below are modelled by random responses between accesses. Every
access outcome is checked against the model, the request and response pass-through in every
``pclk`` cycle outside this instance's access phases, and the ``cfg_`` outputs in every ``clk``
cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Result (seeds 1 to 40)
   * - Both resets at power-up, access in the first cycle after release
     - ``PSLVERR``, as specified
   * - Every register with random byte strobes, unmapped addresses
     - pass
   * - Type-map writes and read-back through the operations
     - pass
   * - 40 rounds of settings, commits and symbol starts, refused type-map operations, accesses to
       other instances in between
     - pass
   * - Core reset alone (3 to 600 cycles) at both parities of the access count, caught in the
       setup phase of an access, between accesses and during a type-map operation, with an
       access in the first ``pclk`` cycle after release
     - pass
   * - APB reset alone (3 to 40 cycles) between accesses, in the setup phase of a write, and
       during a type-map operation, with accesses in ``pclk`` cycles 1, 3 and 5, or 2 and 4,
       after release
     - pass
   * - Accesses to other instances while this instance is in either reset
     - passed through
   * - A read within four ``pclk`` cycles of a core reset
     - either outcome, with correct data when it completes
   * - Planted fault (one expected read word changed, ``--plant``)
     - fails, as it must

Removing the 64-cycle hold of rule 3 makes the first-cycle accesses complete and fails the
bench. Removing the abort of rule 4 hangs it. The request check of rule 3 and the request term
of ``core_idle`` guard races that the clock ratio already excludes, so no bench at this ratio
can show them.
