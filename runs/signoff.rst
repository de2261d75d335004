Sign-off of the final database
==============================

``signoff run signoff/lesath_sync.toml --record`` ran on the final database and GDS of run 11
(RTL of commit eb8f548, flow of commit 3801880) in both modes, at SS, TT and FF, with
parasitics extracted from the routed wires. It took 34 minutes and ended in ``SIGNOFF FAIL``:
25 checks passed, three failed and six had nothing to judge. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Result
     - Checks
   * - Pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
       placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc,
       constrained, exceptions, goals
   * - Fail
     - slack, clocks, electrical
   * - Nothing to judge
     - rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults, record (the
       figures were written, not compared)

The misses:

.. code-block:: text

   setup/func/SS   -15.4 ps  u_ncp/u_layered/select[1] to held_magnitude[62]; 16 of 26,134 endpoints
   hold/func/TT     -3.0 ps  u_classifier/cls_eq_i[9] to u_ncp/u_layered/channel[0][47]/SI; 1 endpoint
   hold/func/FF    -13.8 ps  u_classifier/index_1[10] to u_map_high/u_macro/addr_in[6]; 51 endpoints
   hold/shift/SS  -162.8 ps  scan_en_n to ts_s[3]/SE; 184 of 38,975 endpoints
   hold/shift/FF  -122.2 ps  scan_en_n to ts_s[30]/SE; 378 endpoints
   slew/func/SS    352.5 ps  u_ncp/u_layered/_31287_/A2 (at most 320); 51 pins
   clock slew/TT    85.9 ps  u_pilot/u_product/weight_4[3]/CLK (at most 60); 42 of 12,819 pins

The setup and signal slew misses are in the NCP check-node update, where extraction gave more
than the global-route estimate. The functional hold misses at FF sit mostly on the type-map
SRAM's address inputs, whose typical-only view takes a 10% derate. The shift hold misses come
from the flow's constraints, which cut every path from ``scan_en_n`` so that its functional
paths between ``clk`` and ``pclk`` edges would not count; that also kept hold repair away from
them, so only setup should be cut there. The clock pin slew misses are behind the ``BUFx2``
buffers of the leaf trim, which are too weak for the larger leaves.

Other figures of the run: die 39,121 µm\ :sup:`2`, core 38,221 µm\ :sup:`2`, cell area
17,525 µm\ :sup:`2`, 602.8 mm of wire, 41.1 mW over the workload's sustained traffic at TT, IR
drop 0.87% on VDD and 1.25% on VSS with the chip's M8 crossings as sources, 65,687 timed
endpoints, 13 exceptions covering 690 endpoints. The DRC deck ran on 84 of the die's 420
windows, and ASAP7 has no LVS deck, so the metal and vias of the GDS were traced to the cells'
pins without device extraction.
