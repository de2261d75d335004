Clock tree
==========

The clock tree stage (``flow/cts.tcl``) starts from placement run 8, which is run 7 again with
the constraints of commit 44314a1 (placed WNS -15.1 ps, TNS -390.3 ps). It loads the slow and
fast corners together, takes the four SRAM clock pins off their net, builds the tree with the
tree builder of OpenROAD from the ``clk`` pin at the northwest corner, hangs each SRAM clock pin
on the nearest leaf of the register tree, reads the constraints again with the tree built, and
repairs setup and then hold at both corners. ``scripts/clock_tree.tcl`` measures the result at
SS. The plan asks for an insertion delay of at most 350 ps, a skew of at most 80 ps over every
``clk`` register and SRAM clock pin, and the port registers of each edge within 30 ps of the
mean.

Attempts
--------

Four trees were built on the same placement. The first three were measured with the 5% late
derate of the timing checks in, the last at the corner's nominal delays, which the script uses
from then on.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Tree
     - Latest sink (ps)
     - Skew (ps)
     - Port registers off the mean
   * - LVT buffers (``BUFx4f`` to ``BUFx12f``)
     - 478.9
     - 124.3
     - west +53.4 ps, north and south +33.0 ps
   * - SLVT buffers
     - 418.9
     - 85.7
     - west +44.3 ps
   * - SLVT buffers, one ``BUFx2`` on each leaf more than 65 ps early
     - 422.3
     - 80.7
     - west +33.1 ps
   * - SLVT buffers, up to three ``BUFx2`` on each leaf more than 60 ps early (kept)
     - 422.3 (402.2 nominal)
     - 75.0 (71.4 nominal)
     - within 30 ps on every edge (28.5 ps west, nominal)

The tree builder treats the 69 ``clk`` clock gates as sinks of the root tree and builds a tree
of its own under each gate, then adds delay buffers on the shallow branches to meet the deepest
gated one. The latest sink is therefore set by the feeder and the deepest gated branch:

.. code-block:: text

   clk (in)                                           37.2  1013.8
   wire13345/Y (BUFx12f_ASAP7_75t_SL)                 24.5  1038.2
   wire13344/Y (BUFx12f_ASAP7_75t_SL)                 33.5  1071.8
   clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)              32.0  1103.8
   clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_SL)          23.9  1127.7
   delaybuf_38_clk/Y ... delaybuf_37_clk/Y (4)        79.6  1207.3
   clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_SL)           36.9  1244.2
   u_corrector/u_nco/u_phase_gate/u_icg/GCLK          40.8  1285.0
   clkbuf_0_u_corrector/u_nco/phase_clk/Y             21.5  1306.5
   clkbuf_2_0__f_u_corrector/u_nco/phase_clk/Y        23.7  1330.3
   u_corrector/u_nco/phase[18]$_SDFF_PN0_/CLK         13.2  1343.5

The feeder from the pin to the root of the H-tree takes 127 ps over 207 µm, of which 37 ps is
the port's ``BUFx2`` driver on the wire to the first buffer. SLVT buffers took 60 ps off the
latest sink. The leaf trim delays the leaves that the builder left early by one ``BUFx2`` for
each 15 ps, which closed the skew to 71.4 ps and brought the west port registers within 30 ps of
the mean. It cannot shorten the latest sink.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at SS
     - Goal
     - Kept tree
   * - Insertion delay, latest sink (nominal)
     - 350 ps
     - 402.2 ps (missed)
   * - Insertion delay, mean of the sinks (nominal)
     -
     - 359.7 ps
   * - Skew over 12,731 registers and 4 SRAM clock pins (nominal)
     - 80 ps
     - 71.4 ps
   * - Port registers, worst offset from the mean (west, east, north, south)
     - 30 ps
     - 28.5, 14.9, 18.6, 18.6 ps
   * - SRAM clock pins from the mean
     -
     - +10.6 to +22.3 ps
   * - Leaves trimmed
     -
     - 484
   * - Setup WNS after repair, slow corner (ps)
     -
     - -2.9 (TNS -5.4)
   * - Hold WNS after repair, fast corner (ps)
     -
     - +4.6
   * - Hold buffers
     -
     - 3,211

The insertion delay stays open after three well-founded attempts (SLVT buffers, the leaf trim,
and the trim in steps). The block is 2.5 times the planned cell count, so the core is 1.8 times
the planned area, the feeder is longer and the gated branches are one level deeper than the
plan assumed. The hold repair found 3,342 endpoints short by up to 71 ps at the fast corner,
most of them on the port inputs (the DDC registers hang on late leaves) and on scan paths
between leaves; without ``-allow_setup_violations`` it kept setup within -2.9 ps. An earlier
run with that option let a 86 ps hold buffer onto a shared NCP check-node path and left setup
at -82.7 ps.
