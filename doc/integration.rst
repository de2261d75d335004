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
and the FFT, cell, PLC and NCP ports over the whole east edge, all on M4. The column repeats the
macro every 140.40 µm, which is 2,925 M4 tracks of 0.048 µm, so every west and east pin of all
five instances lies on the chip's M4 tracks once the column's origin does; release 1.0 had every
second one on M6, whose 0.064 µm pitch does not divide 140.40 µm, and the chip-level route trial
below found no access point on those pins in channels 1 to 3. The trial places the column's
origin at (10.368 µm, 4.992 µm), a whole number of the M3, M5 and M7 pitches in x and of the
M2, M4 and M6 pitches in y.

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
judged again with its own crossings.

Sign-off's static IR analysis feeds each rail at exactly these 130 points, with ideal supplies
there. On the final database of run 24 (41.0 mW in ``func``, 27.5 mW of it the SRAMs' as their Liberty views and the specification's
per-macro figures state it)
the worst drop is 8.09 mV on VSS (1.16% of the supply, at ``clkbuf_4_10_0_clk_regs`` near the
south edge) and 5.37 mV on VDD (0.77%), so the macro takes 39% of its 3% budget on VSS and 26%
on VDD. The SRAM power is an estimate, since the SRAM views are typical only.
The chip's drop in M8 and above comes on top.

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
into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``lesath_sync_SS_late.lib``, ``lesath_sync_SS_early.lib``, and the same for TT and FF
     - late and early timing models in ``func`` mode, one pair for each corner
   * - ``lesath_sync_SS.clocks``, ``_TT.clocks``, ``_FF.clocks``
     - mean arrival of ``clk`` and ``pclk`` at the registers, in ps at nominal delays
   * - ``lesath_sync_SS_shift_late.lib``, ``lesath_sync_SS_shift_early.lib``, and the same for TT
       and FF, with ``lesath_sync_SS_shift.clocks`` and the like
     - late and early timing models in ``shift`` mode (test mode on, scan enable free, ``clk``
       at 10 ns), for the chip's timing in scan shift, with their mean clock arrivals
   * - ``lesath_sync_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the session that wrote each pair of models
   * - ``lesath_sync_func.sdc``, ``lesath_sync_shift.sdc``
     - the project's constraints for each mode, as read on the database
   * - ``lesath_sync.lef``
     - abstract with the pins, the M7 supply pins and the blockages
   * - ``lesath_sync.v``
     - netlist of the database
   * - ``lesath_sync.gds``
     - layout, copied from the final stage when the final database is used

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is streamed from the final DEF with the platform's layer map, in which a block pin
becomes a rectangle on its layer's pin datatype (for example 50/251 on M5) with its name as a
label. That datatype marks a pin and conducts nothing, and the router's access wire ends at the
access point inside the pin, up to 0.1 µm short of the die edge. Two abutted instances would then
have no metal across their common edge. ``flow/pin_metal.py`` therefore draws every block pin's
rectangle on its metal as well (50/0 on M5), so that each feedthrough pin's metal reaches the
edge and meets its partner's in the instance above or below. The pin shape overlaps only its
own net's access wire, which the router had already kept clear of every other net.

The LEF holds the pins as placed, the M7 supply pins and the obstructions. OpenROAD's
``write_abstract_lef -bloat_occupied_layers`` lays one obstruction over the block's extent on
every occupied layer, the pins included; ``make views`` keeps that abstract as
``abstract_bloated.lef`` and rewrites its obstructions with ``scripts/abstract_pins.py``. Each
obstruction is clipped to the outline, since on an unlegalized database the block's extent
reaches past the die (0.17 µm on the global placement database, where the route trial then found
no access point on the edge pins), and on each signal pin's own layer the pin and a gap of
0.072 µm on either side of it along its edge are taken out of the obstruction, from the die edge
to the pin's inner end. 0.072 µm is the spacing
that the M4 to M6 spacing tables ask beside a wide shape. Everything else stays covered, and so
does every metal shape of the layout that lies in such a gap: ``make views`` gives the script the
final GDS, and it puts an obstruction back over the metal it finds there (run 26's abstract,
written before this, left a wire on the track beside ``apb_paddr_n[3]`` on M5 free, 0.024 µm from
the pin, and ``make lef-gds-check`` failed on it; with the metal covered the check passes on run
26's views, one gap affected). ``make lef-gds-check`` judges that every metal shape of the
layout still lies under an obstruction or a pin. The supply pins stay under the M7 obstruction. On this machine the
detailed router reached M4 and M5 pins under the whole obstruction as well as with the cut
(route trial below), since it does not hold a macro's own obstruction against that macro's
pins; the cut is there for a router that does.

``make lef-gds-check`` compares the LEF with the GDS: the LEF's size against the die area, no
layout shape outside it, every LEF pin rectangle drawn in metal, marked on the pin datatype and
named by a label on its layer, no pin shape in the GDS that the LEF lacks, and every metal shape
of M1 to M9 under the LEF's obstructions or pins on its layer. ``make lef-gds-check-fault`` moves
one pin of a copy of the LEF (``ts_s[5]``) by one M5 track and requires the check to fail on that
pin. On the routed gcd example the check failed on the plain stream (54 pins not drawn in metal)
and passed once the pins were drawn, and the kit's DRC deck gave the same findings on both. On
the final database of run 24 (the ``make signoff`` run of commit 7af18ab), the abstract written
from it and its GDS pass the check: the die area is
278.64 µm by 140.4 µm in both, the 516 signal pins are drawn in metal, marked and labelled, and
every metal shape of M1 to M7 lies under the obstructions or pins, with nothing above M7. The
fault target fails on the moved pin. On run 21's GDS the stream before the pins were drawn
failed on every pin. Sign-off's DRC, LVS and routing checks passed on run 24's GDS and database.

Chip-level route trial
~~~~~~~~~~~~~~~~~~~~~~

``make chip-trial`` (``scripts/chip_trial.tcl``) routes a small top that reads only what a chip
team gets: the kit's technology LEF, its three cell LEFs and the macro's abstract. The top holds
the five instances in ``R0``, abutted north to south as placed above, with the column's origin
at (10.368 µm, 4.992 µm). Every pin that the chip connects has a top-level port on the die edge
beside it, on the pin's layer, on the chip's track nearest to the pin and as long as the pin:
the 234 west and east pins of each instance (clock and reset pins among them), the 141 north
pins of channel 0 and the 141 south pins of channel 4, 1,452 nets in all. Each south pin of
channels 0 to 3 shares a net with the north pin below it, 564 nets, which are marked special so
that the routers leave them. The chip's M8 straps of 1.6 µm run east to west at the y values of
the power table, and a macro grid joins each to every M7 supply pin of its rail that it crosses.
Global and detailed routing then run on M2 to M7. The trial passes when every instance has M7 to
M8 vias on both rails, detailed routing stops on no pin-access error (DRT-0069, DRT-0073,
DRT-1231) and ends with no violation, every one of the 1,452 nets has wires, and every abutted
pair touches on its layer with no wire. ``make chip-trial-fault`` moves ``ddc_i[0]`` of a copy of
the abstract by half an M4 track (0.024 µm) and requires the trial to fail on that pin. Both run
in ``make signoff`` on the final database, and in CI on the abstract of the global placement
database, whose pins and obstructions are laid the same way.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Abstract
     - Outcome
   * - Release 1.0's pin plan, whole obstruction (written by release 1.0's writer from the
       floorplan database of commit 2821166, whose pins equal release 1.0's)
     - fail: pin access stops with DRT-0073 on ``cell_coef_i[0]`` of channels 1, 2 and 3, the
       first M6 pin of each; no M6 track passes through the 114 M6 pins of channel 2 (DRT-0418)
       nor through the centre of the 228 of channels 1 and 3 (DRT-0419)
   * - The same with the obstruction cut back by 0.072 µm
     - fail, as above
   * - The same with the M6 pins drawn 0.16 µm tall (a copy of the abstract)
     - fail: DRT-0073 on ``cell_coef_i[0]`` of channel 0 as well; not pursued
   * - The same with the west and east pins moved to M4 (a copy of the abstract), whole
       obstruction
     - pass: 0 violations, 1,452 nets routed, 564 pairs abutted, 130 vias on each rail of each
       instance
   * - The same with the obstruction cut back by 0.072 µm
     - pass, as above
   * - The M4 pin plan's abstract of the global placement database (CI dry run at commit
       f738d7b), cut back but not clipped: the writer's obstruction reached 278.81 µm by
       140.57 µm, past the die
     - fail: DRT-0073 on ``apb_paddr_n[0]`` of channel 0 and ``cell_coef_i[0]`` of channels 1
       to 3
   * - The same, clipped to the outline (commit ecf0a5e, ``make chip-trial``)
     - pass: 0 violations, 1,452 nets routed, 564 pairs abutted, 130 vias on each rail of each
       instance
   * - The same with ``ddc_i[0]`` moved by 0.024 µm (``make chip-trial-fault``)
     - fail as required: DRT-0073 on ``ddc_i[0]`` of all four instance classes
   * - The abstract of run 26's final database (``make chip-trial`` in ``make signoff``)
     - pass in 72 s: 0 violations, 1,452 nets routed, 564 pairs abutted; its fault fails as
       required

The copies in rows 3 to 5 were written from row 1's abstract by a one-off script for these runs
and are not kept; ``runs/chip_trial_run25.txt`` holds the log excerpts of rows 1 to 8, and
``runs/run26_preview.txt`` those of the ninth. Run 28's final abstract, written with the
layout's metal kept covered in the pin gaps, passes the trial in 78 s inside ``make signoff``
(0 violations, 1,452 nets, 564 pairs), and its fault fails as required
(``runs/signoff_run28.txt``). Run 26's abstract was cut without the layout's
metal covered; rewritten from the same bloated abstract and GDS with the metal covered (commit
a6f05d4's ``scripts/abstract_pins.py``, by hand), it passes the trial as well (0 violations,
1,452 nets, 564 pairs).

Timing models
~~~~~~~~~~~~~

Each corner's models are written by ``scripts/write_views.tcl`` in an ``openroad`` session of
its own with only that corner's Liberty loaded, because with several corners in one session the
fast model takes the slow clock-to-output delays. They are written in ``func`` mode from the
project's SDC with ``TIMING_VIEW`` set, which leaves out the input driving cell, because the
model would otherwise count the clock port's driving cell into every arc. The output loads are
cleared before the parasitics are made, because the reduced parasitics would keep the 10 fF
load and the model would add it again on its load axis. Parasitics are extracted with the kit's
``rcx_patterns.rules`` on a routed database and estimated from the placement otherwise. ASAP7
has one set of extraction rules, so the three SPEF files are alike.

The late model starts as the output of OpenSTA's ``write_timing_model``, which keeps only the
latest delay of each clock-to-output and feedthrough arc. The early model is a copy of it in
which each of those delay tables is moved down by the difference between the earliest and the
latest arrival at the output, both found in the same session. One library cannot hold both
delays, because OpenSTA merges a second timing group between the same two pins into the first.
The delay arcs of both models are nominal, since ``write_timing_model`` sets the SDC's derates
aside. The setup and hold arcs are formed again with the block's derates in force (late data
against an early clock for setup, early data against a late clock for hold), because a chip's
derates reach the delay arcs of a model but never its checks. Both models carry the same checks.

The chip reads the pair of a corner as its max and min libraries and derates the delay arcs
itself:

.. code-block:: tcl

   read_liberty -max lesath_sync_SS_late.lib
   read_liberty -min lesath_sync_SS_early.lib
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

With scenes, the same files are given to ``define_scene`` as ``-liberty_max`` and
``-liberty_min``. In scan shift the chip reads the shift pair of the corner
(``lesath_sync_SS_shift_late.lib`` and ``lesath_sync_SS_shift_early.lib``) in the same way. The
shift models are written from the shift mode's constraints (test mode on, scan enable free,
``clk`` at 10 ns), so they also hold the checks of ``scan_en_n`` on ``clk`` and ``pclk``, its
feedthrough to ``scan_en_s``, and the checks of the reset pins, which test mode takes past their
synchronizers. No ``-cell_check`` derate may be set on the macro, because its checks are
derated already. A tool that reads the late model alone times hold at the macro's outputs against
their latest change, which comes up to 165 ps after the earliest at SS, and passes hold paths
that the macro fails.

The clock-to-output arcs count from the ``clk`` and ``pclk`` pins and include the macro's clock
tree, and the checks count to the same pins. The block's port budgets count from the mean clock
arrival at its registers, so the chip balances its spine to clock its own registers that exchange
data with the macro that long after the macro's clock pin. The ``.clocks`` file gives the mean at
each corner. The models also hold the earliest and the latest register arrival as
``min_clock_tree_path`` and ``max_clock_tree_path``. OpenROAD's clock tree builder takes the
``max_clock_tree_path`` as a macro pin's insertion delay. On the routed database below it
lies 52.1 ps after the mean at SS (339.8 ps against 287.7 ps for ``clk``), so a chip balanced
that way clocks its registers later than the budgets assume, which costs setup margin at the
macro's inputs and hold margin at its outputs. Measured from the ``clk`` pin at SS and nominal
delays on the final database of run 24, with extracted parasitics and with the clock port's
driving cell in place and its 19.5 ps taken off, the insertion delay is 299.9 ps on average and
273.2 to 344.6 ps over the sinks, a skew of 71.4 ps; every port register lies within 21.5 ps of
the mean.

Checks of the models
~~~~~~~~~~~~~~~~~~~~

``make liberty-check`` times the database at each corner and in each mode as sign-off does, with
its own parasitics and the SDC's derates, and the models in a wrapper at 10 fF with the chip's 5%
derates. It compares every port's setup and hold, clock-to-output and feedthrough delay. The late
side (setup and the latest delays) is compared with the late model, and the early side (hold and
the earliest delays) with the early model. It fails on a port missing from either model and on
any figure that differs by more than 10 ps.

``make stack`` builds five abutted instances from the port list of ``rtl/lesath_sync.sv`` and
times them through the SS and FF pairs of each mode in OpenSTA with 5% derates. In shift, ``clk``
runs at 10 ns, test mode is on, the chip's scan enable is timed on both clocks as the block's
shift mode times ``scan_en_n``, and the reset pins have input delays instead of the functional
bound. The clocks reach the pins of
every instance at one time. The chip's own ports are timed on virtual clocks that lag the pins by
the mean arrival of the ``.clocks`` file, with the master's budgets above, the block's budgets on
the other chip ports, a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load. The stack fails on any
negative slack, on a read of channel 4 that does not cross four hops each way, and on a timestamp
that the register count or a ts hop would move.

Results on the final database
-----------------------------

Release 1.1 is signed off (run 31, ``make signoff`` from an empty build folder at commit
2854875, ``SIGNOFF PASS``), and so is release 1.0 (run 24). The Liberty check and the two tables
below are release 1.0's; release 1.1's stack, route trial and IR figures are in the paragraph on
run 31, and the scan enable paragraphs also give runs 26 and 28, earlier builds of release 1.1.
Release 2.0, in progress on main, has no final database yet.

The figures below come from the final database of run 24 (``make signoff`` at commit 7af18ab,
the release run, ``runs/closure.rst``), with parasitics extracted from its wires, as written by
``make views`` in that run; the shift models were written from the same database afterwards with
the scripts of commit 0d389c1, which wrote the func models again byte for byte. The database is signed off (``SIGNOFF PASS``). The delay-table
moves were counted on run 24's models by comparing the first entry of each delay table of the
late and the early model. The delay-table and hop figures equal those of run 17's routed
database, before the ECO stage, to within 0.1 ps, and those of run 23 to within 0.1 ps except
channel 0's ``ts`` setup slack (206.7 against 207.9 ps at SS).

The Liberty check compared 470 of the 516 ports at each corner in ``func``. The other 46 are the
two clocks, the 40 feedthrough inputs compared at their outputs, and the scan enable and test
mode ports, which carry no timing in ``func``. In ``shift`` it compared 472: ``scan_en_s`` and
the feedthrough from ``scan_en_n`` join, and test mode stays constant. The shift models passed
at every corner too, with 0 of 472 ports over 10 ps and the same worst differences as the func
models (late 0.8 ps, early 0.7 ps at SS and TT and 0.8 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Liberty check
     - SS
     - TT
     - FF
   * - Ports over 10 ps
     - 0
     - 0
     - 0
   * - Worst late difference (ps)
     - 0.8
     - 0.8
     - 0.8
   * - Worst early difference (ps)
     - 0.7
     - 0.7
     - 0.8
   * - Largest move of a delay table in the early model (ps)
     - 164.6
     - 122.3
     - 103.9
   * - Delay tables moved by more than 10 ps, of 598
     - 408
     - 406
     - 290
   * - Mean arrival of ``clk`` and ``pclk`` (ps)
     - 287.7, 123.3
     - 228.1, 99.5
     - 196.6, 86.9
   * - Verdict
     - pass
     - pass
     - pass

``make views`` keeps only the derated checks, so how far the derates move the checks from the
nominal ones was not taken on this database. On the global-route database of run 14 the move
was 10.8 to 34.2 ps at SS and 8.0 to 23.2 ps at FF.

On run 17's routed database, at SS the earliest change of every clock-to-output arc comes 11.4
to 164.6 ps before its latest,
and that of every feedthrough 0.8 to 3.5 ps. The APB response outputs differ most, because their
latest change comes from the response select register. Outputs with a single register behind
them (``ts_s``, ``plc_timestamp``) still differ by 17.0 to 25.4 ps, since the timer's earliest
and latest delays differ at every stage of the clock tree and the output path even with the
derates set aside. A single model per corner, with one delay for each arc, failed the check as
it then stood (nominal on both sides) on 204, 203 and 203 ports of the global-route database of
run 14 at SS, TT and FF, all on the early side.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stack of five
     - SS func
     - FF func
     - SS shift
     - FF shift
   * - Worst setup slack (ps)
     - 137.0
     - 273.7
     - 307.5
     - 3,960.8
   * - Worst hold slack (ps)
     - 24.1
     - 13.2
     - 24.1
     - 13.2
   * - Request hop, each of channels 0 to 3 (ps)
     - 115.1
     - 86.3
     - 115.1
     - 86.3
   * - Channel 4 clock to response output (ps)
     - 538.7
     - 314.3
     - 538.7
     - 314.3
   * - Response hop, channels 3 to 1 (ps)
     - 120.8
     - 86.9
     - 120.8
     - 86.9
   * - Response hop, channel 0 into 10 fF (ps)
     - 127.0
     - 90.0
     - 127.0
     - 90.0
   * - Read of channel 4, request slack (ps)
     - 5,401.6
     - 5,702.1
     - 5,401.6
     - 5,702.1
   * - Read of channel 4, response slack (ps)
     - 5,395.1
     - 5,721.9
     - 5,395.1
     - 5,721.9
   * - ``ts`` hop between instances, setup and hold slack (ps)
     - 431.8, 203.2
     - 668.0, 98.8
     - 9,455.2, 203.2
     - 9,691.5, 98.8
   * - Scan chain hop into channels 1 to 4, setup and hold slack (ps)
     - 529.7, 115.7
     - 702.2, 55.0
     - 9,553.2, 115.7
     - 9,725.6, 55.0
   * - Scan enable at channel 4, setup and hold slack (ps)
     -
     -
     - 307.5, 5,011.4
     - 3,960.8, 2,987.7
   * - Verdict
     - pass
     - pass
     - pass
     - pass

The hop delays include the 5% derate, and every APB hop is within its 150 ps. In ``func`` the
worst setup path at both corners is the chip's ``cell_valid`` into channel 0, on its 490 ps
budget, and the worst hold path runs from the chip's APB request (``apb_pwdata[8]`` at SS,
``apb_paddr[3]`` at FF) into channel 0. In ``shift`` the worst setup path is the chip's scan
enable into channel 4. All five channels stamp the same chip time at both corners and in both
modes, since every ``ts`` hop meets setup and hold. The scan chains pass from each instance to
the next with 115.7 ps of hold at SS and 55.0 ps at FF.

The scan enable reaches each instance below the top through the ``scan_en_n`` to ``scan_en_s``
feedthrough of every instance above it. In release 1.0 (the figures above) that arc takes 1.42 to
1.50 ns at SS (late model; about 0.94 ns at FF), because ``scan_en_s`` is driven from the far
end of the scan enable's distribution, a chain of some forty repeaters that the repair built
along the high-fanout net. The stack of five still meets shift setup at channel 4 by 307.5 ps at
SS with the chip's 490 ps budget, but a stack of six would not. Release 1.1 takes ``scan_en_s``
and ``test_mode_s`` from a tap on the north pin's own net, beside the pin, which drives its own
net to a buffer beside the south pin, with the scan enable tree and its hold delay cells behind
the port buffer. On the global-route database of the first build with the tap (commit 2821166,
before the port's net was kept from repair), with wires estimated from placement,
``scripts/feedthrough_delays.tcl`` gave 313.9 ps from
``scan_en_n`` to ``scan_en_s`` and 143.2 ps from ``test_mode_n`` to ``test_mode_s`` at SS, of the
former 169 ps in two hold cells that repair had put ahead of the tap and that now go behind the
port buffer.

On the models of run 26's final database (release 1.1's first complete build, not signed off:
``runs/closure.rst``, ``runs/run26_preview.txt``), the stack passes at SS and FF in both modes.
The scan enable steps 226.3 ps from one instance to the next at SS (225.6 ps from channel 0 to
1) and 126.6 ps at FF, against 1.42 to 1.50 ns in release 1.0, and reaches channel 4 with
6,210.3 ps of shift setup at SS and 7,514.8 ps at FF; one 10 ns shift period carries 32
instances at SS and 64 at FF (``make stack`` counts them from the worst step and the slack at
channel 4). Its hold at channel 4 is 895.5 ps at SS. ``make feedthrough-delays`` on the same
database, with its extraction and nominal delays, gives 242.7 ps from ``scan_en_n`` to
``scan_en_s`` and 100.8 ps from ``test_mode_n`` to ``test_mode_s`` at SS (135.0 and 63.2 ps at
FF), and 88.6 to 138.4 ps for the APB feedthroughs at SS (``runs/feedthrough_run26.txt``). The stack's worst setup slack in ``func``
is 184.2 ps at SS and 315.7 ps at FF, its worst hold 23.0 ps at SS and 12.8 ps at FF (release
1.0: 24.1 and 13.2 ps), and the APB request hop 113.5 ps at SS. The block's own sign-off on the
same database missed hold in shift at FF by 0.5 ps on the new, short ``scan_en_n`` to
``scan_en_s`` arc, which the ECO round had left at 0.0 ps because its delay-cell pass skipped
output ports; it now takes them (commit a6f05d4).

Run 28, ``make signoff`` from an empty build folder at commit a6f05d4 (``SIGNOFF PASS``, but its own
clock tree check failed on insertion: ``runs/closure.rst``, ``runs/signoff_run28.txt``), gives these
figures. The ECO round's delay cell in front of the ``scan_en_s`` output buffer lengthens the
feedthrough, so the scan enable steps 364.0 ps per instance at SS and 197.5 ps at FF; one shift
period carries 20 instances at SS and 41 at FF, with 5,650.7 ps of shift setup at channel 4 at SS
(hold 1,357.5 ps) and 7,225.1 ps at FF (hold 691.0 ps). The stack passes in both modes: in ``func``
worst setup 134.3 ps at SS and 276.2 ps at FF, worst hold 23.6 ps at SS and 13.3 ps at FF (release
1.0: 137.0, 273.7, 24.1 and 13.2 ps); the APB request hop is 116.8 ps at SS and 89.1 ps at FF. The
block's own sign-off passes hold in shift at FF on this database.

Run 31, release 1.1's release run (``make signoff`` from an empty build folder at commit
2854875, ``SIGNOFF PASS`` with all own steps passing: ``runs/closure.rst``,
``runs/signoff_run31.txt``), gives the figures that stand for release 1.1. The scan enable steps
228.9 ps per instance at SS and 125.6 ps at FF; one shift period carries 32 instances at SS and
65 at FF, with 6,275.8 ps of shift setup at channel 4 at SS and 7,560.9 ps at FF. The stack
passes in both modes: in ``func`` worst setup 184.9 ps at SS and 318.0 ps at FF, worst hold
24.6 ps at SS and 15.5 ps at FF (release 1.0: 137.0, 273.7, 24.1 and 13.2 ps); in ``shift``
worst setup 5,365.4 ps at SS and 5,684.5 ps at FF, with the same hold. The chip-level route
trial passes on run 31's final abstract (0 router violations, 1,452 nets routed to their ports,
564 feedthrough pairs abutted with no wire). Its static IR drop is VSS 1.10% and VDD 1.05% at
41.1 mW in ``func``. Runs 26 and 28 above are earlier builds of release 1.1.

On the global-route database of run 14 the stack missed hold at FF by 8.4 ps on channel 0's
``scan_si_n[2]``, where the block's own ``func`` timing missed by 21.9 ps because the first
flip-flop of chain 2 (``u_pilot/u_product/square_part[66]``) was clocked 54 ps after the register
that the input budget counts from. On the routed database every ``scan_si_n`` input of
channel 0 meets hold at FF by 17.6 ps or more. The same run 14 database, timed through single
models with the chip's ports on the pins' own clock, failed setup by 173.2 ps on
``plc_timestamp`` at SS and hold by 321.3 ps on ``scan_si_n[2]``, because the model's arcs
already hold the macro's insertion delay and the chip's registers were put at the pin.

What the figures rest on
------------------------

* The SRAM Liberty views are typical only and serve every corner, so any figure that depends on
  an SRAM is an estimate. No port path of the macro passes through an SRAM, since every data
  port is registered next to its pins.
* The delay arcs of the models are nominal and the chip applies its own 5% to them, while their
  checks hold the block's derates. The stack applies 5% to the model arcs and no derate to the
  chip's own clock spine.
* The models hold ``func`` and ``shift``, the two modes of the block's sign-off.
* The static IR drop above rests on the SRAMs' estimated power and on ideal supplies at the
  feed points; the chip's grid above M7 is not modelled.
* The Liberty check and the tables of the last section come from run 24's final database
  (release 1.0, signed off); its sign-off took the stages up to the ECO round from the build
  folder by input checksum (``runs/closure.rst``). The paragraph on run 31 gives release 1.1's
  signed-off figures.
