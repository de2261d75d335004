Floorplan, clocking and power grid
==================================

The macro is a rectangle twice as wide east to west as it is tall. Samples enter on the west
edge and leave for the FFT on the east edge, cells come back on the east edge, and the APB,
timestamp, ID and scan feedthroughs cross from the north edge to the south edge over the west
part. The units stand in regions in the order of the data, from the corrector on the west edge
to the classifier, PLC tracker and NCP decoder on the east edge, and the four SRAMs stand on the
south edge inside their units' regions. The floorplan is built by ``flow/floorplan.tcl`` from
the synthesized netlist. Every size, region and position is computed from the netlist's cell
area and the core size, and every object is found by instance name, so the same script serves
any netlist of the block.

Outline
-------

Synthesis (``flow/config.mk``) runs at the slow corner with LVT cells, keeps one module per unit
so that every cell carries its unit's name, and propagates constants across the kept module
ports. The core is sized from the first synthesis at 52% starting utilization. The flops are swapped to
their scan twins right after the floorplan, so the count uses the ``SDFHx*`` area for every
``DFFHQNx*`` (1.350 µm by 0.27 µm against 1.080 µm for the x1, 25% more). The buffers that
synthesis inserted are removed before the count, since placement buffers every net again.

The die height is a whole multiple of 2.16 µm, the least common multiple of the 0.27 µm row and
the 0.048 µm M4 pitch, so that the west and east pins of every instance in the column of five
lie on the chip's M4 tracks. The die width is exactly twice the height, which is a whole
number of 0.054 µm sites, and the core lies 1.08 µm inside the die on every side, so the core
is a whole number of rows and sites too. The height that gives exactly 52% lies between two
steps. The script takes the step whose utilization lies nearer to 52%. One step changes the core
area by 4.3 µm divided by the die height, which is 3.1% at 140 µm and 3.3% at the 132 µm
expected for release 2.0, so the nearer step lands within 0.9 points of 52% and inside the check's band of
51% to 53% for any die taller than about 115 µm. Rounding up would always land below 52%, by as
much as 1.7 points.

The outline below is that of release 1.1's netlist (commit 771a1bf, synthesized unchanged),
which the regions and the placement trial use while release 2.0's reduced netlist is being
prepared. Release 2.0's outline follows from its own first synthesis by the same script.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Release 1.1's netlist
   * - Standard cells after synthesis
     - 126,325
   * - Cell area with scan flops, without synthesis buffers
     - 15,638 µm\ :sup:`2`
   * - Two ``fakeram_256x128`` and two ``fakeram_256x64``
     - 4,213 µm\ :sup:`2`
   * - Core area at 52%
     - 38,175 µm\ :sup:`2`
   * - Die height for exactly 52%
     - 139.78 µm
   * - Neighbouring steps
     - 138.24 µm (64 steps, 53.2%) and 140.40 µm (65 steps, 51.5%)
   * - Die
     - 280.80 µm by 140.40 µm
   * - Core, 512 rows of 0.27 µm
     - 278.64 µm by 138.24 µm
   * - Starting utilization
     - 51.5%

Size estimate
-------------

The plan's unit estimates add up to 55,500 cells. The first synthesis of the full RTL gave
126,325 cells with ``CNU_COUNT`` at 5. The five datapath units came out 1.8 to 3.0 times their
estimates for two reasons that the estimates left out. The only scan-capable flop of the library,
``SDFHx1``, has an inverted output, so 7,648 of the 12,819 flops carry an inverter on it. The
datapaths are split into short adds and two-stage multiplies so that each stage fits the
1.024 GHz cycle, and the full adders, half adders, majority and XOR cells of those adds make up
21,720 cells. The size estimate of the block is therefore about 130,000 placed cells, and the
outline above follows from it at 52% starting utilization. The split by unit follows, counted on
the floorplan database after the scan swap and without synthesis buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Planned cells
     - Cells
     - Ratio
     - Flops
     - Flops with an inverter
     - Adder and XOR cells
   * - ``u_corrector``
     - 14,000
     - 32,004
     - 2.3
     - 1,992
     - 956
     - 7,662
   * - ``u_ncp``
     - 16,000
     - 28,621
     - 1.8
     - 3,228
     - 2,150
     - 4,002
   * - ``u_pilot``
     - 10,000
     - 26,230
     - 2.6
     - 3,576
     - 2,151
     - 5,407
   * - ``u_loop``
     - 5,000
     - 15,018
     - 3.0
     - 2,161
     - 1,170
     - 1,588
   * - ``u_classifier``
     - 5,000
     - 9,204
     - 1.8
     - 758
     - 394
     - 2,579
   * - ``u_regs``
     - 3,000
     - 2,699
     - 0.9
     - 600
     - 514
     - 4
   * - ``u_plc``
     - 2,500
     - 2,146
     - 0.9
     - 465
     - 276
     - 448
   * - top and reset synchronizers
     -
     - 170
     -
     - 39
     - 37
     - 30

The NCP decoder is planned at 8 check-node units and built at 5. The register file and the PLC
tracker came out near their estimates. The larger core lengthens the clock feeder and the paths
from the corners to the edges, which the clock tree and port budget sections count in.

Cells by unit and kind
----------------------

``make cell-kinds`` counts the cells of the synthesized netlist by unit and by kind
(``scripts/cell_kinds.py``). A cell belongs to the unit whose instance it lies under, and cells
outside the seven units (port registers, feedthrough registers and the reset synchronizers) form
the top level row. Every buffer cell (``BUF*``) is counted in the row of synthesis buffers, in
whichever unit it sits. The other cells take the first kind that fits, in this order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Cells
   * - flops
     - ``DFF*``, ``SDF*`` and ``ASYNC_DFF*``
   * - clock gates
     - ``ICG*`` cells and every cell inside a ``clock_gate`` wrapper (the reset term of the
       enable)
   * - flop inverters
     - inverters whose input is a flop's output, directly or through buffers
   * - feedback muxes
     - the cell that drives a flop's D and reads that flop's own output, directly or through
       its output inverter
   * - multipliers
     - every other cell inside a ``corrector_multiplier``, ``pilot_product`` or
       ``classifier_equalizer``, the full adders and XORs of the arrays included
   * - adders, XORs
     - ``FA*``, ``HA*``, ``MAJ*``, ``XOR*`` and ``XNOR*`` cells outside the multipliers
   * - other
     - the rest, tie cells included

A feedback mux that synthesis merged behind a further gate (the synchronous reset, most often) is
not the cell in front of D, so it is counted as other logic. The rows must add up to the number of
cell instances in the netlist and to the count of the Yosys report beside it, and the script fails
on any cell that is neither a module of the netlist nor a cell of the kit. ``make
cell-kinds-fault`` shows it failing on a netlist cut off halfway and on a report that gives one
cell more. The SRAM macros are not counted. For release 1.1 (commit 771a1bf) the count gives:

=================  =====  ==============  ==============  ============  ===========  ===========  =====  ======
unit               flops  flop inverters  feedback muxes  adders, XORs  multipliers  clock gates  other   total
=================  =====  ==============  ==============  ============  ===========  ===========  =====  ======
corrector           1992             964               1          2991        18478           72   7523   32021
NCP decoder         3228            2152             785          4002            0           33  18427   28627
pilot engine        3576            2151             116          1379        13178           48   5784   26232
loop controller     2161            1170             765          1588            0            9   9325   15018
classifier           758             394               0             0         7117           18    917    9204
registers            600             514             118             4            0           12   1455    2703
PLC tracker          465             276               0           448            0           15    942    2146
top level             39              37               0            30            0            0     56     162
synthesis buffers                                                                                         10212
total              12819            7658            1785         10442        38773          207  44429  126325
=================  =====  ==============  ==============  ============  ===========  ===========  =====  ======

Counted on the floorplan database instead (``make cell-kinds CELL_KINDS_DB=...``), after the
floorplan has removed the synthesis buffers, given each tie load its own tie cell and swapped the
flops to their scan twins, the same netlist gives 116,092 cells. The units are then exactly the
figures of the size estimate above, and the top level holds 170 cells.

Regions
-------

Every unit is held in one exclusive region, so its cells are placed inside it and no other cell
is. The regions stand in four columns from west to east in the order of the data:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Column
     - Regions, south to north
     - Reason
   * - 1
     - ``u_corrector``, ``u_regs``
     - The corrector takes the west edge beside the DDC pins. The register file and bridge take
       the top of the column, under the APB feedthrough pins (x = 12 µm to 48.5 µm).
   * - 2
     - ``u_loop``
     - The loop controller lies between the corrector, which it steers, and the pilot engine,
       which feeds it.
   * - 3
     - ``u_pilot``
     - The pilot engine's SRAM pair stands at both edges of the column, and its logic fills
       the wide channel between the macros and the column above them.
   * - 4
     - ``u_classifier``, ``u_plc``, ``u_ncp``
     - The classifier lies beside the east cell pins with its type-map pair at the west end
       of its region, the PLC tracker next to the classifier, and the NCP decoder in the
       northeast beside its pins.

``flow/floorplan.tcl`` finds each unit's cells by the instance name prefix (``u_loop/`` and so
on) and puts them into a group on the region of the same name. The registers that stay with
their pins (below) and the cells between them and their pins are left out. Each unit's cell area
is counted with scan flops, as for the outline. The column widths are chosen so that every
region has the same estimated density, 55% unless the columns would not fit at that density
(the script then raises it in steps of 0.5 points). The estimate divides a unit's cell area by
its region's free rows, which leave out the SRAMs and their 3 µm halos. A column with an SRAM
pair is at least as wide as the pair with its halos, and the classifier's region is at least as
tall as its pair and ten rows. The SRAMs join their unit's group as well, because the global
placer sees only a group's members inside its region. Without them it counted the pilot pair
as free area (10,593 µm\ :sup:`2` against 6,618 µm\ :sup:`2` of free rows), spread cells over
the macros and packed the pair's channel to 93%, and legalization then failed (DPL-0017). In the east column the classifier's and the PLC tracker's
heights follow from their areas, and the NCP decoder takes the rest.

Channels stay outside every region. Clock buffers, repair buffers and the port buffers join no
group, and the legalizer would move such a cell out of a region it stands in, so these channels
give them room:

* a strip of 4.32 µm along the west and east core edges for the port registers, their port
  buffers and output inverters,
* a channel of at least 2.16 µm between the columns, widened by the width that is left over
  at 55% (5.29 µm to 5.35 µm on release 1.1's netlist), and one of 2.16 µm between the regions of a
  column,
* a channel of 2.16 µm across the first column at mid-height, which reaches at least 2.16 µm
  past the last north feedthrough pin. It holds the timestamp and ID registers and the response
  column's selects, which ``flow/response_column.tcl`` moves to mid-height. Those selects then
  leave the register file's group (``flow/global_place.tcl``),
* channels of 2.16 µm along the north and south core edges over the same width, for the port
  buffers of the feedthrough pins. Without the south one, the legalizer found no site within
  its reach of 27 µm for 15 port buffers that stood under the corrector's region (DPL-0036).

The regions hold their units through global placement only. ``flow/place.tcl`` removes the
groups before its first legalization and keeps the regions in the database for the reports, the
picture and ``make check-floorplan``. Held through legalization, the fences pushed every repair
buffer that stood inside a region out into the channels, up to 18,518 sites from where repair had
put it, and release 2.0's first placement missed setup by 204.5 ps at SS. Released, the same
placement missed it by 148.0 ps, and by 128.5 ps once the global placer's own repairs were kept
too, with every unit in its region (run 34, figure below). The clock tree stage and the ECO
rounds need no region handling.

.. figure:: ../runs/placement_release2.png
   :width: 100%

   Release 2.0's placement in unit regions (run 39, ``make picture``): corrector blue, register
   file brown, loop controller green, pilot engine orange, NCP decoder teal, PLC tracker purple,
   classifier red, SRAMs dark grey, the registers fixed at their pins black.

Release 2.0's regions (RTL 4c8c6ab, run 39) are below. The estimate is from the floorplan log
and the placed figure from the log of ``flow/place.tcl``, as in release 1.1's table that follows.
The classifier's region is as tall as its pair and ten rows, so it is the emptiest, and the NCP
decoder, which shares the east column with it, the fullest.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 12 12 12 12

   * - Region
     - x (µm)
     - y (µm)
     - Cells (µm\ :sup:`2`)
     - Free rows (µm\ :sup:`2`)
     - Estimate
     - Placed
   * - ``u_regs``
     - 5.40 to 55.30
     - 112.59 to 126.36
     - 378
     - 687
     - 55.0%
     - 55.3%
   * - ``u_corrector``
     - 5.40 to 55.30
     - 3.24 to 63.72, 65.88 to 110.43
     - 2,881
     - 5,241
     - 55.0%
     - 55.3%
   * - ``u_loop``
     - 59.51 to 88.07
     - 1.08 to 128.52
     - 2,003
     - 3,583
     - 55.9%
     - 55.9%
   * - ``u_pilot``
     - 92.29 to 168.75
     - 1.08 to 128.52
     - 3,184
     - 5,775
     - 55.1%
     - 55.1%
   * - ``u_classifier``
     - 172.96 to 253.80
     - 1.08 to 48.87
     - 732
     - 1,808
     - 40.5%
     - 43.0%
   * - ``u_plc``
     - 172.96 to 253.80
     - 51.03 to 57.51
     - 293
     - 524
     - 55.9%
     - 56.3%
   * - ``u_ncp``
     - 172.96 to 253.80
     - 59.67 to 128.52
     - 3,325
     - 5,566
     - 59.7%
     - 64.5%

The table gives the regions of release 1.1's netlist. The estimate is from the floorplan log,
the placed figure from the log of ``flow/place.tcl``, with the repair buffers that joined the
region and without taps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 12 12 12 12

   * - Region
     - x (µm)
     - y (µm)
     - Cells (µm\ :sup:`2`)
     - Free rows (µm\ :sup:`2`)
     - Estimate
     - Placed
   * - ``u_regs``
     - 5.40 to 68.04
     - 125.55 to 137.16
     - 402
     - 727
     - 55.3%
     - 57.7%
   * - ``u_corrector``
     - 5.40 to 68.04
     - 3.24 to 69.12, 71.28 to 123.39
     - 4,064
     - 7,391
     - 55.0%
     - 57.3%
   * - ``u_loop``
     - 73.39 to 100.76
     - 1.08 to 139.32
     - 2,080
     - 3,785
     - 54.9%
     - 58.9%
   * - ``u_pilot``
     - 106.06 to 182.68
     - 1.08 to 139.32
     - 3,651
     - 6,618
     - 55.2%
     - 59.3%
   * - ``u_classifier``
     - 187.97 to 275.40
     - 1.08 to 48.87
     - 1,163
     - 2,123
     - 54.8%
     - 58.6%
   * - ``u_plc``
     - 187.97 to 275.40
     - 51.03 to 57.51
     - 316
     - 567
     - 55.8%
     - 57.4%
   * - ``u_ncp``
     - 187.97 to 275.40
     - 59.67 to 139.32
     - 3,836
     - 6,964
     - 55.1%
     - 58.2%

SRAMs
-----

Both pairs stand flush with the south core edge with the long side upright. Each pair faces a
channel that holds its interface logic. The macros' pins are all on the left edge in ``R0``, on
M4, so the west macro of each pair is mirrored (``MY``) and the east one is not. The pilot pair
stands at both edges of its column, one halo inside the region, with the rest of the column's
width as its channel (at least 15 µm, 37.0 µm on release 2.0's netlist). The type-map pair stands
at the west end of the classifier's region with a 12 µm channel. Each unit's logic then lies in
one piece. With a 15 µm channel in the middle of the column, the pilot engine's logic lay in
three strips about 9 µm wide and a band above them, and its multipliers spread over all four
(run 36 in the closure record). With the pair at the column's west end, both macros' interfaces
crossed the east macro and global routing overflowed there (run 38).

.. list-table::
   :header-rows: 1
   :widths: 34 18 8 22 18

   * - Instance
     - Master
     - Orient
     - x (µm)
     - y (µm)
   * - ``u_pilot/u_store_high/u_macro``
     - ``fakeram_256x128``
     - MY
     - 120.150 to 136.870
     - 1.104 to 85.104
   * - ``u_pilot/u_store_low/u_macro``
     - ``fakeram_256x128``
     - R0
     - 151.870 to 168.590
     - 1.104 to 85.104
   * - ``u_classifier/u_map_high/u_macro``
     - ``fakeram_256x64``
     - MY
     - 208.980 to 225.700
     - 1.104 to 43.104
   * - ``u_classifier/u_map_low/u_macro``
     - ``fakeram_256x64``
     - R0
     - 237.700 to 254.420
     - 1.104 to 43.104

The macros are 24 nm above the core edge because ``place_macro`` puts their M4 pins on track.
Each macro has a halo of 3 µm in which no row is cut, and blocks M1 to M4 only, so M5 to M7
carry signals and the clock over it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Edge
     - Ports
     - Layer
     - Placement
   * - North
     - ``apb_*_n``, ``ts_n``, ``id_n``, ``scan_si_n``, ``scan_en_n``, ``test_mode_n``
     - M5
     - 141 pins at 0.384 µm pitch from x = 12 µm
   * - South
     - ``apb_*_s``, ``ts_s``, ``id_s``, ``scan_so_s``, ``scan_en_s``, ``test_mode_s``
     - M5
     - each directly below its north partner
   * - West
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - M4
     - from 1 µm below the core top at 0.96 µm pitch
   * - West
     - ``ddc_valid``, ``ddc_i``, ``ddc_q``
     - M4
     - spread over 20% to 60% of the height
   * - East
     - ``ncp_*``, ``plc_*``, ``fft_*``, ``cell_*``, north to south
     - M4
     - spread over the core height

Every north feedthrough pin has its south partner at the same x and on the same layer
(``scan_si_n[k]`` pairs with ``scan_so_s[k]``), so stacked instances abut without top-level
routing. The clock and reset pins sit at the northwest corner, where the chip's clock spine
ends. Signals use M1 to M7 only, since M8 and M9 carry the chip's power.

The west and east pins lie on M4 alone. The column repeats the macro at its die height, a whole
number of 2.16 µm steps and so of 0.048 µm M4 tracks (140.40 µm is 2,925 tracks), so the pins
of all five instances lie on the chip's M4 tracks once the column's origin does. Release 1.0 put every second west and east pin on M6, whose 0.064 µm
pitch does not divide 140.40 µm: in channels 1 to 3 those pins fell 0.016 to 0.032 µm off the
chip's M6 tracks, and the chip-level route trial found no access point on them
(``doc/integration.rst``).

Registers at the pins
~~~~~~~~~~~~~~~~~~~~~

The registers that face the pins stay out of the unit regions, so that no region pulls a port
register away from its edge. ``flow/settings.tcl`` names them by pattern, and the floorplan
traces each one through at most two cells to its pin. The cells on that trace (the output
inverter behind ``QN``, the reset gate ahead of a valid register's ``D``) stay out of the
regions with it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Registers
     - Pins
     - Count
     - Placed
   * - ``u_corrector/sample_*``
     - ``ddc_*``
     - 25
     - beside the pin
   * - ``u_classifier/*_1`` (``i``, ``q``, ``index``, ``coef_i``, ``coef_q``, ``valid``, ``start``)
     - ``cell_*``
     - 79
     - beside the pin
   * - ``u_corrector/fft_*``
     - ``fft_*``
     - 29
     - beside the pin
   * - ``u_plc/plc_*``
     - ``plc_*``
     - 67
     - beside the pin
   * - ``u_ncp/u_layered/ncp_*``
     - ``ncp_*``
     - 30
     - beside the pin
   * - ``u_corrector/transport_*``
     - ``fft_*``
     - 29
     - in the column channel nearest halfway between the corrector and the east edge, level
       with the pin
   * - ``ts_s``, ``id_s``
     - ``ts_n``, ``id_n``
     - 35
     - below the north pin, at mid-height

Each register is fixed (``FIRM``) on the free site nearest its target outside every region,
after the taps are placed, so global placement and legalization leave it there and the scan
chains take it in by its position. The transport register splits the corrector's output run
to the FFT pins into two cycles of about 100 µm each.

A port register beside its pin lies 1.76 µm inward from the pin's centre (the 1.08 µm core
margin, the 0.108 µm endcap and half the 1.35 µm ``SDFHx1``, less the 0.1 µm by which the
pin's centre lies inside the die), in the row nearest the pin, so the largest distance on
release 1.1's floorplan is 1.89 µm.
The check allows 5 µm from the pin's centre to the register's centre. That leaves room for two
more flop widths and several rows where neighbouring pins compete for a row, and it costs the
port path well under 1 ps of wire. A feedthrough register is held to the same 5 µm from its
pin pair's column at mid-height (0.68 µm at most on release 1.1's floorplan).

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Direction
     - Width (µm)
     - Pitch (µm)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the core
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps that are the macro's VDD and VSS pins
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 2.7
     - join the SRAMs' M4 supply pins to M6

Nothing of the grid lies above M7. The V6 cuts between M6 and M7 are set to a pitch of 0.078 µm,
because the generated arrays stand 34 nm apart where the deck wants 45 nm. Taps are placed every
25 µm in each row, and the endcaps are the same cell.

Feed points and IR drop
-----------------------

The chip feeds the macro from its own M8 straps, which run east to west across the 26 VDD and 26
VSS pins on M7. Each rail has an M8 strap every 28.08 µm, and the VSS straps lie half a pitch
from the VDD straps, at the offsets that :doc:`integration` gives. Sign-off feeds each net at
every crossing of its M8 straps with its own M7 pins (130 points a net), listed under ``[power]``
in ``signoff/lesath_sync.toml``. The points must move with the straps if the outline changes.

The pitch is one fifth of the macro's height of 140.40 µm, so each of the five abutted instances
sees the same crossings. It must also keep the drop along M7 well inside the specification's 3%
(21 mV at the typical 0.7 V), because the drop in the chip's M8 and M9 adds to the macro's own.
Each M7 strap carries the current of a 10.8 µm column. With that current drawn evenly along a
strap fed every *P*, the largest drop between two feeds lies midway and is *i r P*\ :sup:`2`/8,
and the drop at a strap end that runs a length *L* past its last feed is *i r L*\ :sup:`2`/2.
Here *r* is the strap's resistance (0.401 Ω per square over 0.544 µm, 0.737 Ω/µm) and *i* the
current per µm of strap. The pre-route estimate of the power is 250 mW at TT. OpenROAD's
``report_power`` gave 232 mW on the placed database, with an input activity of 0.1, wires
estimated from placement and no clock tree, so the figure is rounded up. That is 0.36 A in all
and *i* = 0.099 mA/µm.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pitch (µm)
     - Straps of a rail per instance
     - Drop between feeds (mV)
     - Share of 0.7 V
   * - 23.4
     - 6
     - 5.0
     - 0.72%
   * - 28.08
     - 5
     - 7.2
     - 1.03%
   * - 35.1
     - 4
     - 11.3
     - 1.61%
   * - 46.8
     - 3
     - 20.1
     - 2.86%

Note that the ends bind rather than the spans. With the rails half a pitch apart, every M7 pin
runs 20 µm past its last feed at one end (the north end for VDD, the south end for VSS), which
gives 14.6 mV (2.1%) on M7 alone. The M5 straps run alongside M7 and carry part of that current,
which the estimate leaves out. If the routed drop comes close to the limit, the VDD and VSS
straps can be placed in pairs 3.2 µm apart, centred in each 28.08 µm band, which shortens the
longest end to 14.6 µm (7.8 mV) at the same pitch.

Sign-off adds 3 mW for each ``fakeram_256x64`` and 5 mW for each ``fakeram_256x128`` to the cell
power. The cell power comes from the testbench's ``workload`` run on the final netlist in
``func`` at 976.5625 ps, averaged over the sustained traffic from the first cell at clk cycle
1,043 (1,018 ns) to five cycles after the last at cycle 58,538 (57,171 ns), at the typical
corner. On the placed database of the previous run, the workload passed on the gate-level
netlist with the same figures as on the RTL, but power and drop were not measured, because
sign-off extracts parasitics from routed wires and the placed database has none. The drop is
first measured on the routed database.

Clock tree
----------

``clk`` enters at the northwest corner. The tree builder of OpenROAD (``flow/cts.tcl``) carries
it on an unloaded feeder of two buffers to the center of the core and builds a symmetric H-tree
from there, so the DDC port registers on the west edge and the FFT and cell port registers on
the east edge hang on matched leaves. The 69 clock gates of ``clk`` are sinks at the leaves of
that tree, and each drives an H-tree of its own. Every clock buffer is an SLVT ``BUFx4f`` to
``BUFx12f``, with the estimate of its wires taken on M5. The four SRAM clock pins are taken off
their net before the tree is built and joined to the nearest leaf of the register tree after,
since the builder would otherwise put them on a macro tree with an insertion of its own.

Each clock gate is moved to the centre of its loads before the tree is built. The builder
delays the shallow branches to meet the deepest gated one, but leaves some leaves of gated
branches early. Every leaf whose latest sink is more than 60 ps ahead of the latest sink of
``clk`` then gets one ``BUFx2`` (SLVT) for each 12 ps, up to four, ahead of the leaf's driver,
which keeps driving its registers. ``pclk`` has its own small tree for the registers of the
bridge. Insertion is counted from the ``clk`` pin, with the delay of the SDC's model driver on
the port taken off every sink.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 19 19

   * - Figure at SS, nominal delays
     - Goal
     - Clock tree run 13, estimated wires
     - Routed database of run 17 after the ECO swaps, extracted
     - Final databases of runs 23 and 24, extracted (equal figures)
   * - Insertion delay, latest sink
     - 350 ps
     - 369.4 ps
     - 344.6 ps
     - 344.6 ps
   * - Insertion delay, mean
     -
     - 326.2 ps
     - 300.0 ps
     - 299.9 ps
   * - Skew over every register and SRAM clock pin of ``clk``
     - 80 ps
     - 65.8 ps
     - 71.4 ps
     - 71.4 ps
   * - Port registers of each edge against the mean
     - 30 ps
     - +36.0 ps (west)
     - +34.3 ps (west), 21.6 ps or less elsewhere
     - +15.3 ps (west), 21.5 ps or less elsewhere
   * - SRAM clock pins against the mean
     -
     - +16.4 to +28.0 ps
     - +24.5 to +31.2 ps
     - +24.7 to +31.2 ps

On run 17's routed tree the west port registers missed their goal by 4.3 ps, because their two
leaf buffers hang 80 µm off a level-four buffer that lies 34 µm south of its parent, while the
leaves lie level with the parent. The ECO round (``flow/eco_clock.tcl``) gives a tree buffer
input over 85 ps of slew at SS a repeater of the tree's own cell, fed from the parent tree net
so that the branch keeps the tree's depth, halfway between the parent's driver and the slow
inputs. That took the west registers to +15.3 ps in runs 23 and 24; a repeater on the level-four net
itself had given +31.2 ps in run 22. The tree builder's latency balancer gives some gated
branches up to five root buffers and overshoots the slowest unbuffered branch by up to 30 ps; a
pass that removes such buffers over the latest unbuffered sink (run 18, on a copy of the tree
stage) is not in the flow. Release 1.1's trim (commit a6f05d4) judges each leaf on the latest
sink of its whole subtree less the trim already put above it, and gives a register far ahead of
its own leaf trim buffers in front of its clock pin; in run 28 (``make signoff`` from an empty
build folder at that commit) the final tree's skew is 74.2 ps, but the latest sink is 368.1 ps
(against 350 ps), at a register that the ECO round split off the leaf carrying both ``u_pilot``
SRAM clock pins (``runs/closure.rst``). Commit f45e95c gives each SRAM clock pin a leaf of its
own and takes the tree builder's delay buffers off the latest branches before the trim; in run
31 (``make signoff`` from an empty build folder at commit 2854875, release 1.1) the final
tree's insertion is 345.9 ps latest and 305.1 ps mean at SS, skew 73.7 ps, the SRAM clock pins
within +2.9 ps of the mean and the port registers within 20.2 ps. ``scripts/clock_tree.tcl`` (``make clock-tree``) measures these figures, and
``make clock-tree-fault`` runs it on the placed database, whose clocks have no tree, where it
must fail.

Timing modes
------------

``flow/constraints/lesath_sync.sdc`` holds both modes, selected by ``SIGNOFF_MODE``. Times are in
ps and loads in fF. The flow reads it with no mode, which times ``func`` with scan enable left
free so that the shift paths see hold repair. Setup from the scan enable pin itself is cut in
that mode only, since at the functional periods it pairs edges of ``clk`` and ``pclk`` that lie a
fraction of a period apart and never meet in shift, where it is timed. Hold from the pin keeps the
zero-offset pairing of shift, because both clocks have an edge at time zero, so hold repair sees
every shift path.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 976.5625 ps
     - 10 ns
     - ``scan_en_n`` and ``test_mode_n`` at 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode_n`` at 1, scan enable timed

Port budgets are set against the mean clock arrival (``at_mean_arrival``), with a
``BUFx2_ASAP7_75t_L`` driver on every input, 10 fF on every output, 5% derates on cells and nets
and 10% on the SRAMs, whose Liberty is a typical view only. The scan and test ports have 490 ps
each way in both modes, like the timestamp. The exceptions are these.

* Each APB feedthrough arc (request north to south, response south to north) is bounded to
  150 ps, so that a read of the bottom instance composes over four hops each way. The bound is
  written as 8,450 ps because the timer counts both 4 ns port delays and the 300 ps
  uncertainty into it. With the clock tree built, the input delay also counts from its
  reference register's ``pclk`` arrival and the output's bound does not, so that arrival is
  added to the bound.
* The crossings that the register chapter lists (the bridge's ``request`` and the words it
  qualifies into ``clk``, the register file's ``core_acknowledge``, ``core_idle``, ``core_up``,
  ``core_read_data`` and ``core_error`` into ``pclk``) are bounded to one ``clk`` period with no
  hold check. The static ``id_n`` strap is bounded to one ``pclk`` period, the cycle of the
  bridge that reads it, with no hold check.
* In ``func`` the reset pins are asynchronous and reach only their synchronizer's first stage.
  They are bounded to one ``clk`` period with no hold check. In ``shift`` the synchronizers are
  bypassed and the pins are timed with 490 ps like the scan ports.

Scan
----

``flow/scan_swap.tcl`` rebuilds every ``DFFHQNx1``, ``x2`` and ``x3`` as the ``SDFH`` of the
same drive, keeping its name and nets and joining ``SE`` to ``scan_en_n``. OpenROAD's
``scan_replace`` is not used because it crashes on this platform. After global placement,
``flow/scan_stitch.tcl`` cuts the ``clk`` flops into eight stripes of equal count from west to
east and runs each from its north end to its south end in bands of 5.4 µm, alternating west to
east and back. The ``pclk`` flops form the ninth chain the same way. Chain *k* runs from
``scan_si_n[k]`` to ``scan_so_s[k]`` and never crosses a domain.

``SDFH`` has only ``QN``, so every flop inverts its scan data. A chain of odd length gets one
inverter (``scan_head_k``) at its head, so every chain shifts its data unchanged from
``scan_si_n`` to ``scan_so_s``. Flop *i* of a chain (from 1 at the head) holds the shifted bit
inverted when *i* is odd. A synchronizer's first stage, which takes its data from the other
domain or a reset pin, goes into its chain just ahead of its second stage, so it still feeds
nothing else and no chain ends on it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - ``clk``
     - 1,590 or 1,591 (12,727 in all)
   * - 8
     - ``pclk``
     - 92

The chain lengths follow the present netlist, in which seven ``clk`` chains are odd and have a
head inverter.

Placement
---------

``flow/global_place.tcl`` runs timing-driven global placement at a target density of 0.62,
each region on its own and the cells outside the regions in the channels, and keeps its own
repairs, which size the NCP decoder's drivers of wide selects. With them kept, the placement
diverged (GPL-0307) on release 1.1's netlist and on a trial of release 2.0's with the
configuration registers out of the register file's region. The script then moves the response column, stitches the
chains and buffers the ports. ``flow/place.tcl`` releases the regions, repairs slew, capacitance
and fanout with LVT cells only, legalizes, and repairs setup at SS with LVT cells. The legalizer's
reach is 1,000 µm and 200 rows, because at the default of 500 sites and 100 rows it found no
site for 10 pilot engine registers that global placement had packed into the pilot pair's
channel (DPL-0036). The stages from the clock tree on may take SLVT cells where repair
needs them. The thread counts are fixed in the Makefile so that runs repeat: four for the stages up to
global route, twelve for detailed routing and the ECO stage. The measured results are kept in the run table under ``runs/``.

Placement trial
~~~~~~~~~~~~~~~

The floorplan was tried through placement on release 1.1's netlist (commit 771a1bf, the
synthesis of that commit copied into the build folder) with ``make place THREADS=4``, then
``make check-floorplan`` and ``make picture``, against release 1.1's own placement of the same
netlist on its 278.64 µm by 140.40 µm die. Timing is at SS from ``flow/place.tcl``'s own
reports, with wires estimated from placement and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1's floorplan
     - Unit regions
   * - Global placement overflow at the end
     - 0.099
     - 0.098 to 0.100 in every region, 0.097 outside
   * - Wire length after global placement
     - 429,274 µm
     - 454,866 µm
   * - Buffers inserted by the repair before legalization
     - 8
     - 3,972
   * - Wire length change in the first legalization
     - 0%
     - +25% (to 650,870 µm), largest move 51.4 µm
   * - Worst setup slack before setup repair
     - -83.3 ps
     - -833.9 ps
   * - Worst setup slack at the end of ``flow/place.tcl``
     - -27.9 ps
     - -340.7 ps
   * - Total negative slack at the end
     - -635.5 ps
     - -132,338 ps
   * - Cells outside the regions
     -
     - 184 µm\ :sup:`2`

The regions hold their units as planned, every register stands at its pin and ``make
check-floorplan`` passes, but the placement misses setup at SS by 340.7 ps against release
1.1's 27.9 ps, so the floorplan is not yet ready for the clock tree. Global placement converged
normally. The loss comes in the first legalization, which lengthened the wires by a quarter
where release 1.1's lost nothing. Release 1.1 keeps the global placer's own repairs, while this
flow undoes them (``-keep_resize_below_overflow 0``), so the repair before legalization inserts
3,972 buffers in 1,089 nets, and the legalizer then seats every region's members inside their
own region only.

The worst paths run from the classifier's cell input registers (``u_classifier/q_1``,
``i_1``, ``coef_i_1``), which stand at the east edge, into the equalizer's first product stage
in the classifier's region (-340.7 ps to ``qq_low[22]``). Next come the pilot engine's product
stage (-222.8 ps) and the NCP decoder's layered update (-214.6 ps), both inside their own
regions, and the APB response feedthroughs (-90.4 ps against their 150 ps bound). An input
register that feeds a multiplier in the same cycle cannot stand at the pin and next to its
logic at once. Further trials are needed to find whether a deeper input stage, port
registers at the region's edge facing the pin, or a placer that keeps its own repairs recovers
the slack. Those trials were not run.

.. figure:: ../runs/placement_regions.png
   :width: 100%

   The first placement in unit regions on release 1.1's netlist (``make picture``). The
   region outlines are black, the registers fixed at their pins black, the SRAMs dark grey.


Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the floorplan and placed
databases with the settings of ``flow/settings.tcl``. It fails unless all of these hold:

* starting utilization from 51% to 53%, counted on the floorplan with scan flops and macros and
  without taps,
* a die height that is a whole number of 2.16 µm steps (within half a database unit), and a
  die width within half a site (0.027 µm) of twice the height,
* four SRAMs flush with the south core edge within 50 nm, in ``R0`` or ``MY``, each pair facing
  its channel (width within 1 µm of the setting) and inside its unit's region, with no row or
  cell inside a 3 µm halo, and obstructions on M1 to M4 only,
* every port on its edge, the clock and reset pins within the top tenth of the west edge, every
  west and east pin on M4, and every north feedthrough pin at the same x and layer as its south
  partner,
* every port register within 5 µm of its pin, every feedthrough register within 5 µm of the
  point below its north pin at mid-height, and every port, transport and feedthrough register
  outside every region and every group,
* pins on M1 to M7, no wire above M7, the flow routing signals on M2 to M7, and the supply pins
  on M7,
* no flop without scan, and nine chains from ``scan_si_n[k]`` to ``scan_so_s[k]``, eight on
  ``clk`` and one on ``pclk``, that hold every scan flop, shift their data unchanged and do not
  end on a flop that samples the other domain or a reset pin.

``make check-floorplan-fault`` passes only if the check fails on two copies of the placed
database: one with ``ts_s[5]`` moved 40 µm along the south edge, and one whose die is a row
(0.27 µm) taller, off the height step (``make check-floorplan-height-fault``).
