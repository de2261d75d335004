Integration
===========

The chip stacks five ``lesath_sync`` macros in one column, one for each OFDM channel. Every
instance is placed in ``R0`` and abuts the instance above it, so that each north feedthrough pin
lands on the south pin of the same name above it and the APB bus, the timestamp, the instance
ID and the scan chains pass from instance to instance without top-level routing. Channel 0 is
the top of the column and takes the chip's APB master, timestamp counter and test controls on its
north edge. The chip routes the clocks, the resets and the west and east data ports of each
instance itself.

Placement
---------

The macro is 278.64 µm wide and 140.40 µm tall, with a core of 276.48 µm by 138.24 µm and a
margin of 1.08 µm on each side. The column is 278.64 µm by 702.00 µm. All instances share one x
origin, and channel *k* sits 140.40 µm × (4 − *k*) above the bottom of the column.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Instance
     - y of the south edge (µm)
     - ``id_n`` in operation
     - Selected by
   * - Channel 0
     - 561.60
     - 0 (tied)
     - ``apb_psel[0]``
   * - Channel 1
     - 421.20
     - 1
     - ``apb_psel[1]``
   * - Channel 2
     - 280.80
     - 2
     - ``apb_psel[2]``
   * - Channel 3
     - 140.40
     - 3
     - ``apb_psel[3]``
   * - Channel 4
     - 0.00
     - 4
     - ``apb_psel[4]``

Signals use M1 to M7 only. M8 and M9 over the column belong to the chip.

Feedthrough pins
----------------

The 141 north pins and their 141 south partners are placed by ``flow/floorplan.tcl`` on M5 at a
pitch of 0.384 µm from x = 12.000 µm, in the order of the table and with bit 0 first in each
group. Each pin is 0.024 µm wide and reaches 0.2 µm into the die, north pins from y = 140.20 µm
to the top edge and south pins from the bottom edge to y = 0.20 µm. The x offsets in the table
are the west edges of the pins, and bit *i* of a group lies 0.384 µm × *i* east of bit 0. Every
south pin has exactly the x of its north partner, which ``make check-floorplan`` checks on the
placed design.

.. list-table::
   :header-rows: 1
   :widths: 34 34 8 12 12

   * - North pin
     - South pin
     - Bits
     - x of bit 0 (µm)
     - x of last bit (µm)
   * - ``apb_psel_n``
     - ``apb_psel_s``
     - 8
     - 12.000
     - 14.688
   * - ``apb_penable_n``
     - ``apb_penable_s``
     - 1
     - 15.072
     -
   * - ``apb_pwrite_n``
     - ``apb_pwrite_s``
     - 1
     - 15.456
     -
   * - ``apb_paddr_n``
     - ``apb_paddr_s``
     - 12
     - 15.840
     - 20.064
   * - ``apb_pwdata_n``
     - ``apb_pwdata_s``
     - 32
     - 20.448
     - 32.352
   * - ``apb_pstrb_n``
     - ``apb_pstrb_s``
     - 4
     - 32.736
     - 33.888
   * - ``apb_pprot_n``
     - ``apb_pprot_s``
     - 3
     - 34.272
     - 35.040
   * - ``apb_prdata_n`` (out)
     - ``apb_prdata_s`` (in)
     - 32
     - 35.424
     - 47.328
   * - ``apb_pready_n`` (out)
     - ``apb_pready_s`` (in)
     - 1
     - 47.712
     -
   * - ``apb_pslverr_n`` (out)
     - ``apb_pslverr_s`` (in)
     - 1
     - 48.096
     -
   * - ``ts_n``
     - ``ts_s``
     - 32
     - 48.480
     - 60.384
   * - ``id_n``
     - ``id_s``
     - 3
     - 60.768
     - 61.536
   * - ``scan_si_n``
     - ``scan_so_s``
     - 9
     - 61.920
     - 64.992
   * - ``scan_en_n``
     - ``scan_en_s``
     - 1
     - 65.376
     -
   * - ``test_mode_n``
     - ``test_mode_s``
     - 1
     - 65.760
     -

North pins are inputs and south pins outputs, except for the APB response, which enters on the
south edge and leaves on the north edge.

The clock and reset pins sit on the west edge at the northwest corner, on M4, where the chip's
clock spine ends. The DDC inputs are spread over the west edge from 20% to 60% of the height,
and the FFT, cell, PLC and NCP ports over the whole east edge on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pin
     - Layer
     - y of the pin centre (µm)
   * - ``clk``
     - M4
     - 138.300
   * - ``pclk``
     - M4
     - 137.340
   * - ``rst_n``
     - M4
     - 136.380
   * - ``presetn``
     - M4
     - 135.420

Power
-----

The macro's supply pins are its M7 straps, which run north to south over the core from
y = 1.071 µm to y = 139.329 µm. Each rail has 26 straps of 0.544 µm at a pitch of 10.8 µm,
set by ``top_strap_width`` and ``top_strap_pitch`` in ``flow/settings.tcl`` and the M7 stripe of
``flow/pdn.tcl``, and VDD lies 1.088 µm east of VSS.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Width (µm)
     - Strap centres, x (µm)
     - Straps
   * - VSS
     - 0.544
     - 3.080 + 10.8 *i*
     - 26 (*i* = 0 to 25)
   * - VDD
     - 0.544
     - 4.168 + 10.8 *i*
     - 26 (*i* = 0 to 25)

The chip feeds the macro from horizontal M8 straps across the M7 pins. Each rail must have an M8
strap every 28.08 µm, which is one fifth of the macro's height, so that every instance of the
column sees the same crossings. In each instance's own frame their centres lie at the y values
below, VSS half a pitch from VDD. The chip joins each M8 strap to every M7 strap of its own rail
where they cross.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - M8 strap centres, y in each instance (µm)
     - Feed points of the macro's IR analysis
   * - VDD
     - 7.02, 35.10, 63.18, 91.26, 119.34
     - 130 on M7, at x = 4.168 + 10.8 *i* and each y
   * - VSS
     - 21.06, 49.14, 77.22, 105.30, 133.38
     - 130 on M7, at x = 3.080 + 10.8 *i* and each y

The macro's static IR drop is judged with its supply fed only at these crossings, with the SRAM
powers of the specification added. The limit is 3% per rail for the macro, and the chip's own
drop in M8 and above comes on top of it. A chip with another M8 pitch must have the macro's drop
judged again with its own crossings. The static drop with these feed points has not been run
yet.

APB
---

The request passes through each instance from north to south on buffered wires, and the
response from south to north through each instance's response multiplexer, with no register on
either. Channel *k* answers when ``apb_psel_n[k]`` is high.
Each request arc (north pin to south pin) and each response arc (south pin to north pin) is
held to 150 ps at SS by the block's own constraints. A read of channel 4 crosses four request
arcs and four response arcs, which take 600 ps each way out of the block's 4 ns port budget.
The chip's APB master therefore has these budgets at the top of the column.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Value
   * - Request at channel 0's north pins
     - arrives within 3.4 ns after the ``pclk`` edge that launches it
   * - Response at channel 0's north pins
     - valid 3.4 ns before the ``pclk`` edge that captures it, which leaves the master 3.4 ns
       from the pins to its register
   * - Hold at both
     - 0 ns

Timestamp and instance ID
-------------------------

The chip's timestamp counter counts ``clk`` cycles and drives ``ts_n`` of channel 0 within the
block's 490 ps input budget. Each instance registers ``ts_n`` and ``id_n`` once, in one
register at mid-height with no reset, and drives ``ts_s`` and ``id_s`` (``id_n`` + 1) from it.
An instance adds its registered ID to its registered timestamp, which cancels the one register
of each instance above it and its own, so all five channels stamp the same chip time in the
same cycle. When the counter reads *T*, channel *k* holds *T* − *k* − 1 and stamps
*T* − *k* − 1 + *k* + 1 = *T*. The stamps agree only while every ``ts`` hop meets setup and
hold at 1.024 GHz, since a miss moves a stamp by a cycle. The stack script checks the register
count in each model and the timing of every hop.

Tie-offs
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Instance
     - Ports
     - Connection
   * - Channel 0
     - ``id_n[2:0]``
     - tied to 0
   * - Channel 0
     - APB request ``_n`` inputs, ``apb_prdata_n``, ``apb_pready_n``, ``apb_pslverr_n``
     - the chip's APB master
   * - Channel 0
     - ``ts_n``
     - the chip's timestamp counter
   * - Channel 0
     - ``scan_si_n``, ``scan_en_n``, ``test_mode_n``
     - the chip's test controller, ``scan_en_n`` and ``test_mode_n`` low in operation
   * - Channel 4
     - ``apb_prdata_s[31:0]``, ``apb_pslverr_s``
     - tied to 0
   * - Channel 4
     - ``apb_pready_s``
     - tied to 1
   * - Channel 4
     - ``scan_so_s``
     - the chip's test controller
   * - Channel 4
     - APB request ``_s`` outputs, ``ts_s``, ``id_s``, ``scan_en_s``, ``test_mode_s``
     - left open

Hand-off views
--------------

``make views`` writes the views from the final database, or from the database named by ``DB``,
into ``build/views``. Each timing model is written by ``scripts/write_views.tcl`` in an
``openroad`` session of its own with only that corner's Liberty loaded, because with several
corners in one session the fast model takes the slow clock-to-output delays. The model is
written in ``func`` mode from the project's SDC with ``TIMING_VIEW`` set, which leaves out the
input driving cell, because the model would otherwise count the clock port's driving cell into
every arc. The output loads are cleared before the parasitics are made, because the reduced
parasitics would keep the 10 fF load and the model would add it again on its load axis. Parasitics are
extracted with the kit's ``rcx_patterns.rules`` on a routed database and estimated from the
placement otherwise. ASAP7 has one set of extraction rules, so the three SPEF files are alike.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``lesath_sync_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model in ``func`` mode, one library for each corner
   * - ``lesath_sync_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the session that wrote each model
   * - ``lesath_sync_func.sdc``, ``lesath_sync_shift.sdc``
     - the project's constraints for each mode, as read on the database
   * - ``lesath_sync.lef``
     - abstract with the pins, the M7 supply pins and the blockages
   * - ``lesath_sync.v``
     - netlist of the database
   * - ``lesath_sync.gds``
     - layout, copied from the final stage when the final database is used

The models carry no derate, since the timer sets the SDC's derates aside while it writes them.
The chip applies its own derates to their arcs. A model has one delay for each clock-to-output
and feedthrough arc, which is the latest, so a hold check through it sees the latest change of
an output where the earliest may come sooner.

``make liberty-check`` times the database at each corner with its own parasitics and without
derates, as the model was written, and compares every port's setup and hold, clock-to-output
and feedthrough delay with the model in a wrapper at 10 fF. It fails on a port missing from the
model and on any figure that differs by more than 10 ps, on the late side (setup, latest delay)
and on the early side (hold, earliest delay). ``make stack`` builds five abutted instances from
the port list of ``rtl/lesath_sync.sv`` and times them through the SS and FF models in OpenSTA,
with the master's budgets above, the block's budgets on the other chip ports, a
``BUFx2_ASAP7_75t_L`` driver and 10 fF load at the chip ports, and 5% derates. It fails on any
negative slack, on a read of channel 4 that does not cross four hops each way, and on a
timestamp that the register count or a ts hop would move.

Results on the final database
-----------------------------

On the final database of routing run 11 the models were written again with extracted
parasitics and a built clock tree. The Liberty check then found 204, 203 and 119 of the 470
compared ports more than 10 ps from the database's own timing at SS, TT and FF, mostly on the
early side, and the stack of five failed setup by 60.8 ps on the ``plc_timestamp`` outputs
against the chip's 390 ps budget and hold by 233.6 ps on a scan input of channel 0. Until the
models agree with the database, the stack's figures are not a basis for the chip.

Results on the placed database
------------------------------

The figures below come from the database of placement run 6 (RTL of commit eb8f548, flow of
commit 1c08b53), which is placed but has no clock tree and no routing. Its clocks are ideal and
its parasitics are estimated from the placement, so the models leave out the insertion delay,
and the clock tree path in them is the unbuffered clock net. The figures will change with the
tree and the routing and must be taken again on the final database.

The Liberty check compared 470 of the 516 ports at each corner. The other 46 are the two clocks,
the 40 feedthrough inputs compared at their outputs, and the scan enable and test mode ports,
which carry no timing in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Liberty check
     - SS
     - TT
     - FF
   * - Ports within 10 ps
     - 426
     - 430
     - 430
   * - Worst late difference of those (ps)
     - 0.2
     - 0.3
     - 0.3
   * - Worst early difference of those (ps)
     - 9.7
     - 8.4
     - 6.3
   * - Bare-wire feedthroughs, late (ps)
     - −31.6
     - −31.6
     - −31.6
   * - APB response outputs, early (ps)
     - up to 152.1
     - up to 109.5
     - up to 88.1
   * - ``ts_s`` bits over 10 ps, early
     - 4 (up to 13.3 ps)
     - 0
     - 0
   * - Verdict
     - fail (44 ports)
     - fail (40 ports)
     - fail (40 ports)

Six feedthroughs (``apb_paddr[1:0]``, ``apb_penable`` and ``apb_pprot[2:0]``) are bare wires from
the north pin to the south pin with no buffer, since the bridge does not use them and the port
buffering leaves port-to-port nets alone. Their model arc is a scalar from an unloaded wire,
38.4 ps, where the database gives 70.0 ps at 10 fF. In the stack the five wires form one
unbuffered line over the whole column. The 34 APB response outputs change latest from the response select
register, which fans out to every response bit. On ``apb_prdata_n[20]`` at SS the earliest
change comes from the bit's own read-data register, 152 ps sooner. The model keeps the latest.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stack of five
     - SS
     - FF
   * - Worst setup slack (ps)
     - 232.5
     - 330.5
   * - Worst hold slack (ps)
     - 9.4
     - −1.3
   * - Request hop, each of channels 0 to 3 (ps)
     - 159.0
     - 104.7
   * - Channel 4 clock to response output (ps)
     - 406.0
     - 226.8
   * - Response hop, channels 3 to 1 (ps)
     - 175.7
     - 103.5
   * - Response hop, channel 0 into 10 fF (ps)
     - 197.4
     - 115.0
   * - Read of channel 4, request slack (ps)
     - 5,246.6
     - 5,650.4
   * - Read of channel 4, response slack (ps)
     - 5,169.5
     - 5,647.8
   * - ``ts`` hop between instances, setup and hold slack (ps)
     - 617.0, 201.1
     - 769.0, 110.4
   * - Verdict
     - pass
     - fail

The hop delays include the 5% derate. At SS every hop is over its 150 ps budget, by 9 ps on the
request and up to 47 ps on the response, and the read still closes because the bottom
instance's own APB paths take far less than the block's 4 ns budgets. The hold misses at FF are
220 endpoints from −1.3 ps to −0.1 ps, all on the chip's inputs into the instances (``cell_*``
and ``ddc_q`` of every channel and ``ts_n`` of channel 0), where the placed block has had no
hold repair yet. Every path between instances meets setup and hold at both corners. The worst
setup slack is on the ``id`` hop from channel 0 to channel 1.

With the SS models, all five channels stamp the same chip time. The FF run fails the timestamp
comparison only through the hold miss at channel 0's ``ts_n``.

What the figures rest on
------------------------

* The SRAM Liberty views are typical only and serve every corner, so any figure that depends on
  an SRAM is an estimate. No port path of the macro passes through an SRAM, since every data
  port is registered next to its pins.
* The models are nominal, and the chip applies its own derates. The setup and hold values of
  the inputs carry no derate of the paths inside the macro.
* The models hold the ``func`` mode only. Scan shift through the stack is not timed by them.
* The static IR drop at the feed points above has not been run.
* The figures of the last section come from the placed database and are not sign-off figures.
