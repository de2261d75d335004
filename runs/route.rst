Routing and the final database
==============================

Global routing (run 10, ``flow/global_route.tcl``) starts from the clock tree database of run 9.
It first buffers the ``test_mode_n`` pin and the six feedthrough wires that join an input pin
straight to an output pin (``apb_penable``, ``apb_pprot[2:0]`` and ``apb_paddr[1:0]``), which
``buffer_ports`` had left bare, then routes with an adjustment of 0.25 on M2 to M7, reads the
constraints once the wires are estimated, and repairs design rules, setup and hold at both
corners. Detailed routing (run 11, ``flow/detail_route.tcl``, twelve threads) routes M2 to M7
and repeats antenna repair until clean. The finishing stage (``flow/finish.tcl``) places fill
and decaps of every threshold flavour, connects the supplies, writes the final database,
netlist, DEF and SPEF, and ``make final`` streams the GDS with KLayout.

.. figure:: route_final.png
   :width: 100%

   Final cells by unit: corrector blue, loop controller green, pilot engine orange, classifier
   red, NCP decoder teal, PLC tracker purple, registers brown, SRAMs dark grey.

Global routing
--------------

The first global route had no overflow, with M2 at 39.3% and M3 at 37.5% of their tracks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (global route parasitics)
     - Before repair
     - After repair
   * - Setup WNS, slow corner (ps)
     - -51.1
     - -2.8 (TNS -7.9)
   * - Hold WNS, fast corner (ps)
     - -20.0
     - +5.0
   * - Cells resized, buffers, hold buffers
     -
     - 724 (600 to SLVT), 162, 155
   * - Overflow, antenna violations
     - 0
     - 0, 0

The worst path left is a product of the classifier's equalizer (23 cells between
``u_classifier/coef_i_1[4]`` and ``u_classifier/u_equalizer/ii_low[23]``), launched 52 ps later
than it is captured.

An earlier attempt stopped with a floating point exception inside ``insert_buffer`` when the
test mode buffer was placed after global routing, at a location above the last row; the
buffers now go in first, inside the core, followed by legalization. It also showed the APB
arcs at -116 ps, because the constraints had been read before any wire was estimated, so the
arc bound took the reference register's ``pclk`` arrival without wires. The constraints are now
read after the estimate.

Detailed routing
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Iteration
     - Violations at its end
   * - 0
     - 31,542
   * - 1
     - 3,342
   * - 2
     - 2,039
   * - 3
     - 48
   * - 4 to 7
     - 5, 2, 1, 1
   * - 8
     - 0

Detailed routing took 1 h 51 min on twelve threads, with a peak of 37.6 GB, and left no
violation and no antenna violation, so no antenna round was needed. The wires total 602.8 mm
(M2 166.6, M3 270.0, M4 114.3, M5 27.8, M6 23.7, M7 0.5 mm) with 1,277,021 vias, and nothing
is routed above M7.

The first finishing run stopped with ``DPL-0050`` (no filler for the SLVT implant), since fill
must match its neighbours' threshold flavour; fill and decaps now come in all three flavours.
165,974 fill and decap cells were placed.

Final figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Goal
     - Final database
   * - Standard cells (without taps, fill and decaps)
     - about 50,000
     - 132,510
   * - SLVT share of those cells (``make slvt-share``)
     - 25%
     - 2.58%
   * - Insertion delay, latest sink, SS nominal, extracted (``make clock-tree``)
     - 350 ps
     - 360.3 ps
   * - Insertion delay, mean
     -
     - 318.3 ps
   * - Skew over every ``clk`` register and SRAM clock pin
     - 80 ps
     - 65.4 ps
   * - Port registers against the mean (west, east, north, south)
     - 30 ps
     - 27.0, 20.8, 17.6, 17.6 ps
   * - SRAM clock pins against the mean
     -
     - +19.0 to +25.7 ps

With extracted wires the clock tree is 42 ps faster than the placement estimate on M5 gave,
and the latest sink misses its goal by 10.3 ps.
