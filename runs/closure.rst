Closure rebuild
===============

Runs 12 to 23 rebuild the frozen design (RTL of commit eb8f548, ``CNU_COUNT`` 5) from synthesis
with the closure changes of the flow in at once, so that each sign-off miss of run 11 is fixed
where it arises. Synthesis, the floorplan and the placement are unchanged in content and give
the same figures as runs 6 and 8 (126,325 cells at synthesis, placed setup WNS -15.1 ps, TNS
-390.3 ps). Global placement became a stage of its own (``flow/global_place.tcl``), so that CI
can stop there. The rebuild reached a routed database with no router violation (run 17) and the
ECO stage's threshold swaps (run 19). The ECO round of new cells stopped on router markers in
run 20, and run 21 took the swapped database through the final stage by hand for a full
sign-off. Runs 22 and 23 are the first ``make signoff`` runs: run 22 failed on hold at FF
(-2.3 ps) and the clock tree check, and run 23 ended ``SIGNOFF OPEN`` with every slack item met
and three slew pins open.

Clock tree (run 13)
-------------------

Three changes went into the clock tree stage (``flow/cts.tcl``).

* Each of the 71 clock gates is moved to the centre of its loads before the tree is built, so
  that the gate does not sit beside its enable logic with a long wire to its subtree.
* The leaf trim puts its ``BUFx2`` buffers ahead of the leaf's driver, on that driver's input
  alone, instead of between the driver and the registers. The leaf buffer keeps driving its
  registers, so the trim adds delay without weakening the clock pin slew that run 11 missed at
  42 pins. A buffer on one input delays less than one on a whole leaf, so the step is 12 ps and
  up to four are used.
* The scan enable gets delay cells on its trunk, behind the port buffer, where they serve every
  SE pin and clock gate but not the south feedthrough. The flow's constraints now cut only setup
  from ``scan_en_n``, so the shift paths are timed for hold. Cells are added one at a time until
  the worst hold slack from the port clears the margin.

.. code-block:: text

   clock gates moved to their loads: 71
   skew trim: 534 leaves more than 60 ps ahead of 421.3 ps
   scan enable: 0 delay cells, worst hold slack -173.5 ps
   scan enable: 1 delay cells, worst hold slack -67.2 ps
   scan enable: 2 delay cells, worst hold slack -31.6 ps
   scan enable: 3 delay cells, worst hold slack -1.6 ps
   scan enable: 4 delay cells, worst hold slack 28.5 ps

Four ``HB4xp67`` cells on the trunk replace what would otherwise have been a hold buffer at each
of several hundred SE pins.

Insertion delay
~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` now counts insertion from the macro's ``clk`` pin, as the requirement
does. The SDC's model driver stays on the port, so its slew still shapes the feeder, but its own
delay (33.9 ps at SS on this tree) is taken off every sink. It is found as the arrival at the
port's loads with the driver less their arrival with an ideal drive. ``make
clock-tree-insertion-fault`` plants six ``BUFx2`` between the port and the root of the final tree
and must see the check fail on insertion.

On the tree database before repair, at SS with nominal delays and placement estimates, the
latest sink is 369.4 ps and the skew 65.8 ps. Run 9 measured 402.2 ps and 71.4 ps with the
driver's 37.2 ps still counted. Moving the gates did not shorten the latest sink. The tree builder's latency
balancer gives every gated subtree and the tree of the free registers enough root buffers
(``delaybuf_*``) to bring its mean sink arrival up to that of the slowest subtree, and it rounds
the count with its own estimate of a buffer's delay, which is below the real 14 to 20 ps. The
subtrees that got four or five buffers therefore overshoot by up to 60 ps and hold the latest
sinks:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 12 11 11

   * - Clock gate (tree before trim, SS, with the port driver)
     - Sinks
     - Levels below
     - Balancing buffers ahead
     - Mean sink (ps)
     - Latest sink (ps)
   * - ``u_corrector/u_nco/u_phase_gate``
     - 32
     - 2
     - 5
     - 392.5
     - 401.2
   * - ``u_regs/u_file/u_active_gate``
     - 165
     - 2
     - 4
     - 385.5
     - 388.4
   * - ``u_plc/u_history_gate``
     - 128
     - 2
     - 4
     - 383.4
     - 387.4
   * - ``u_ncp/u_layered/u_message_gate``
     - 768
     - 4
     - 0
     - 333.5
     - 338.4
   * - ``u_loop/u_divider/u_gate``
     - 389
     - 3
     - 0
     - 332.7
     - 337.2

Removing every balancing buffer after the tree was built was tried on a copy of the tree: the
latest sink fell only to 357.9 ps (set by the deepest gated subtrees, three and four levels
below their gates), while the skew rose to 120.7 ps and every edge's port registers moved over
50 ps from the mean. That copy was not taken further. Driving each gate's leaf buffers directly
from an upsized gate, with the subtrees kept out of the tree builder, is the remaining way to
shorten the gated branches and is not built.

Run 18 made a third attempt on copies of the clock tree stage, from the placed database of run
12, at two threads, stopped after the skew trim and measured with ``make clock-tree`` on the tree
database. First, ``clock_tree_synthesis -delay_buffer_derate 0.7`` was chosen from the overshoot
(the phase, active and history gates sit 20 to 29 ps, 1.1 to 1.6 buffers, above the slowest
unbuffered branch). The tree database came out byte for byte equal to run 13's, with the same
50 balancing buffers. This build of the tree builder stores the option and never reads it, and a
tree of ``pclk`` alone built at 1.0 and at 0.5 had its 11 buffers in the same places. Second, a
pass after the tree removes balancing buffers one at a time. While the latest sink has one ahead
of it, the one nearest that sink is removed, unless a sink behind it would then lead the latest
unbuffered sink by more than the trim goal. It removed 11 buffers of 15.2 to 28.2 ps each:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS, estimates, from the clk pin)
     - Limit
     - Run 13
     - Run 18, pass after the tree
   * - Latest sink (ps)
     - 350
     - 369.4
     - 350.7
   * - Mean sink (ps)
     -
     - 326.2
     - 314.5
   * - Skew (ps)
     - 80
     - 65.8
     - 67.1
   * - West port registers from the mean (ps)
     - 30
     - +36.0
     - +21.0
   * - Balancing buffers (clk and pclk)
     -
     - 50
     - 39
   * - Skew trim buffers
     -
     - 688
     - 1

The latest sink is then ``u_loop/freq_error[29]`` under ``u_loop/u_work_gate``, which has no
balancing buffer. The stage's last legalization moves that gate 11.6 um from its subtree's root,
which adds 13.8 ps. An SLVT gate in the same footprint, tried on a copy of that tree alone, gave
341.7 ps latest and 58.1 ps skew, but clock gates are outside the tree stage's cell list, so
that would be a change of its own. Neither change is in the flow of this rebuild, since it would
take the rebuild back to the tree stage, and run 18's figures are placement estimates before
repair.

Clock pin slew
~~~~~~~~~~~~~~

With the trim ahead of the leaf drivers, 8 register clock pins exceed 60 ps at TT on the
placement estimate, all in the register file (``u_regs/u_file/word[5]`` to ``word[9]`` at
86.6 ps, behind one leaf buffer with a long wire to them), against 42 pins in run 11. The ECO
stage gives such pins a buffer of their own.

Timing after repair
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (placement estimate, slow and fast corners)
     - Before repair
     - After repair
   * - Setup WNS (ps)
     - -43.5
     - -0.3 (TNS -1.1)
   * - Hold WNS (ps)
     - -173.5 before the scan enable delay
     - +4.3
   * - Hold buffers
     -
     - 3,075 (run 9: 3,211)

Global route (run 14)
---------------------

.. figure:: closure_global_route.png
   :width: 100%

   Global-route database of run 14, cells by unit: corrector blue, loop controller green, pilot
   engine orange, classifier red, NCP decoder teal, PLC tracker purple, registers brown, SRAMs
   dark grey (``make picture PICTURE_DB=build/grt/lesath_sync.odb``).

``flow/global_route.tcl`` is unchanged. The route had no overflow (M2 39.0%, M3 37.5%), and
repair on the routed estimate left setup at -2.5 ps (TNS -10.1 ps) and hold at +3.7 ps, with no
slew, capacitance or fanout violation, against -2.8 ps and +5.0 ps in run 10. 124 buffers and
193 hold buffers were added and 769 cells resized (637 of them to SLVT).

The Liberty check passes at every corner on this database through the new late and early
models (0 of 470 ports over 10 ps, worst 0.7 ps, against 204, 203 and 203 with the models of
run 11's scripts on the same database), and the stack of five passes at SS and misses hold at
FF by 8.4 ps at channel 0's ``scan_si_n[2]``, which the block's own timing at FF misses by
21.9 ps on this database (``doc/integration.rst``). The scan input's first flop sits on a leaf
54 ps after the reference register.

Detailed routing (runs 15 to 17)
--------------------------------

``flow/detail_route.tcl`` is unchanged. Run 15 started from the global-route database at 12:28
and was stopped by the end of its session in the third pass. Its first pass took 85 minutes and
its second 104. The router's own figures (cpu time about four times the elapsed time) showed
that it had run on four threads, not twelve. The Makefile passes ``-threads 12``, but every
stage script then calls ``set_thread_count`` with the settings' default of four, since make does
not export ``THREADS`` into the environment. Run 16 started again the same way and was stopped
after 33 minutes, once its thread count was seen. The Makefile now puts ``ROUTE_THREADS`` into
the environment of detailed routing and the ECO stage. The other stages keep four threads, at
which their databases were built.

Run 17 routed the same database on twelve threads in 1 h 39 min, with a peak of 38.5 GB. Its
first two passes left exactly the violation counts of run 15, and the router ended with none. No antenna violation was found, so no repair round ran.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32189.
   [INFO DRT-0267] cpu time = 06:14:43, elapsed time = 00:34:02, memory = 33520.80 (MB), peak = 35798.75 (MB)
   [INFO DRT-0199]   Number of violations = 3447.
   [INFO DRT-0199]   Number of violations = 1985.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:05:29, elapsed time = 01:38:45, memory = 34109.38 (MB), peak = 38470.76 (MB)
   Total wire length = 602368 um.
   Total number of vias = 1276658.
   [INFO ANT-0002] Found 0 net violations.

Models and stack on the routed database (run 17)
------------------------------------------------

``make -j 2 views DB=build/route/lesath_sync.odb`` wrote the late and early models of run 17's
routed database at SS, TT and FF, each corner in a session of its own, and ``make -j 3
liberty-check`` and ``make stack`` judged them with the same database.

.. code-block:: text

   liberty check at SS passed        516 ports, 470 compared, 2018 database figures, 2018 model figures, 0 failing
   liberty check at TT passed        (the same counts)
   liberty check at FF passed        (the same counts)
   stack of 5 instances at SS        worst setup slack 136.2 ok, worst hold slack 21.0 ok
   stack of 5 instances at FF        worst setup slack 273.2 ok, worst hold slack 12.3 ok

The worst port differs by 0.8 ps from the database (``apb_paddr_s[9]`` at SS and TT). The hold
miss of the stack at FF on run 14's estimates (-8.4 ps at channel 0's ``scan_si_n[2]``) is gone
on the extraction, where the worst hold of the stack at FF is 12.3 ps. These are figures of the routed
database before the ECO stage, whose hold buffers change the paths from some inputs.

Estimate against extraction (run 17)
------------------------------------

``make rc-correlation DB=build/route/lesath_sync.odb`` compares the extraction of run 17's routed
database with the wire estimate on its routed lengths and on the global-route guides, per layer
and per net. The platform's per-layer figures overstate the extraction, not understate it. On
the routed lengths the median net capacitance is 1.01 times the extracted one and the median
resistance 1.06 times, and on the guides, which is what repair before routing sees, 1.80 and
1.42 times (119.0 pF of signal wire against 91.7 pF extracted). M2's resistance is the largest
difference (46.2 against a fitted 29.9 ohm/um).

.. code-block:: text

   estimate / reference                               nets    C p10 median    p90    R p10 median    p90
   routed, platform RC / extraction, signal           130409    0.813  1.013  1.288    1.014  1.062  1.135
   guides, platform RC / extraction, signal           130409    1.088  1.802  4.410    1.062  1.420  2.113
   guides, platform RC / extraction, clock              2716    1.091  1.392  3.266    1.136  1.290  2.362

On the worst setup path of the extraction (``u_ncp/u_layered/select[0]`` to ``held_magnitude[18]``,
-8.9 ps at SS against -2.5 ps at global route), the guide estimate gives 58.0 fF and 18.1 kohm
over the path's nets against 54.1 fF and 16.5 kohm extracted. The loss between global route and
extraction therefore does not come from the signal wires. On the extracted tree the path's launch
clock arrives 44.6 ps after its capture clock (341.2 against 296.6 ps). The clock nets' guides
overstate their capacitance by 1.39 times, but how much of the path's skew differs from the
global-route estimate was not measured. The flow's per-layer RC was left as it is,
since setting it to the fitted values would make repair before routing less pessimistic on the
data wires without touching the cause, and the residue goes to the ECO stage.

ECO stage (run 19)
------------------

``flow/eco.tcl`` repairs the routed database on extracted wires at SS, TT and FF, in two parts.

* Setup at SS is repaired by threshold swaps alone. Every LVT or RVT cell on a path under 3 ps
  becomes SLVT, round by round, and a swap that leaves the hold slack through its cell under
  the margin is undone and not tried again. The flavours share footprint and pins, so no wire
  changes.
* Whatever is left then gets new cells in one incremental round (``flow/eco_insert.tcl``):
  register, gate and macro clock pins over 55 ps at TT get a buffer of their own, the resizer
  repairs slew and capacitance (``repair_design``) and hold (``repair_timing -hold``, with delay
  cells on any endpoint it leaves), only new and changed cells are legalized, the wires of every
  net whose pins changed or moved are destroyed, and the incremental global route and the
  detailed router route them again. The round fails on any router violation or open net.

Three faults of earlier versions were found on a small routed design (the flow's gcd) before the
stage ran here. ``extract_parasitics`` rewrites the wires of the session's block in path order
and drops the router's patch shapes, so a database written after it carried 5,843 router DRC
markers where its input had 5, and a later detailed route broke on open pins. This, and not the
resizer, was behind the broken connections that had made the stage swap-only. The extraction
now runs on a copy in a session of its own. ``repair_timing -setup`` stops inside an incremental
global route (RSZ-0074), which is why setup stays with the swaps. A clock split must leave the
tree's own buffers alone, since a buffer ahead of one delays its whole subtree. The first
attempt of run 19 split two trunk nets of the main tree and was stopped before routing.

The swap rounds and the new cells on run 17's routed database:

.. code-block:: text

   eco before
   worst slack max -8.9
   worst slack min -12.1
   eco setup round 0: 15 paths under 3 ps, 99 cells to SLVT
   eco: 0 of 99 swaps undone for min slack under 5 ps
   eco setup round 1: 0 paths under 3 ps, 0 cells to SLVT
   eco swapped
   worst slack max 5.5
   worst slack min -12.1
   eco: after the swaps, 2 clock pins over 55.0 ps at TT, 49 slew violators, 166 hold endpoints under 5 ps
   eco clock split clknet_2_0__leaf_u_corrector/u_nco/phase_clk: 2 sinks up to 55.3 ps at typical
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 143 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 142 cells added, resized or moved, 0 removed, 284 nets to reroute

The worst hold paths are the type-map SRAM address inputs at FF, whose clock pin is reached
62 ps after the launching registers' (242.7 against 180.7 ps) and whose typical-only view asks
for 50 ps of hold.

Only 2 register, gate or macro clock pins were over 55 ps at TT on the extraction, the worst at
55.3 ps, so no clock pin of run 17's database is over the 60 ps limit. The 8 register-file pins
over 60 ps on the estimates of run 14 are under it once extracted. Those 2 pins sit on the leaf
of the NCO phase registers, which also holds the latest sink, and a split would delay them by
a buffer, so the round now splits only pins within 2 ps of the limit.

``make clock-tree CLOCK_DB=build/eco_swap/lesath_sync.odb`` on the swapped database and its
extraction (the swaps touch no clock cell):

.. code-block:: text

   clk port driver delay 19.6 ps, taken off every sink
   insertion mean 300.0 ps, earliest 273.2 ps at u_corrector/u_farrow/g_rail[0].middle_part[6]$_DFF_P_/CLK, latest 344.6 ps at u_corrector/u_nco/phase[17]$_SDFF_PN0_/CLK
   skew 71.4 ps within 80 ps
   west edge: 25 port registers, worst +34.3 ps from the mean at u_corrector/sample_q[11]$_DFF_P_/CLK, FAIL over 30 ps
   east edge: 205 port registers, worst -21.6 ps from the mean at u_classifier/q_1[1]$_DFF_P_/CLK, within 30 ps
   clock tree: 1 failures

The insertion that missed on the placement estimates of run 13 (369.4 ps) is within the limit
on the extraction. Where the 24.8 ps between the two arise along the tree was not traced. The
west port registers miss by 4.3 ps. Run 18's balancing pass took them to +21.0 ps on the
estimates and is the next change to the tree stage.

The incremental detailed route of that round held 46 GB (the router's 34 GB and the session's
three corners of parasitics), left 700 violations after its first pass and 425 after its second,
and stopped in its third with a pin without access point:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_loop/slope_q\[26\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 226 eco detailed route: no net named in DRT-1231

The round was meant to take the nets named by such an error off and route again, but the error
that reaches the script carries only its code, and the pin's name is in the router's log alone.
The round now keeps the router's log (``tee -variable``) and takes the named pin's net from it.
The ECO is also split into two stages, ``eco_swap`` (``flow/eco.tcl``) and ``eco``
(``flow/eco_round.tcl``), so that the round restarts from the swapped database and its
extraction.

The second try of the round, with the clock split kept to pins within 2 ps of the limit, made
the same 142 changes, and its detailed route stopped on the same pin in the same pass, which
shows the error to be repeatable. The router's log was read this time, but the pin's net was not
found, because the database keeps the escapes of the brackets in its instance names
(``u_loop/slope_q\[26\]$_DFF_P_``) and the round looked the name up without them. The round now
looks up each name as printed, which finds the scan enable net ``net3136`` on run 17's database.
The third try of the round has not run.

ECO round with the clock branch repeater (run 20)
-------------------------------------------------

The west port registers missed the 30 ps limit of the port registers by 4.3 ps on run 19's
extraction. Reading their clock path on that extraction (SS, nominal delays) showed the cause:
the tree stage clusters the 11 registers ``u_corrector/sample_q[1..11]`` on two leaf buffers at
the west edge (x = 1.3 µm), and hangs those leaves on ``clkbuf_4_1_0_clk_regs`` at
x = 83.8 µm, y = 6.5 µm, whose net also reaches leaves at x = 81 to 110 µm. The two west leaf
inputs see 94.4 and 95.1 ps of slew, against 77 ps at most at every other tree buffer input, and
the level-four output to leaf output takes 64.3 ps, against 41.0 ps on a leaf of the other west
registers.

.. code-block:: text

   clkbuf_4_1_0_clk_regs/Y    BUFx12f_ASAP7_75t_SL   out 289.1
   clkbuf_leaf_120_clk_regs/A                        arrival 318.5  slew 95.1
   clkbuf_leaf_120_clk_regs/Y BUFx8_ASAP7_75t_SL     out 353.4  (6 registers, +34.3 ps from the mean)

The ECO round now gives such a branch a repeater (``flow/eco_clock.tcl``): the tree buffer
inputs of the ``clk`` tree whose slew at SS is over 85 ps are moved behind a ``BUFx12f`` placed
halfway between the net's driver and their centre. On a copy of run 19's database, with the
two changed nets estimated from the placement and every other net extracted, the west port
registers came to +23.2 ps from the mean (11 registers moved 11.1 ps earlier) and the mean stayed
at 300.0 ps. On the routed gcd example, one such repeater legalized and routed clean.

The round (run 20, ``make eco`` at commit 8e91c7c, twelve threads) made its edits on the
swapped database of run 19 and its extraction:

.. code-block:: text

   eco: 1 clock tree nets with a buffer input over 85.0 ps at SS, 0 clock pins over 58.0 ps at TT, 49 slew violators, 166 hold endpoints under 5 ps
   eco clock branch clknet_4_1_0_clk_regs: 2 tree inputs behind a repeater at 42.52 23.96
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: legalized 141 cells with the cells within 0 um free
   eco: 141 cells added, resized or moved, 0 removed, 282 nets to reroute

Its incremental detailed route left 670 violations after the first pass and 425 after the
second, and stopped in the third on the same pin as both earlier tries (``DRT-1231``,
``u_loop/slope_q[26]$_DFF_P_/SE``). This time the round found the pin's net in the router's log
(the scan enable net ``net3136``), took its wires off and routed again. Pin access then found an
access point for every pin, and the third pass ran through, so taking the named net's wires off
does clear that error here. The second route left 1,100 violations after its first pass and 850
after its second, and then 425 after every one of the passes 3 to 64, each of which ran in
seconds. The round stopped on its own routing check:

.. code-block:: text

   Error: eco_round.tcl, 62 eco round not clean: 425 routing violations, 0 nets without wires

The 425 markers are 416 metal spacing, 6 end-of-line keep-out, 2 shorts and 1 end-of-line
spacing, on M1 (158), M2 (263) and M3 (4). Of the 210 signal and clock nets they name besides
VDD and VSS, 153 carry one of the tree stage's non-default rules (double spacing, 36 nm on M1 to
M3), against 190 such nets in the whole design, and most markers lie between such a net and a
supply rail. Run 17's full route of the same nets had ended with none. Sign-off's routing check
holds nets with a non-default rule to the LEF's spacing, not to that rule's (run 21 below).
The round took 2 h 32 min and held up to 43 GB.

``drt::check_drc`` on the swapped database, before any edit of the round, gives 1,428 markers
with the tree's rules in place and the same 1,428 with them taken off (mostly end-of-line
keep-out on M2 and M3, the checker's tile-edge markers that sign-off leaves out), and none of
them at any of the round's 425 places. The 425 therefore arise only in the router's own passes,
which apply the non-default rules, and not in a check of the wires as they stand. The round now
takes the rules off every net before its detailed route, so that the router holds the tree's
nets to the LEF's spacing as sign-off does. Whether that clears the 425 has not been tried. Each
check took about 10 minutes and 47 GB on eight threads.

Two more changes went into the round for its next run. It times the reset pins for hold as
shift mode does (``unset_path_exceptions -hold`` on the flow's func-mode cut), so that hold
repair sees ``rst_n`` to the core reset synchronizer, which run 21's sign-off found -49.9 ps
short in shift (below). And the round keeps the pin-access retry that cleared ``DRT-1231``
here.

Sign-off of the swapped database (run 21)
-----------------------------------------

With the round not clean, the flow has no final database. To see every other check of the
rebuild, the swapped database of run 19 was taken through the final stage by hand
(``flow/finish.tcl`` with ``INPUT`` set to it, then the Makefile's stream and
``flow/pin_metal.py``, into ``build/final``), and the full sign-off ran on it with its own
output folder and without ``--record``. It is not a ``make signoff`` run: the final database
lacks the round's 21 buffers and its clock branch repeater.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 48 pins over; worst u_ncp/u_layered/_17610_/A 0.3722 ns (at most 0.32)
   FAIL  slack        32 of 38 items passed
         fail pending/setup/func/SS: nothing fails under the pending row lesath_sync:slack:setup/func/SS: remove the row
         fail pending/hold/func/TT: nothing fails under the pending row lesath_sync:slack:hold/func/TT: remove the row
         fail hold/func/FF: -0.012103 ns (at least 0), u_classifier/index_1[5]$_DFF_P_/QN to u_classifier/u_map_low/u_macro/addr_in[1]; 13 of 26083 endpoints miss
         fail hold/shift/SS: -0.049922 ns (at least 0), rst_n to u_core_reset/meta$_DFF_P_/D; 1 of 38975 endpoints miss
         fail hold/shift/TT: -0.042853 ns (at least 0), rst_n to u_core_reset/meta$_DFF_P_/D; 1 of 38975 endpoints miss
         fail hold/shift/FF: -0.047088 ns (at least 0), rst_n to u_core_reset/meta$_DFF_P_/D; 14 of 38975 endpoints miss
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row lesath_sync:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: ... cell_area_um2=17519 wire_length_um=6.0237e+05 power_mw=41.033 period_ns=0.97656 setup_slack_ns=0.00548 hold_slack_ns=-0.049922 ...
   SIGNOFF FAIL lesath_sync (not signed off): 25 passed; failed: slack, clocks, record; open: electrical

Every other check passed (lock, size, design, placement, structure, bench, coverage, crossings,
equivalence, mutants, grid, macros, gate-level simulation, parasitics, corners, LVS, power, DRC,
IR drop, exceptions, constraints, SDC, RTL, goals). The ``record`` check compares with run 11's
recorded figures, since this run was not recorded.

What it settles, class by class:

* Setup at SS: met, +5.5 ps on sign-off's own extraction, so the threshold swaps of run 19 close
  it. The pending row is removed.
* Hold at TT in func: met; the row is removed.
* Clock pin slew at TT: met (the trim ahead of the leaf drivers); the row is removed.
* Hold in shift: the scan enable class of run 11 (-162.8 ps at 184 to 378 SE pins) is gone; the
  trunk's delay cells and hold repair closed it. What is left is one path, ``rst_n`` to the core
  reset synchronizer's first stage, -49.9 ps at SS. The flow's constraints time the reset pins
  for func only (bounded to one period with no hold check), while shift mode times them with a
  zero minimum input delay, so hold repair never saw this path. The first stage is clocked
  70 ps after the earliest register. The fix keeps the hold check from ``rst_n`` and ``presetn``
  in the flow's constraints. The constraints are an input of every stage from global placement,
  so the fix takes the rebuild back there; it is not made in this run.
* Hold at FF: the 13 type-map SRAM address endpoints (-12.1 ps) that the round's hold buffers
  repair.
* Signal slew: 48 pins over 320 ps at SS, worst 372.2 ps, in the NCP check-node update, which
  the round's ``repair_design`` takes on.

``make clock-tree CLOCK_DB=...`` on this database and its extraction gives the figures of run
19 (the swaps and the fill change no clock cell): latest 344.6 ps, skew 71.4 ps, west port
registers +34.3 ps (fail). ``scripts/slvt_share.tcl`` gives 2.74% of 132,492 cells (pass). The
abstract written from this database (``make build/views/lesath_sync_func.sdc DB=...``) and its
GDS pass ``scripts/lef_gds_check.py`` (516 signal pins drawn, marked and labelled, all metal of
M1 to M7 under the obstructions or pins, none above M7), while the GDS as streamed, before
``flow/pin_metal.py``, fails it on every pin.

ECO round and ``make signoff`` (run 22)
---------------------------------------

``make eco`` at commit 518ff6d (twelve threads) reran the swap stage, since
``flow/eco_insert.tcl`` had changed, with the same 99 swaps as run 19, and then the round with
its three changes (clock branch repeater, reset pins timed for hold, non-default rules taken off
before routing):

.. code-block:: text

   eco: 1 clock tree nets with a buffer input over 85.0 ps at SS, 0 clock pins over 58.0 ps at TT, 49 slew violators, 167 hold endpoints under 5 ps
   eco clock branch clknet_4_1_0_clk_regs: 2 tree inputs behind a repeater at 42.52 23.96
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco hold round 0: 0 endpoints under 5 ps, 0 delay cells
   eco: 143 cells added, resized or moved, 0 removed, 285 nets to reroute
   eco: non-default rules taken off 190 nets
   [INFO DRT-0199]   Number of violations = 278.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: routing clean
   eco round times in s: edits 508, legalize 22, global route 0, detailed route 2796, fill and extraction 289

With the tree's non-default rules off, the route ended clean in four passes (35 minutes of
passes, 47 minutes with pin access, 41.5 GB at most), where run 20 had held 425 markers through
64 passes; so those markers came from the router's non-default spacing against the rails, which
neither ``drt::check_drc`` nor sign-off applies. Pin access raised no ``DRT-1231`` this time, so
the retry was not needed. On its own extraction the round ended with setup +5.4 ps, no slew or
capacitance violator, and hold -2.3 ps at the fast corner.

``make signoff`` then ran at the same commit on a clean working tree: the final stage (fill,
stream, pin metal; 7 minutes), the full ``signoff run --record`` beside the views lane, and the
scan flush (51 minutes for the lanes and the flush). The recorded figures are in
``runs/signoff.csv``; excerpt:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row lesath_sync:electrical:slew/*: remove the row
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.002295 ns (at least 0), u_classifier/request_wdata[16]$_DFF_P_/QN to u_classifier/u_map_high/u_macro/wd_in[16]; 3 of 26083 endpoints miss, by 0.003953 ns in all
         fail hold/shift/FF: -0.002295 ns (at least 0), u_classifier/request_wdata[16]$_DFF_P_/QN to u_classifier/u_map_high/u_macro/wd_in[16]; 3 of 38975 endpoints miss, by 0.003953 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   figures: ... placed_cells=132635 cell_area_um2=17534 wire_length_um=6.0249e+05 power_mw=41.036 setup_slack_ns=0.00548 hold_slack_ns=-0.002295 ...
   SIGNOFF FAIL lesath_sync (not signed off): 26 passed; failed: electrical; open: slack

   === clock_tree FAILED in 223 s
   10 passed, 2 failed in 3078 s
   failed: signoff clock_tree

What it settles:

* Signal slew: met (the round's one buffer took the NCP select net ``u_ncp/u_layered/net7933``,
  a ``BUFx10`` with 87 loads, under the limit), so the pending row is stale and is removed.
* Hold in shift at SS and TT: met (+5.8 and +7.0 ps); ``rst_n`` to ``u_core_reset/meta`` is
  repaired, since the round times the reset pins for hold.
* Hold at FF (func and shift): -2.3 ps at 3 endpoints, the type-map SRAM data inputs
  (``wd_in``), each already behind one of the round's hold buffers.
* Setup at SS +5.5 ps, TT hold +7.0 ps, clock skew 70.5 ps, port skew 44.4 ps, clock latency
  311.8 ps (sign-off's own measure), clock pin slew 55.3 ps, IR drop 1.16%, power 41.0 mW,
  132,635 placed cells, 57.3% utilization, DRC, LVS and routing: all pass.
* Own checks: views, Liberty check (0 of 470 ports over 10 ps at SS, TT and FF), stack of five
  (SS setup 137.0 ps, hold 21.1 ps; FF setup 273.7 ps, hold 12.1 ps), LEF against GDS and its
  fault, floorplan targets, clock insertion fault, SLVT share (2.74% of 132,635), four-state run
  and scan flush (9 of 9 chains) pass. The clock tree check fails on the west port registers
  only: +31.2 ps against 30 (latest 344.6 ps, skew 71.4 ps, mean 300.0 ps).

Two causes were read from this run:

* The repeater took the west leaves' input slew from 95 to 27 ps, but the registers only from
  +34.3 to +31.2 ps. The path reads, at SS on the final extraction: the level-four buffer
  ``clkbuf_4_1_0_clk_regs`` (17.8 ps), 8.1 ps of wire, the repeater (18.2 ps), 6.8 ps of wire,
  then the leaf. The level-four buffer lies 34 µm south of its parent, while the west leaves lie
  level with the parent, 82 µm west of it. The repeater adds a stage as deep as the one it
  relieves. The round now feeds such a repeater from the parent tree net
  (``clknet_3_0_0_clk_regs``) where the net's driver is a buffer, so the branch keeps the
  tree's depth, and places it halfway between the parent's driver and the leaves. On the swapped
  database with every net estimated from the placement, that took ``u_corrector/sample_q[11]``
  36.5 ps earlier (416.0 to 379.5 ps of clock network delay), with the other port registers
  unchanged; the estimate of run 20's repeater had given 11.1 ps, against 3.1 ps on the
  extraction.
* The round's repair judges the nets on the resizer's estimates. On the swapped database at
  FF, the SRAM data pin ``wd_in[16]`` reads +8.4 ps on the placement estimate and -2.2 ps on the
  extraction; after ``repair_timing -hold`` (11 buffers in a copy of the session) every
  endpoint was over the 5 ps margin on the estimates, while reading the extraction again gave 6
  endpoints under it (worst +4.1 ps). The round now reads the extraction again after the hold
  repair and runs its delay-cell pass once more on it.

ECO round with the parent-fed repeater and ``make signoff`` (run 23)
--------------------------------------------------------------------

``make eco`` at commit b51d132 reran the round alone (the swap stage's inputs were unchanged):

.. code-block:: text

   eco clock branch clknet_4_1_0_clk_regs: 2 tree inputs behind a repeater at 42.52 40.84, fed from clknet_3_0_0_clk_regs
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco hold round 0: 0 endpoints under 5 ps, 0 delay cells
   eco hold round 0: 36 endpoints under 5 ps, 36 delay cells
   eco hold round 1: 0 endpoints under 5 ps, 0 delay cells
   eco: 183 cells added, resized or moved, 0 removed, 365 nets to reroute
   eco: non-default rules taken off 190 nets
   [INFO DRT-0199]   Number of violations = 470.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: routing clean
   eco round times in s: edits 748, legalize 20, global route 0, detailed route 2628, fill and extraction 312
   eco after
   worst slack max 5.5
   worst slack min 5.0

The delay-cell pass on the extraction read again found 36 endpoints under the 5 ps margin that
the resizer's estimates had passed, and put a cell in front of each. The route ended clean in four
passes again (43.0 GB at most). On its own extraction the round ended with hold +5.0 ps and
setup +5.5 ps at every corner, and with three slew violators, all outputs of new delay cells
(below).

``make signoff`` then ran at commit 7915bb6 (the pending list updated for the round's figures)
on a clean working tree; the lanes and the flush took 43 minutes after the 7-minute final stage.
Excerpt:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_pilot/u_store_high/hold_delay17671/Y 0.3949 ns (at most 0.32), u_pilot/u_store_high/hold_delay17664/Y 0.3386 ns (at most 0.32) [open: ...]
         fail slew/shift/SS: 3 pins over; worst u_pilot/u_store_high/hold_delay17671/Y 0.3949 ns (at most 0.32), u_pilot/u_store_high/hold_delay17664/Y 0.3386 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=17538 wire_length_um=6.0336e+05 power_mw=41.036 period_ns=0.97656 setup_slack_ns=0.005479 hold_slack_ns=0.00504 ...
   SIGNOFF OPEN lesath_sync (not signed off): 27 passed; open: electrical

   === clock_tree passed in 242 s
   12 passed, 0 failed in 2567 s

Class by class:

* Setup: +5.5 ps at SS, +29.2 ps at TT, +42.8 ps at FF, in both modes.
* Hold: +11.6 ps at SS, +9.2 ps at TT, +5.0 ps at FF, in both modes. The type-map SRAM data
  pins of run 22 and ``rst_n`` to the core reset synchronizer of run 21 are met.
* Signal slew: 3 pins over 320 ps at SS (394.9, 338.6 and 324.4 ps), each the output of a delay
  cell in front of a pilot store SRAM data pin. The delay-cell pass placed each cell at its
  endpoint instance's lower-left corner, which for an SRAM lies far from its pins: 7 of the 36
  cells drive ``wd_in`` pins of the four SRAMs, 44 to 95 µm away, while the other 29 lie within
  1.3 µm of their register pins. ``flow/eco_insert.tcl`` now places each delay cell, and each
  clock leaf split, at its pins rather than at their instances' origins. That change has not
  run through routing. On a copy of the round's database with placement estimates, moving the
  seven SRAM delay cells to their pins took six of them from 241 to 323 ps of output slew at SS
  to 104 to 106 ps; the seventh (``u_pilot/u_store_high/hold_delay17679``, 412.8 ps) read the
  same after the move, which was not traced. It stays listed in ``signoff/pending``.
* Clock pin slew 55.3 ps at TT, skew 70.6 ps, port skew 44.4 ps, latency 311.8 ps (sign-off's
  measures): pass.
* Clock tree (own check): pass. Latest sink 344.6 ps, mean 299.9 ps, skew 71.4 ps, and the west
  port registers +15.3 ps from the mean (``u_corrector/sample_i[10]``), against +31.2 ps in
  run 22; east -21.4 ps, north and south +21.5 ps. The parent-fed repeater closes the class, on
  its third attempt after the on-net repeater (run 22) and the removal of balancing buffers
  (run 18).
* DRC, LVS (metal trace), routing, IR drop (1.16%), power (41.0 mW), equivalence, gate-level
  bench (22 of 22), coverage (98.1% of lines, 97.8% of branches), mutants (28 of 30, 17 of 20),
  crossings and the rest: pass. 132,675 placed cells, 57.3% utilization, 603.4 mm of wire.
* Own checks: views, Liberty check (0 of 470 ports over 10 ps at SS, TT and FF), stack of five,
  LEF against GDS and its fault, floorplan targets, clock insertion fault, SLVT share (2.74%),
  four-state run and scan flush (9 of 9 chains) pass.

ECO round with delay cells at their pins and ``make signoff`` (run 24, the release run)
--------------------------------------------------------------------------------------

``make eco`` at commit 4fc011d (flow of commit 9b3777f) reran the swap stage, since
``flow/eco_insert.tcl`` had changed, and then the round:

.. code-block:: text

   eco setup round 0: 15 paths under 3 ps, 99 cells to SLVT
   eco: 99 threshold swaps
   eco: 1 clock tree nets with a buffer input over 85.0 ps at SS, 0 clock pins over 58.0 ps at TT, 49 slew violators, 167 hold endpoints under 5 ps
   eco clock branch clknet_4_1_0_clk_regs: 2 tree inputs behind a repeater at 42.52 40.84, fed from clknet_3_0_0_clk_regs
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco hold round 0: 0 endpoints under 5 ps, 0 delay cells
   eco hold round 0: 36 endpoints under 5 ps, 36 delay cells
   eco hold round 1: 3 endpoints under 5 ps, 3 delay cells
   eco hold round 2: 0 endpoints under 5 ps, 0 delay cells
   eco: 186 cells added, resized or moved, 0 removed, 368 nets to reroute
   [INFO DRT-0199]   Number of violations = 388.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: routing clean
   eco round times in s: edits 685, legalize 20, global route 0, detailed route 2995, fill and extraction 361
   eco after
   worst slack max 5.5
   worst slack min 5.0
   slew and capacitance violators:

The swap stage gave the same 99 swaps as before. With the delay cells at their pins, the cells
in front of SRAM data pins add less wire delay than at the SRAM's origin, so the delay-cell pass
on the extraction needed a second round for three endpoints (39 cells against 36 in run 23).
The route ended clean in four passes (42.4 GB at most). On the round's own extraction no pin was
over its slew or capacitance limit. Read on that extraction at SS, the ten delay cells that
drive SRAM data pins lie 3.3 to 3.6 µm from their pins and drive them at 106.4 to 110.6 ps
(run 23: 44 to 95 µm away, up to 394.9 ps), ``u_pilot/u_store_high/hold_delay17679`` among
them at 107.2 ps. The slew row was then taken off ``signoff/pending``.

``make signoff`` ran at commit 7af18ab on a working tree with no local change. Its stages up to
the ECO round were the build's own results, taken again because the checksums of their inputs
equal those of that commit; no stage was rebuilt from an empty build folder in this run. The
final stage took 7 minutes and the lanes and the flush 44 minutes. Excerpt
(``runs/signoff_run24.txt`` has the verdict lines):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        6 of 6 items passed
   figures: ... cell_area_um2=17539 wire_length_um=6.0253e+05 power_mw=41.036 period_ns=0.97656 setup_slack_ns=0.005479 hold_slack_ns=0.005025 ...
   SIGNOFF PASS lesath_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   === four_state passed in 18 s
   12 passed, 0 failed in 2613 s

Class by class:

* Setup: +5.5 ps at SS (APB response output budget; +8.3 ps register to register in the NCP
  check-node update), +29.2 ps at TT, +42.8 ps at FF, in both modes.
* Hold: +11.5 ps at SS, +9.2 ps at TT, +5.0 ps at FF, in both modes.
* Signal slew: no pin over 320 ps. Worst 299.0 ps at SS (``u_ncp/u_layered/_31287_/A2``), 297.4
  ps at TT and 313.2 ps at FF (``u_loop/_13835_/C``). Capacitance worst 16.7 fF against 23.0.
* Clock pin slew 55.3 ps at TT, skew 70.5 ps, port skew 23.3 ps in ``func`` at SS (44.4 ps in
  ``shift``), latency 311.8 ps (sign-off's measures): pass.
* Clock tree (own check): pass. Latest sink 344.6 ps, mean 299.9 ps, skew 71.4 ps; west port
  registers +15.3 ps, east -21.2 ps, north and south +21.5 ps from the mean.
* DRC (0 judged markers on 84 of 420 windows), LVS (metal trace), routing (0 opens, shorts or
  rule violations), IR drop (VSS 1.16%, VDD 0.77%), power (41.0 mW), equivalence, gate-level
  bench (22 of 22), coverage (98.1% of lines, 97.8% of branches), mutants (28 of 30, 17 of 20),
  crossings and the rest: pass. 132,678 placed cells, 57.3% utilization, 602.5 mm of wire.
* Own checks: views, Liberty check (0 of 470 ports over 10 ps at SS, TT and FF, worst 0.8 ps),
  stack of five (SS setup 137.0 ps, hold 24.1 ps; FF 273.7 ps, 13.2 ps), LEF against GDS and
  its fault, floorplan targets, clock insertion fault, SLVT share (2.74%), four-state run and
  scan flush (9 of 9 chains) pass.

``signoff run signoff/lesath_sync.toml --release`` then ran at commit 88cacae (the run's
recorded figures committed) on the same build: ``SIGNOFF PASS`` with 29 checks, ``record``
among them (every figure within 2% of ``runs/signoff.csv``). The landing checks ran beside it in
a clean clone with an empty HOME (7 of 7 in 34 min 44 s), and the clone's synthesized netlist and
global-placement database were byte for byte those of the build folder that run 24 used.

After the run, the hand-off views gained shift-mode models (commit 0d389c1), since the stack of
five had been timed in ``func`` only. On run 24's final database the shift models pass the
Liberty check at SS, TT and FF (0 of 472 ports over 10 ps, worst 0.8 ps), and the stack passes in
shift at SS (setup 307.5 ps, hold 24.1 ps) and FF (3,960.8 ps, 13.2 ps). The func views written
again by the new scripts equal run 24's byte for byte, apart from the SPEF headers' dates. The
shift stack shows the scan enable passing each instance in 1.42 to 1.50 ns at SS, because
``scan_en_s`` leaves from the far end of the repeater chain that the repair built along the
scan enable net; its worst setup, 307.5 ps at channel 4, is that path. It also showed that the
stack's report had named the worst path of the first path group rather than the overall worst
one (the slacks were right); that is fixed. ``signoff run --release`` at commit 0d389c1, in a
clean clone of that commit over the same build folder: ``SIGNOFF PASS`` with 29 checks. The
landing checks passed beside it at that commit (7 of 7 in 34 min 43 s, with the new
``stack-shift-fault`` failing as planted at -9,807.7 ps on the global-placement database).

Next
----

* Move the reset pins' hold check into the flow's constraints (the cause), with the next
  rebuild from global placement; the round's ``unset_path_exceptions`` then becomes redundant.
* The round's ``repair_design`` still judges slew on the resizer's estimates; only its
  delay-cell pass is judged again on the extraction. Run 24's worst slew at FF is 313.2 ps
  against 320 ps.
* A ``make signoff`` from an empty build folder (about five hours) has not been run on the
  release commit; run 24 took its stages up to the round from the build by input checksum.
* Take ``scan_en_s`` from a buffer at the ``scan_en_n`` pin rather than from the end of the
  scan enable's repeater chain, with the next rebuild from placement.
