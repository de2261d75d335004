Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added rows R16 to R19, and the plan
for release 2.0 (area recovery) was read in the same way, which added rows R20 to R25. Each row
gives the failing case, its severity, the fix taken into the plan, the test or run that covers
it, and its status. Release 2.0 is in progress, so rows R20 to R25 give the status of that work
as it stands.

Rows R1 to R19 give the figures of the runs they name, on release 1.0's and 1.1's RTL (commit
eb8f548). Rows R20 to R25 give those of release 2.0's RTL, frozen at commit 4c8c6ab, and of
its placement and routing runs, and name each run.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 23 19 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A core reset alone after an odd number of APB accesses leaves the two sides' toggles
       apart, so the core replays the last write on release and every later read returns the
       previous answer.
     - serious
     - The toggle handshake is replaced by a four-phase level handshake whose signals are all
       low in reset and low when idle, so a reset can only withdraw a level. An access caught by
       either reset ends with PSLVERR and is never replayed.
     - Bench run ``core_reset``. Unit test of the bridge at both access-count parities.
     - Passes. The register unit bench passes at both parities for seeds 1 to 40
       (:doc:`units/regs`).
   * - R2
     - Registers behind a closed clock gate never see a synchronous reset, so they keep old
       values after a reset and stay unknown after power-up.
     - serious
     - The clock gate wrapper opens the gate while its domain's synchronized reset is
       asserted. The shortest reset is stated in the interface chapter.
     - Bench runs ``core_reset`` and ``powerup``. Four-state reset run
       (``make -C tests/xcheck xcheck``, fault ``xcheck-fault``) with ``ddc_valid`` idle through
       reset. Sign-off's gate-level runs from random and all-ones starts.
     - Bench and four-state run pass, and the planted clock gate fault fails the four-state run.
       The gate-level runs passed on the synthesized and the final netlist (20 of 20, full
       sign-off of run 11).
   * - R3
     - After power-up or a core reset the first loop updates use pilot history that was never
       written, and a cell before the type map is loaded gets an unknown type.
     - serious
     - Sixteen slot-valid flags keep a span out until its history is written. A
       channel-enable register, cleared by reset, holds the classifier off until the map is
       loaded.
     - Bench runs ``powerup`` and ``core_reset``. Four-state reset run.
     - Both pass.
   * - R4
     - A 12-block 64-QAM NCP field arrives one block per 40 cycles, and a buffer sized for
       eight units overflows at four or six units, dropping blocks.
     - serious
     - The LLR buffer depth is computed in the package from ``CNU_COUNT`` for that field, and
       an overflow is counted.
     - Workload run with zero overflow read back. Model test of the depth at every count from 4
       to 24 (``tests/model/ncp_field.py``).
     - The workload passes with no overflow. The model test sees no overflow and no lost block
       at any count, and fails on decode time alone (R5).
   * - R5
     - A two-cycle row step gives exactly 384 cycles at eight units, so load and output cycles
       miss the goal, and counts that do not divide 24 miss it outright.
     - moderate
     - Row groups issue into pipelined check-node units on a fixed schedule whose cycle count
       is computed for every legal count. R16 replaces the schedule itself.
     - Bench figures ``ncp_decode_cycles`` and ``check_node_units`` against the goal. NCP field
       check at every count.
     - Met at 5 units, 73 × 5 = 365 cycles against 384. Every count from 6 to 24 misses (49
       cycles at 8), so the design is built at 5 and the pending list carries the check.
   * - R6
     - A one-way clock trunk from the northwest corner reaches the east port registers 80 to
       100 ps after the west ones.
     - serious
     - A feeder carries the clock to the core center and a symmetric H-tree drives matched west
       and east arms. Port registers are held within 30 ps of the mean.
     - ``make clock-tree`` (``scripts/clock_tree.tcl``) at SS with nominal delays, fault
       ``clock-tree-fault``. Sign-off's clock check.
     - Met in runs 23 and 24 (``make signoff``; run 24 is the release run): on the final database with extracted parasitics,
       counted from the ``clk`` pin, the insertion delay is 344.6 ps (within 350), the skew
       71.4 ps (within 80), and the port registers lie within 21.5 ps of the mean (west
       +15.3 ps, behind the ECO round's clock branch repeater fed from the parent tree net);
       sign-off's clock check passes (clock pin slew 55.3 ps at TT). Run 22 had missed the west
       port registers (+31.2 ps), and run 11 had met the port registers (27.0 ps west) and
       missed insertion (360.3 ps) and clock pin slew (85.9 ps).
   * - R7
     - A bottom-instance read crosses four request and four response feedthrough hops, so the
       per-instance 4 ns budgets do not compose.
     - serious
     - Each feedthrough arc is bounded to 150 ps at SS, the response and its select come from
       registers, and the integration notes give the chip's APB master the remainder.
     - The 150 ps bound on every APB arc in the constraints, read again once the tree is built
       and at global routing once the wires are estimated. Response selects placed on their
       pins' columns (``flow/response_column.tcl``). ``make stack`` through five Liberty models,
       fault ``stack-fault``.
     - Met in run 24 (``make signoff``, the release run): sign-off's slack check, which holds
       every APB arc to its bound, passes at SS, TT and FF, and on the models of the final
       database the stack times each request hop at 115.1 ps and each response hop at 120.8 ps
       (127.0 ps into the chip's 10 fF) at SS, within 150 ps, leaving the master 5,401.6 ps of
       request slack and 5,395.1 ps of response slack on its 3,400 ps budget. Earlier, with the
       selects on their columns, placement run 7 had left 34 response arcs short (165 ps at
       worst), and the stack on the models of placement run 6 had every hop over 150 ps.
   * - R8
     - A cubic interpolator waits two samples for its later taps, so a 17-cycle pipeline gives
       27 cycles of latency.
     - serious
     - Latency is measured from the sample reproduced at mu = 0, and the pipeline behind the
       newest tap is 13 cycles or fewer.
     - Bench figure ``ddc_to_fft_latency_cycles``.
     - Met, 24 cycles in the workload against 24.
   * - R9
     - The units sum to about 55,500 cells plus scan, so a core sized for 50,000 cells starts
       at 55% and the east half overfills after repair.
     - serious
     - The core is sized from the first synthesis with scan flops at 52%, and each region's
       density is estimated.
     - ``make check-floorplan`` (starting utilization on the floorplan database, fault
       ``check-floorplan-fault``). Region densities printed by the placement stage.
     - Starting utilization 51.9% from run 6 on, and the check passed on placement runs 5 and 6.
       On run 7 the regions are at 51.2% west, 43.1% across the pilot pair and 54.1% east, with
       55.1% placed, and 57.0% after the clock tree (run 9). The units are not fenced. No check
       result is recorded for runs 7 to 9.
   * - R10
     - An NCP modulation change in mid-block moves the block boundary, and a pattern written as
       four words is used half old and half new.
     - moderate
     - Settings are written to shadow registers and take effect together at the first symbol
       start after a commit.
     - Bench run ``commit``.
     - Passes.
   * - R11
     - ``presetn`` during an access phase leaves PREADY low, and the shared bus hangs for all
       five channels.
     - moderate
     - While either side is in reset a selected access completes at once with PSLVERR.
     - Bench run ``apb_reset``.
     - Passes.
   * - R12
     - Reset crossings fail the crossing check in ``shift``, where the reset bypass and scan
       muxes let raw pins reach flops.
     - moderate
     - The reset crossings are listed for ``func`` only, and ``shift`` has its own entry first.
     - Sign-off's crossing check in both modes.
     - Passed on the netlist of a placed database (commit 345be10). Not yet run on the final
       netlist.
   * - R13
     - Port registers next to both timestamp pins give two registers per instance, so adding
       the instance ID no longer aligns the channels.
     - moderate
     - One timestamp register and one ID register at mid-height, with no reset.
     - ``make stack``, which compares the five stamps and requires one register on ``ts`` and
       ``id`` in each model and setup and hold on every ``ts`` hop.
     - With the models of placement run 6 the five channels stamp one time at SS. At FF the
       comparison fails only through the hold miss at channel 0's ``ts_n``, where the placed
       block had no hold repair. Not yet run on the models of the final database.
   * - R14
     - A DOCSIS-shaped cell stream has gaps, and counting offered cells could neither reach 200
       cells per kcycle nor see a dropped NCP block.
     - moderate
     - The workload offers a gapless stream and the figure counts only cells whose every result
       matched, with a zero overflow count required.
     - Workload run, figure ``cells_per_kcycle``.
     - Met, 200.00 against 200.
   * - R15
     - The limit ``cells = 100000`` would let a synthesized netlist of 150,000 cells pass.
     - moderate
     - No change. The key is sign-off's ceiling on the synthesized count, and the placed count
       is held to about 50,000 by ``CNU_COUNT`` and reported by the project's own count.
     - The run table (``runs/runs.csv``) at synthesis, placement and clock tree, and
       ``scripts/count_cells.tcl`` by unit.
     - The size is stated against a corrected estimate of about 130,000 cells
       (:doc:`floorplan`), which replaced the pending row. Run 24's final database holds 132,678
       cells, 2.65 times the plan's 50,000, and the count by unit ran on it
       (:doc:`verification`); earlier, 126,397 cells were placed in run 7 and 132,159 after the
       clock tree in run 9.
   * - R16
     - With eight units and a pipelined check-node loop, a row group is issued again before its
       previous update is written, so iterations repeat and the decoder runs far fewer than
       eight layered iterations while model and RTL still agree.
     - serious
     - A group issues only when every posterior and message it reads has been written. The
       schedule and its cycle count for every legal count are stated in the NCP chapter.
     - NCP unit test against the model. Bench figure ``ncp_decode_cycles``.
     - The bench passes, at 73 cycles with 5 units. No result of the unit test is recorded.
   * - R17
     - After the type map is reloaded without a reset, the slot-valid flags stay set, so old
       pilots from other subcarriers and unwritten words reach the loops for 16 symbols.
     - serious
     - Channel enable applies only at a symbol start, every slot-valid flag is cleared when the
       enable becomes set, and type-map access is refused while the channel is enabled.
     - Pilot unit test. Bench run ``reload``.
     - The bench passes. No result of the unit test is recorded.
   * - R18
     - With the plan's toggle handshake, a reset of one clock domain alone flips that side's
       toggle, so the other side sees a request or acknowledge that was never made, at odd
       toggle parity only.
     - serious
     - Fixed by the four-phase level handshake of R1. After a core reset the core reports
       itself down for 64 cycles and until it sees the request low, so no request from before
       the reset is taken.
     - Bridge unit test at both parities. Bench runs ``core_reset`` and ``apb_reset``.
     - Passes. The register unit bench passes at both parities for seeds 1 to 40.
   * - R19
     - The angle of the subcarrier-weighted pilot sum gives only the sign of the timing slope,
       and with raw indices a frequency error reads as a timing error.
     - serious
     - Weights are centered subcarrier indices, and the slope is taken from the imaginary part
       of the weighted sum times the conjugate common sum, normalized.
     - Closed-loop model run through an FFT, which must converge
       (``tests/model/closed_loop.py``).
     - Closed. With every continuous pilot typed, the step kept an error of up to 1.6 ppm
       against 1 ppm, from the cubic interpolator's phase error near the band edge. Only pilots
       within 0.29 of the FFT size are typed for tracking (Pilot engine), and the run then keeps
       the step within 0.63 ppm at 10 ppm and 40 ppm offsets.
   * - R20
     - Choosing ``CNU_COUNT`` again for the count that comes nearest the requirement's 50,000
       cells gives 4 units (about 100,000 cells), at which the decoder takes a block every 48
       cycles instead of 40. With one 64-QAM block arriving
       every 40 cycles it falls 8 cycles further behind with each block, so block 11's
       ``ncp_valid`` comes about 96 cycles late, the LLR buffer depth changes and release 1.1's
       vectors fail.
     - serious
     - ``CNU_COUNT`` stays at 5 in release 2.0, because a drop-in release keeps the cycles of
       the ``ncp_`` ports.
     - Release 1.1's eleven bench runs on their unchanged vectors. Bench figures
       ``check_node_units`` 5 and ``ncp_decode_cycles`` 73.
     - ``CNU_COUNT`` is 5 in the package. On release 2.0's RTL (commit 4c8c6ab) the bench passes
       all twelve runs with 5 units and 73 cycles, the eleven release 1.1 runs on vectors that
       ``make vectors-check`` regenerates byte for byte. Release 2.0 has no sign-off run yet.
   * - R21
     - A folded mu/6 multiplier that hands the second output of a slot the first output's
       operand changes ``fft_`` data only in slots with two outputs. No release 1.1 run is known
       to hold such slots, and sign-off grades mutants and coverage on the top-level bench
       alone, so the mutant survives and sign-off cannot pass.
     - serious
     - Release 1.1's runs and vectors stay as the port regression. The worst case of each fold
       gets a new top-level run whose vectors the generator writes from the unchanged model,
       among them a resampler step with two outputs in every slot and back-to-back PLC and NCP
       cells through the equalizer. The testbench takes any run by name and does not change.
     - Sign-off's mutants check with no survivor in a folded module. Coverage of every fold
       state.
     - Run ``fold_worst`` holds every fold's worst case: the step at 0.5 with two outputs in
       every slot at spacings of 5 and 7 cycles, PLC and NCP cells back to back ahead of a full
       64-QAM field, and dense pilots. It fails on the planted mu/6 operand, equalizer constant
       and span-sum faults, which the eleven release 1.1 runs miss or catch only in part. In
       CI's clean clone of commit f3c68e5 (RTL 4c8c6ab) sign-off's mutants check catches 29 of
       30 and 18 of 20, with no survivor in a folded module, and coverage is 98.9% of lines and
       98.2% of branches.
   * - R22
     - A die height in steps of 8.64 µm, the repeat of the M6 pitch, moves the core area by
       about 14% at this size. At 100,000 cells a 52% core needs a 132.35 µm die, and the
       neighbouring steps give 53.8% (129.60 µm) or 47.2% (138.24 µm, 38,221 µm², 2.3% below
       release 1.1 with a fifth fewer cells). Only the rows and the M4 west and east pins
       depend on the height.
     - serious
     - The die height is a whole multiple of 2.16 µm, the least common multiple of the 0.27 µm
       row, the 0.048 µm M4 pitch and 27 tracks of the chip's M8. The west and east pins stay on
       M4 alone.
     - Floorplan check in CI: height modulo 2.16 µm, width twice the height, starting
       utilization. Chip-level route trial and stack of five at the new pitch.
     - ``make check-floorplan`` holds the height step, the width and the pin layers, and its
       height fault (a die one row taller) fails as it must. Release 2.0's floorplan is
       259.20 µm by 129.60 µm (60 steps) at 52.7%, and the sign-off configuration holds that die
       as a goal on ``die_area_um2``. CI's chip-level route trial passes on it. The stack of five
       needs the final views and has not run at the new pitch.
   * - R23
     - A west region about 60 µm wide for ``u_corrector`` would hold its transport and output
       registers about 200 µm from the FFT pins, so the output would cross the core unregistered,
       against the rule that outputs leave from a register next to their pins. The ``plc_``
       registers meet the same case if the PLC tracker sits west of the classifier.
     - moderate
     - Port registers, the corrector's transport register and the feedthrough registers stay out
       of the unit regions and are placed by the pin script next to their pins.
     - Floorplan check in CI: the distance from each port register to its pin.
     - The floorplan check measures it. On release 2.0's placement run 39 the 230 port
       registers stand within 1.90 µm of their pins and the 35 feedthrough registers within
       0.68 µm of their columns, all outside the unit regions.
   * - R24
     - The unit counts sum to 115,922 cells, not 126,325, because 10,212 synthesis buffers and
       170 top-level cells belong to no unit and the baseline was counted after the scan swap,
       while the aim is judged at synthesis. Reaching 100,000 then takes 22.7% off the units,
       not a fifth.
     - moderate
     - One committed count script on one basis, release 1.0's 126,325 cells with the synthesis
       buffers, with a top-level row so that the rows sum to the total.
     - The count script reproduces 126,325 on release 1.1's commit.
     - ``make cell-kinds`` gives 126,325 cells on release 1.1's netlist, with every unit, the
       top level and the synthesis buffers as rows, and fails on a truncated netlist
       (``cell-kinds-fault``). Release 2.0's RTL gives 91,908 at commit 4c8c6ab.
   * - R25
     - Issuing one row group a cycle was taken to meet 384 / ``CNU_COUNT`` at every count from 4
       to 24. At 23 units the issue alone takes 16 cycles against 16.7, and at 20 units with a
       depth of 4 it takes 20 cycles against 19.2.
     - moderate
     - The bound is stated to fail at 20 to 23 units by issue alone, and the decoder as built
       meets it at 4 and 5 units only.
     - The model's NCP field check at every count from 4 to 24 (``tests/model/ncp_field.py``),
       carried in the pending list.
     - The NCP chapter states that only 4 and 5 units meet the bound. The check meets it at 4
       and 5 units (81 × 4 = 324 and 73 × 5 = 365 cycles against 384) and fails at every count
       from 6 to 24, as the pending list carries.
