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

RESULTS_TABLE

Cause
-----

CAUSE_TEXT

Fix
---

FIX_TEXT

What repeats
------------

WHAT_REPEATS
