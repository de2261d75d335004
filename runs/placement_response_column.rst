Placement with the response column and setup repair
===================================================

Placement run 6 missed the placed setup goal (-49 ps) only on the APB response arcs, which took
up to 205 ps against their 150 ps. The placer had pulled each response select next to the
bridge, so that the arc from a south pin to its north partner ran sideways to the bridge and
back. This run (run 7) keeps the RTL and the synthesis of run 6 and changes the placement stage
in two ways:

- After global placement, ``flow/response_column.tcl`` moves each of the 34 response selects to
  the column of its own pin pair at the core's mid-height, with the buffers on either side
  spread along that column. Only the bridge's own word and select, which are register paths
  with a whole ``pclk`` cycle, now cross sideways.
- After detailed placement, ``repair_timing -setup`` runs at SS with LVT cells only, then
  detailed placement again.

``make place`` took 6 minutes on eight threads.

.. figure:: placement_response_column.png
   :width: 100%

   Placed cells by unit: corrector blue, loop controller green, pilot engine orange,
   classifier red, NCP decoder teal, PLC tracker purple, registers brown, SRAMs dark grey and
   pins red.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 6 (``placement_opt_hier``)
     - Run 7
   * - Placed standard cells (without taps)
     - 126,413
     - 126,397
   * - Placed utilization
     - 55.1%
     - 55.1%
   * - Setup WNS, flow constraints at SS (ps)
     - -54.6
     - -15.3
   * - Setup TNS (ps)
     - -6,032.5
     - -390.0
   * - Worst setup slack in ``clk`` (ps)
     - -36.0
     - +1.2
   * - Worst hold slack, ideal clocks (ps)
     - +10.4
     - +10.4
   * - Pins over the 320 ps slew limit
     - 5
     - 5

Before repair the column alone left the arcs at up to -82.9 ps, since the selects then drove
70 um of wire with an ``AO21x1``. Repair sized the port buffers and selects up and removed 36
buffers (488 cells resized, 19 buffers inserted, one cell cloned), and the 34 arcs that remain
short are all response arcs, at 165 ps for the worst:

.. code-block:: text

   apb_prdata_s[19] (in)                           7.0  4007.0
   input12851/Y (BUFx12f_ASAP7_75t_L)             24.1  4031.1
   u_regs/u_slave/_308_/Y (AO21x2_ASAP7_75t_L)     64.0  4095.1
   place8113/Y (BUFx12f_ASAP7_75t_L)              37.5  4132.6
   output13082/Y (BUFx12f_ASAP7_75t_L)            32.0  4164.6
   slack (VIOLATED)                                      -15.3

The placed WNS of -15.3 ps is within the goal of 5% of the period. Every ``clk`` path now
meets at placement. The five slew violations remain on ``test_mode_n`` and the reset bypass
selects: the port is held constant by case analysis in the flow's constraints, so neither
``buffer_ports`` nor ``repair_design`` touches its net. Region densities after placement are
51.2% west of the pilot pair, 43.1% across it and 54.1% east of it. The units are still not
fenced, so the corrector lies in two groups, one northwest and one south of the NCP decoder.
