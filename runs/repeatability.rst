Repeatability of the release run
================================

A ``make signoff`` from an empty build folder in a clean clone of commit 771a1bf, whose flow is
that of release 1.1's run 31 (commit 2854875), ran on another machine of the same kind and did not
repeat run 31 from the routed database on. Its swap stage read setup +3.4 ps and hold -2.5 ps
where run 31 read -3.5 ps and -1.7 ps, it swapped 29 cells instead of 32, and its first ECO round
found 161 hold endpoints under 5 ps instead of 173. Run 32 repeated that build on this machine to
find the first stage whose database differs.

Run 32 and the stage reruns
---------------------------

Run 32 is ``make signoff`` in a clean clone of commit 771a1bf, started from an empty build folder
(15 cores of an Intel Xeon at 2.60 GHz with AVX-512, OpenROAD 26Q2, Yosys 0.69). Its stages ran
as in run 31: synthesis, floorplan, global placement, placement and the clock tree on four
threads, detailed routing and the ECO stage on twelve. Each stage was then run again from run
32's own input database, one stage at a time, and the output's MD5 compared with run 32's.

.. list-table:: Stage products of run 32 and of the reruns (MD5 of the database, first eight digits)
   :header-rows: 1
   :widths: 22 18 60

   * - Stage
     - Run 32
     - Reruns from run 32's input
   * - synthesis
     - 64a0ee20 (netlist)
     - not rerun here; CI's clean clones have rebuilt it byte for byte before
   * - floorplan
     - 65dd251d
     - 1 of 1 equal
   * - global placement
     - 17b7743c
     - 7 runs of release 1.1's flow: 3 equal (one at 8 threads, one with the C library's
       AVX, AVX2, AVX-512 and FMA paths masked), 4 gave 932f89a6; 6 runs with the fix below: 6 equal
   * - placement
     - 8f7264c2
     - 2 of 2 equal
   * - clock tree
     - d7ef21e9
     - 1 of 1 equal
   * - global route
     - 35aa32f0
     - 1 of 1 equal
   * - detailed route
     - 09433f97
     - not rerun from run 32's input


Cause
-----

The two global placement outcomes print the same log line for line and place every instance at
the same location. They differ in nine scan nets, where flops of ``u_loop``, ``u_pilot`` and
``u_regs/u_file`` follow each other in another order. The scan stitching of global
placement (``flow/scan_stitch.tcl``) walked the flops through a Tcl array keyed by
the database handles. A handle's name carries the object's address, which changes from run to run,
so the array's order changed with it, and with that order the pairing of synchronizer stages and
the chains' order. Thread count and the processor's vector units play no part (8 threads and the
masked run gave run 32's database).

Run 32 took the same path as the build on the other machine, figure for figure, from the swap stage
on: setup +3.4 ps and hold -2.5 ps before the swaps, 29 cells to SLVT, 161 hold endpoints under
5 ps in the first ECO round. Run 32 was stopped in that round's first route session, which had
reached 990 violations at 40% of its first pass.

The other outcome of global placement (932f89a6) was then taken through placement, the clock
tree, global and detailed routing and the swap stage with the same scripts, one stage at a time.
Its swap stage repeats run 31 exactly: setup -3.5 ps and hold -1.7 ps before the swaps, 10 paths
under 7 ps, 32 cells to SLVT, +7.1 ps after them.

.. list-table:: Swap stage (``flow/eco.tcl``) on the two global placement outcomes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Setup before (ps)
     - Hold before (ps)
     - Cells to SLVT
   * - run 31 (release 1.1)
     - -3.5
     - -1.7
     - 32
   * - from outcome 932f89a6, this machine
     - -3.5
     - -1.7
     - 32
   * - run 32, outcome 17b7743c, this machine
     - +3.4
     - -2.5
     - 29
   * - the build on the other machine
     - +3.4
     - -2.5
     - 29


Fix
---

The stitching walks the flops in the database's own order (commit 968af02). The Makefile now sets
the thread counts itself, four for the stages up to global route and twelve for detailed routing
and the ECO stage, rather than taking ``THREADS`` from the environment, and ``make signoff``
records each stage product's MD5, the processor and the tool versions in
``build/signoff_steps/stage_checksums.txt``, which ``scripts/run_excerpts.sh`` copies into the run
record. Two builds can then be compared stage by stage.


What repeats
------------

Global placement is the first stage whose database differs, and the difference follows the
process's addresses, not the machine. From the same floorplan, release 1.1's flow (commit 2854875
and its copy at 771a1bf) gives one of two databases at random. Run 31 took one of them and the
other machine and run 32 took the other, and every later stage repeated from its input on this
machine (placement twice, the clock tree and global route once each, detailed routing and the
swap stage once from the other outcome). A rebuild of release 1.1 therefore repeats run 31's
figures only when its global placement ends on run 31's outcome. Its stage checksums are not
recorded, since run 31 predates the record, but the swap stage's figures above tell the two
paths apart.

With the fix, global placement gave the same database in six of six runs, the outcome that run
32 and the other machine had. Builds from commit 968af02 on should repeat stage for stage at the
pinned thread counts on machines of this kind, and ``stage_checksums.txt`` shows the first stage
at which two of them part. Detailed routing and the ECO stage were each run once per input here,
so their repeatability rests on the router's own design and was not measured.

CI's clean clone of commit 55aca0a rebuilt release 2.0's synthesis and global placement byte
for byte as run 34 had them in another clone (netlist d5db7007, global placement 13d2f7b2).
