# Lesath-SYNC

Lesath-SYNC is the downstream OFDM synchronizer of one DOCSIS 4.0 channel, with PLC and NCP
decode, hardened as one ASAP7 macro (`lesath_sync`) at 1.024 GHz with four SRAM macros. A cable
modem SoC stacks five instances north to south, one per OFDM channel. The corrector removes the
frequency and sampling-rate offsets of the DDC's samples ahead of the FFT, the classifier types
and equalizes the FFT's cells, the pilot engine and loop controller close the frequency and
timing loops, the PLC tracker finds the PLC frame, and the NCP decoder decodes the NCP blocks.

![final cells by unit](runs/final_run31.png)

Final cells by unit (corrector blue, loop controller green, pilot engine orange, classifier red,
NCP decoder teal, PLC tracker purple, registers brown, SRAMs dark grey, top-level cells such as
the clock tree and repair buffers grey, pins red), from the final database of run 31, release
1.1's `make signoff` run at commit 2854875 (RTL of commit eb8f548; `make picture PICTURE_DB=...`).
Release 1.0's run 24 is `runs/final_run24.png`, run 28's `runs/final_run28.png` and run 11's
`runs/route_final.png`.

Release 1.1 is signed off: `make signoff` run 31, from an empty build folder in a clean clone of
commit 2854875, ended `SIGNOFF PASS` with 28 checks and all 16 of its own steps passing (the
chip-level route trial, the clock tree check at 345.9 ps insertion and 73.7 ps skew, the LEF
against GDS check, the Liberty check, the stack of five, the views and their record, the scan
flush among them) in 2 h 45 min, and `signoff run --release` passed with 29 checks in a clean
clone of commit 5442cd3 (the records commit: run 31's `runs/signoff.csv`) over the same build.
Release 1.1 is commit 5442cd3 (section below). Release 1.0 stays rebuildable from commit 0d389c1.
The table below gives run 31's figures where it names run 31, and release 1.0's (run 24)
otherwise.

Release 1.0 is signed off: `make signoff` run 24 at commit 7af18ab ends `SIGNOFF PASS` (28
checks pass, none open), and all 12 steps of `scripts/signoff.sh` pass with it, every own check
included (clock tree, Liberty models, stack of five, LEF against GDS, scan flush and the rest).
Every slack item is met at SS, TT and FF in both modes (setup +5.5 ps, hold +5.0 ps), with no
slew or capacitance miss. `signoff run --release` passes on the same build, and release 1.0 is
commit 0d389c1 (below). One own model check stays listed in `signoff/pending`: the
NCP field check fails above five check-node units, and the design is built at five. Run 11 had
first taken the design to a routed GDS, whose sign-off failed on slack, clock pin slew and
signal slew; the closure rebuild (runs 12 to 24, `runs/closure.rst`) fixed those misses where
they arose.

## Targets and results

Recorded sign-off figures (`runs/signoff.csv`) come from `make signoff` run 31, release 1.1's
release run: the full `signoff run signoff/lesath_sync.toml --record` on the final database
that the flow built from an empty build folder at commit 2854875, with the own checks beside it
(`runs/signoff_run31.txt`). Rows that name run 24 give release 1.0's figures. The run's steps and figures are
in `runs/closure.rst`, with an excerpt of its report in `runs/signoff_run24.txt`. Other figures
name their run: runs 13, 14 and 18 on placement or global-route estimates, run 17 on its routed
database, runs 21 to 23 from the sign-off runs before it. Bench figures come from the sign-off's bench. The RTL is that of
commit eb8f548 throughout, with `CNU_COUNT` 5.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, SS | 1.024 GHz, setup slack >= 0 | run 31: +7.1 ps at SS (TT +31.1, FF +43.2) in both modes; run 24 (1.0): +5.5 ps; run 11: -15.4 ps | met |
| Hold, every corner and mode | >= 0 | run 31: SS +10.2 ps, TT +6.8 ps, FF +5.0 ps in func and shift; run 24 (1.0): SS +11.5, TT +9.2, FF +5.0; run 21: shift -49.9 ps (`rst_n`) | met |
| Placed setup WNS | within 5% of the period (-49 ps) | -15.1 ps (runs 8 and 12) | met |
| Signal slew | Liberty's and the SDC's limits (320 ps, 23.04 fF) | run 31: no pin over, worst 279.1 ps at SS and 287.5 ps at FF, 19.16 fF; run 24 (1.0): 299.0 and 313.2 ps; run 23: 3 pins over | met |
| Clock pin slew at TT | <= 60 ps | run 31: 51.2 ps worst in sign-off; run 24 (1.0): 55.3 ps; run 11: 85.9 ps at 42 pins | met |
| Insertion delay at SS, from the clk pin | <= 350 ps | run 31: 345.9 ps latest, 305.1 ps mean (`make clock-tree` on the final database); sign-off's clock latency 317.0 ps; run 24 (1.0): 344.6 ps; run 28: 368.1 ps | met |
| Skew at SS | <= 80 ps | run 31: 73.7 ps (own check); sign-off's clock_skew 70.7 ps; run 24 (1.0): 71.4 ps | met |
| Port registers against the mean | within 30 ps | run 31: west -15.8 ps, east -20.2 ps, north and south -14.0 ps; sign-off's func port skew 38.9 ps; run 24 (1.0): west +15.3, east -21.2 | met |
| DDC-to-FFT latency | <= 24 cycles | 24 cycles | met |
| Throughput | `cells_per_kcycle` >= 200 | 200 | met |
| NCP decode | `ncp_decode_cycles` x units <= 384 | 73 x 5 = 365 | met |
| Check-node units | 4 to 24 | 5 | met |
| Placed cells | about 50,000 estimated; corrected estimate about 130,000 (`doc/floorplan.rst`) | 126,325 at synthesis, 132,678 final (run 24) | met against the corrected estimate |
| Starting utilization | 52% with scan flops | 51.9% | met |
| Outline | rectangle, 2:1; die area <= 39,122 um2 | die 278.64 x 140.40 um (39,121 um2), core 276.48 x 138.24 um | met |
| Feedthrough pins | north and south at identical offsets | 141 pairs equal (`make check-floorplan`) | met |
| Signal layers | M1 to M7 | routed on M2 to M7 (484 um on M7), nothing above M7 (run 24) | met |
| Router and deck | no violation | run 24: the round's route ended with 0 violations; sign-off `drc`, `routing`, `lvs` pass | met |
| SLVT share | <= 25% of cells | 2.80% of 132,692 (run 31); 2.74% of 132,678 (run 24) | met |
| Static IR drop | <= 3% per rail | run 31: VSS 1.10%, VDD 1.05% at 41.1 mW; run 24 (1.0): VSS 1.16%, VDD 0.77% at 41.0 mW | met |
| Port timing models | within 10 ps of the block's STA, early and late | 0 of 470 ports over 10 ps at SS, TT and FF in func and 0 of 472 in shift, worst 0.8 ps (run 24's final database) | met |
| LEF against GDS | the LEF's pins, obstructions and size agree with the GDS | pass on run 24's GDS and abstract (516 signal pins drawn in metal, marked and labelled, all metal under the obstructions or pins); its fault target fails as it must | met |
| Stack of five | setup and hold through the models, in func and shift | run 31: func SS setup 184.9 ps, hold 24.6 ps; func FF 318.0, 15.5 ps; shift SS 5,365.4, 24.6 ps; shift FF 5,684.5, 15.5 ps; scan enable 228.9 ps per instance at SS (32 instances per shift period); run 24 (1.0): func SS 137.0, 24.1 ps | met |
| Scan chains | nine chains flush at 100 MHz | 9 of 9 (run 24) | met |
| Coverage | 90% of lines and branches | 98.1% lines, 97.8% branches (run 24's sign-off) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | met |
| Gate-level bench | passes on both netlists | sign-off `gatesim` 22 of 22 items (run 24) | met |
| Four-state reset run | no unknown output after reset | pass | met |
| Closed-loop model run | converges within 1 ppm | 0.63 ppm worst at 10 ppm and 40 ppm offsets | met |

## Release 1.0

Release 1.0 is commit 0d389c1: RTL of commit eb8f548 with `CNU_COUNT` 5, the flow, constraints
and sign-off configuration of commit 7af18ab, the figures of its sign-off run recorded in
`runs/signoff.csv` (commit 88cacae), and the view scripts that add the shift-mode models.
Commits after it change only the docs, the run records and the layout picture.

- Sign-off run: `make signoff` run 24 at commit 7af18ab, `SIGNOFF PASS` with 28 checks and 12 of
  12 steps of `scripts/signoff.sh` passing (`runs/signoff_run24.txt`, `runs/closure.rst`). It ran
  in a checkout with no local change. The stages up to the ECO round were not run again in it:
  make took them from the build folder, since the checksums of their inputs equal those of the
  commit. No `make signoff` has been run from an empty build folder on this commit (about five
  hours). CI's clean clone at commit 88cacae built synthesis and global placement from an empty
  folder, and its netlist and global-placement database came out byte for byte equal to the ones
  that run 24's stages were built on.
- Release bars: `signoff run signoff/lesath_sync.toml --release` on the same build gave
  `SIGNOFF PASS` with 29 checks (the 28 above and `record`, every figure within 2% of
  `runs/signoff.csv`) at commit 88cacae, and again `SIGNOFF PASS` with 29 checks at commit
  0d389c1, in a clean clone of that commit over the same build folder.
- Hand-off views: `make views` writes them from the final database into `build/views/`: the GDS
  (`lesath_sync.gds`, block pins drawn in metal), the abstract (`lesath_sync.lef`), late and
  early Liberty at SS, TT and FF in func (`lesath_sync_<corner>_late.lib`, `_early.lib`) and in
  shift (`lesath_sync_<corner>_shift_late.lib`, `_shift_early.lib`), each pair with the mean
  clock arrival of its corner (`.clocks`), the final netlist (`lesath_sync.v`), SPEF per corner
  and SDC by mode (`lesath_sync_func.sdc`, `lesath_sync_shift.sdc`). On run 24's final database
  they were written with the scripts of commit 0d389c1; their checksums are in
  `runs/views_run24.md5`, and the Liberty check and the stack of five pass on them in both
  modes. `doc/integration.rst` says how a chip reads them.

## Release 1.1

Release 1.1 is commit 5442cd3: the RTL of release 1.0 (commit eb8f548, `CNU_COUNT` 5) with the
flow, constraints and view scripts of commit 2854875, changed for what a chip team meets at its
first top-level route and in scan, and run 31's figures in `runs/signoff.csv`. Release 1.0 is
rebuilt from commit 0d389c1.

- Sign-off run: `make signoff` run 31 from an empty build folder in a clean clone of commit
  2854875, `SIGNOFF PASS` with 28 checks and 16 of 16 own steps passing, in 2 h 45 min: flow
  8,300 s (synthesis 223 s, floorplan 11, global placement 121, placement 86, clock tree 486,
  global route 362, detailed route 2,229, swaps 361, ECO stage 4,360 in three rounds: round 1
  routed in its second session after DRT-1231, round 2 in its first, round 3 found nothing to
  repair; final 61 s) and the steps 1,605 s (`runs/signoff_run31.txt`).
- Release bars: `signoff run signoff/lesath_sync.toml --release` over run 31's build, in a clean
  clone of commit 5442cd3, `SIGNOFF PASS` with 29 checks (every recorded figure within its bar).
- Views: `runs/views_run31.md5` (dates blanked, `make views-compare` reads it).
- Against release 1.0 (run 24): better setup at SS, TT and FF (+7.1, +31.1, +43.2 ps), signal
  slew (279.1 / 287.5 ps), clock pin slew (51.2 ps), VSS drop (1.10%) and the stack's func
  slacks; hold at FF kept (+5.0 ps). Given back, each within its limit: hold at SS (+10.2 against
  +11.5 ps) and TT (+6.8 against +9.2 ps), insertion (345.9 against 344.6 ps), the own skew
  figure (73.7 against 71.4 ps), sign-off's port skew (38.9 ps), the VDD drop (1.05% against
  0.77%) and the SLVT share (2.80% against 2.74%). Their causes were not analysed in run 31.
- Weakness found on run 31's final database: the ECO round's two clock split nets are named
  from the leaf net with its `/` unescaped (`clknet_2_1_0_u_regs/u_file/words_clk_split17395`,
  `..._17396`), so the extraction's reader does not find them (STA-1650), and their 16 register
  clock pins are timed without wire parasitics by the flow and by sign-off. Renaming both nets
  in a copy of the database and its extraction and timing again (a probe, not committed) moves
  those pins' clock arrival by up to +2.0 ps at SS, leaves the worst setup and hold slack at SS
  and FF unchanged (+7.1 / +10.2 ps SS, +43.2 / +5.0 ps FF) and `make clock-tree` unchanged
  (345.9 ps). A further CTS buffer, `clkbuf_4_10_0_u_loop\/work_clk`, drives no load. Both are
  open for the flow (`flow/eco_insert.tcl` names the split net).

| Change against 1.0 | Reason | State (run named) |
|---|---|---|
| West and east pins on M4 alone (`flow/settings.tcl`) | the chip-level route trial found no access point (DRT-0073) on 1.0's M6 pins in channels 1 to 3, which the 140.40 µm stacking pitch puts 0.016 to 0.032 µm off the chip's 0.064 µm M6 tracks | run 26: the trial passes on the final abstract in 72 s (0 router violations, 1,452 nets, 564 feedthrough pairs abutted with no wire); 1.0's pin plan fails it (`runs/chip_trial_run25.txt`) |
| Abstract obstructions clipped to the outline and cut back by 0.072 µm beside the signal pins, with the layout's metal in those gaps kept covered (`scripts/abstract_pins.py`) | a router that holds a macro's obstruction against its own pins could not reach them; run 26's abstract left a wire on the track beside an M5 pin free, which `make lef-gds-check` found | run 26: `lef-gds-check` failed on that wire; with the metal kept covered it passes on run 26's views (by hand, commit a6f05d4) |
| Chip-level route trial `make chip-trial`, fault `chip-trial-fault` | item of the integration chapter | in `make signoff` and CI; passes on run 26's final abstract, the fault fails on its off-track pin |
| `scan_en_s` and `test_mode_s` tapped at their north pins, the scan enable port's net kept from repair | `scan_en_s` left each instance at the end of a forty-buffer chain, 1.42 to 1.50 ns after `scan_en_n` at SS | run 26's models: 226.3 ps per instance at SS and 126.6 ps at FF, so one shift period carries 32 instances; shift setup at channel 4 6,210.3 ps at SS (1.0: 307.5 ps); sign-off's shift hold at FF missed by 0.5 ps on `scan_en_n` to `scan_en_s`, which the ECO round's delay cells now reach (output ports were skipped) |
| Reset pins' hold timed by the flow's constraints from placement on; the ECO round's override removed | the flow's constraints cut the reset pins' hold as func does, so no stage before the ECO round repaired the hold that shift's sign-off checks (run 21: -49.9 ps) | done; no reset path among run 26's hold misses |
| ECO round judges slew and capacitance on the extraction and reports each corner's worst | run 24 ended at 313.2 ps at FF against 320 ps, judged on estimates | run 26: worst slew 279.8 ps at SS (12.6% margin) and 286.0 ps at FF (10.6%) on the round's own extraction |
| ECO routing in sessions of its own, with a new session from the pre-route database on DRT-1231 (`flow/eco_stage.sh`, `flow/eco_finish.tcl`) | run 25's round stopped on DRT-1231 and its retry in the same session did not converge | run 26: the first session stopped on the same pin, the second routed clean in 12 min 35 s |
| ECO stage in rounds until one finds nothing to repair (at most three); hold delay cells for output ports; swaps to 7 ps of setup | run 26 ended at +1.5 ps of hold at FF (the round's hold cells judged on estimates before routing), -0.5 ps on `scan_en_s`, and +4.7 ps of setup (1.0: +5.5 ps) | run 28: three rounds (221, 13 and 1 cells), each routed in its first session; sign-off setup +7.6 ps at SS, hold +5.0 ps at FF |
| Clock tree trim judged per subtree from the root down, with trim buffers of its own for a register far ahead of its leaf (`flow/cts.tcl`) | run 26's tree stacked seven trim buffers ahead of one register: 393.8 ps insertion and 120.2 ps skew at SS (limits 350 ps and 80 ps) | run 28: skew 74.2 ps (passes); insertion 368.1 ps still over 350 ps, at a register that the ECO round's clock split put behind a buffer on the leaf that carries both `u_pilot` SRAM clock pins; run 31 passes (next row) |
| Each SRAM clock pin on a leaf of its own; the latest branches pulled in by taking out the tree builder's delay buffers before the trim (`flow/cts.tcl`, commit f45e95c) | run 28's SRAM leaf was split by the ECO round (368.1 ps), and the balancer had padded the NCO and other gated branches past the branch it balanced to | run 29: 6 delay buffers out, trim buffers 694 (run 28: 1,562); `make clock-tree` on the first ECO round's extraction passes at 346.8 ps, mean 305.5 ps, skew 74.2 ps; run 31's final database: 345.9 ps, skew 73.7 ps (passes) |
| ECO round takes setup under 6 ps on the extraction: a repeater on a long wire or a stronger driver (`flow/eco_insert.tcl`, commit 8ebc163) | run 29's first round rerouted the APB write-data feedthrough net of a register it gave a hold cell, 13.1 to 21.5 fF, and setup fell from +7.0 to -11.7 ps; no round looked at setup | run 30 (run 29's folder continued): the second round put a repeater on that wire and routed clean; on its extraction setup +6.8 ps at SS, hold +5.0 ps, slew 281.7 / 288.1 ps at SS / FF, and `make clock-tree` passes at 346.8 ps; in run 31 no round fell under 6 ps of setup (final +7.1 ps) |
| View checksums with the dates blanked (`make views-record`, `views-compare`, `views-compare-fault`) | `runs/views_run24.md5` held plain checksums of a GDS and SPEF files that carry their write date | passed on run 26's views (record, and the fault that must fail) |
| `make signoff` reports each stage's wall time; `make feedthrough-delays` | record of the release run | run 26's stage times in `runs/run26_preview.txt` |

Run 25 (`make signoff` from an empty build folder, moved forward from commit 34e88d1 to ea939f4)
stopped in the ECO round on DRT-1231. Run 26 continued its build folder at commit 8a1d5e1 with
the ECO stage in sessions of its own and reached the final database; its findings, with the
excerpts, are in `runs/closure.rst` and `runs/run26_preview.txt`. Run 28 is `make signoff` from
an empty build folder in a clean clone of commit a6f05d4, not moved forward: the flow took
2 h 36 min to the final database (detailed route 42 min, ECO stage 82 min) and the steps 29 min.
Sign-off: `SIGNOFF PASS` with 28 checks; setup +7.6 ps at SS (TT +28.5, FF +41.2), hold +5.0 ps
at FF (SS +10.6, TT +8.4), worst signal slew 278.4 ps at SS and 282.3 ps at FF, clock pin slew
57.6 ps at TT, static drop VSS 1.12% and VDD 0.98% at 41.2 mW, 133,791 cells with 3.30% SLVT.
Own steps: 15 of 16 pass (the chip-level trial on the final abstract, the LEF against GDS check,
the Liberty check, the stack, the views and their record, the scan flush among them);
`make clock-tree` fails on insertion (368.1 ps; skew 74.2 ps passes). Against release 1.0, run 28
betters setup at SS, the signal slew and the VSS drop, keeps hold at FF, and gives back setup at
TT and FF, hold at SS and TT (under 1.6 ps each), the VDD drop, clock pin slew and insertion
(`runs/closure.rst`). The scan enable steps 364.0 ps per instance at SS, so one shift period
carries 20 instances. Records: `runs/signoff_run28.txt`, `runs/signoff_run28.csv` (its
`--record` figures; `runs/signoff.csv` stays release 1.0's), `runs/views_run28.md5`. Run 29
(`make signoff` from an empty build folder at f45e95c) was stopped in its second ECO round, and
run 30 continues its folder at 8ebc163 (`runs/closure.rst`).

## Status

The RTL, the reference model, the testbench and the constraints are complete at full size, and
the bench passes in all eleven runs on the RTL. The flow runs from synthesis through the
floorplan, placement with the scan chains, the clock tree, global and detailed routing, an ECO
stage on extracted wires and fill to a GDS (`make final`). RTL freeze stands at commit eb8f548
with the die of 278.64 µm by 140.40 µm (39,121 µm2), which the locked limits now hold as a goal.

What the closure rebuild changed, each at its cause (`runs/closure.rst`):

- The flow's constraints cut only setup from `scan_en_n`, so hold repair sees the shift paths,
  and four delay cells on the scan enable trunk take the worst hold from the port from
  -173.5 ps to +28.5 ps before repair.
- The leaf trim buffers sit ahead of the leaf drivers, so the leaves keep their slew. Eight
  clock pins in the register file were over 60 ps at TT on the estimates of run 14, and none is
  on the extraction of run 17 (worst 55.3 ps).
- Detailed routing and the ECO stage now run on `ROUTE_THREADS` (12). The stage scripts had set
  their own default of four over make's `-threads`, which made runs 15 and 16 take three times
  as long. Run 17 routed in 1 h 39 min with no router or antenna violation.
- Insertion is counted from the `clk` pin, with the model driver's 33.9 ps taken off, as the
  requirement counts it. The latest sink is 369.4 ps on estimates. The tree builder's latency
  balancer gives some gated subtrees up to five root buffers and overshoots by up to 60 ps.
  Three attempts did not bring it under 350 ps on the estimates: the gates moved to their
  loads, every balancing buffer removed (357.9 ps, skew 120.7 ps), and in run 18 the balancer's
  derate option (which this build of the tree builder does not read) and a pass that removes
  the balancing buffers over the latest unbuffered sink (350.7 ps, skew 67.1 ps, on a copy of
  the tree stage, not in the flow). On the extraction of the routed tree the latest sink is
  344.6 ps, within the limit, with 71.4 ps of skew (runs 17 to 24).
- The ECO stage repairs the routed database on its extraction in two stages. Threshold swaps
  (`flow/eco.tcl`) take setup, and a round of new cells (`flow/eco_round.tcl`,
  `flow/eco_insert.tcl`, `flow/eco_clock.tcl`) takes clock branches and clock pins, slew and
  hold, with incremental legalization and routing. The extraction runs in a session of its own,
  since `extract_parasitics` rewrites the block's wires and drops the router's patches. On run
  17's database the swaps took setup from -8.9 ps to +5.5 ps with 99 cells moved to SLVT. The
  round's route held 425 spacing markers in run 20, between the clock tree's double-spacing nets
  (their non-default rule) and the supply rails; with the rules taken off before routing, which
  sign-off does not apply either, it ended clean in four passes in runs 22 to 24. A pin without
  access point (`DRT-1231`) that stopped earlier tries is cleared by taking its net's wires off
  and routing again. The round's hold repair judges on the resizer's estimates, which put the
  SRAM data pins 10 ps better than the extraction (run 22: -2.3 ps at FF); it now runs its
  delay-cell pass again on the extraction read anew (runs 23 and 24: +5.0 ps). Those delay
  cells were placed at their endpoint instance's origin, 44 to 95 µm from an SRAM's pins, which
  left three slew pins in run 23; they now go to the pin, 3.3 to 3.6 µm from it, and drive it at
  106 to 111 ps at SS (run 24).
- The west port registers sat 34.3 ps after the mean because their two leaves hang 80 µm off
  their level-four buffer. A repeater on that net (run 22) took the leaves' slew from 95 to
  27 ps but the registers only to +31.2 ps, since it adds a stage. The round now feeds the
  repeater from the parent tree net, so the branch keeps the tree's depth: +15.3 ps in runs 23 and 24.
- Sign-off's shift mode times `rst_n` with a zero minimum input delay, while the flow's
  constraints time the reset pins as func does, with no hold check, so hold repair never saw
  `rst_n` to the reset synchronizer (-49.9 ps in run 21). The ECO round times the reset pins for
  hold as shift does (`unset_path_exceptions -hold`), which met it in runs 22 to 24. Moving
  the check into the flow's constraints, where the cut arises, takes the rebuild back to global
  placement and is not yet done.
- The GDS draws each block pin on its metal as well as on the pin datatype (`flow/pin_metal.py`),
  since the stream put pins on the pin datatype only and the router's access wires end short of
  the die edge, so abutted instances would not have connected. `make lef-gds-check` compares
  the LEF with the GDS and passes on run 24's GDS; the GDS as streamed fails it on every pin.
- The Liberty models are now late and early pairs per corner with derated checks, and pass the
  Liberty check on run 24's final database (worst 0.8 ps), with a second set for scan shift.
  The stack of five is timed on virtual clocks that follow the models' clock arrival and passes
  at SS and FF in func and in shift on those models.
- The closed-loop ripple is closed by typing only pilots within 0.29 of the FFT size for
  tracking, the loop controller's reads for symbols shorter than an update are specified and
  modelled, and a wait-state check on `PRDATA` kills one more mutant.
- CI runs the flow through global placement only, in two lanes: the sign-off front end beside
  synthesis and global placement, then the early sign-off beside the own checks. In a clean
  clone with an empty HOME the landing checks passed 7 of 7 steps in 18 min 50 s at commit
  5f3cfa7 beside the ECO swap stage, in 26 min 31 s at commit f1c340f beside the ECO round's
  detailed route on twelve threads, and in 26 min 21 s at commit 8865ca2 with the machine
  otherwise idle, in 25 min 18 s at commit 9b3777f, in 34 min 44 s at commit 88cacae beside
  the release run of sign-off and the views, and in 34 min 43 s at commit 0d389c1 beside the
  second release run. CI's netlist and global-placement database at commit 88cacae were byte
  for byte those of the build folder. CI now has an eighth step, the chip-level route trial and
  its fault on the global placement database's abstract; a clean-clone run with an empty HOME
  passed 8 of 8 in 13 min 5 s at commit ea939f4 and in 13 min 7 s at commit 3a03c74 (the first,
  at commit f738d7b, failed the trial on the unclipped obstruction, which led to the clip), and
  with release 1.1's run-28 flow in 13 min 34 s at commit 78547f3 and in 12 min 36 s at commit
  99c1085 (the abstract written without a layout on the global placement database). Later
  commits change only the docs and the run records.

What stays listed in `signoff/pending`: the NCP field check of the model
(`tests/model/ncp_field.py`) fails at every `CNU_COUNT` from 6 to 24, since the decode time
misses 384 / `CNU_COUNT`; only 4 and 5 units meet it, and the design is built at 5. It is the
project's own row and does not enter the sign-off's verdict. Release 1.1's clock insertion row
(`clock_insertion_1_1`) was taken out after run 31's final database passed `make clock-tree` at
345.9 ps (run 28: 368.1 ps).

The project's own checks and where they last ran:

| Check | Result |
|---|---|
| Floorplan and scan targets (`make check-floorplan`) | pass on run 24's final database |
| Clock tree (`make clock-tree`) | pass on run 24's final database: latest 344.6 ps, mean 299.9 ps, skew 71.4 ps, port registers within 21.5 ps of the mean (west +15.3 ps) |
| Clock insertion fault (`make clock-tree-insertion-fault`) | fails on the planted delay as it must: `FAIL insertion 508.2 ps over 350 ps` on a copy of run 24's final database |
| Scan flush (`make scan-flush DB=...`) | pass on run 24: 9 of 9 chains |
| SLVT share (`make slvt-share`) | pass on run 24: 2.74% of 132,678 cells |
| LEF against GDS (`make lef-gds-check`) | pass on run 24's GDS and abstract; the fault target fails on the moved pin as it must |
| Liberty models (`make liberty-check`) | pass on run 24's final database: 0 of 470 ports over 10 ps at SS, TT and FF in func, 0 of 472 in shift, worst 0.8 ps |
| Stack of five (`make stack`) | pass on run 24's models in func and shift: worst hold 24.1 ps at SS and 13.2 ps at FF; worst shift setup 307.5 ps at SS, on the scan enable of channel 4 |
| Estimate against extraction (`make rc-correlation`) | run on run 17's routed database: the platform's RC overstates the extraction (median net capacitance 1.80 times on the guides, 1.01 times on the routed lengths), so the flow's per-layer RC is unchanged |
| Four-state reset run (`make -C tests/xcheck xcheck`) | pass (RTL, in run 24's sign-off steps) |

`make signoff` runs the whole flow, then the full sign-off with `--record` beside the views and
the own checks, and the scan flush alone at the end. Run 24 (commit 7af18ab) passed its 12 steps
in 44 minutes after the 7-minute final stage, with the sign-off at `SIGNOFF PASS`; run 23
(commit 7915bb6) ended `SIGNOFF OPEN` on three slew pins, and run 22 (commit 518ff6d) failed
the sign-off on hold at FF and the clock tree check.

Known weaknesses are listed in the unit chapters and in `doc/verification.rst`. Among them, two
mutants survive in the all-modules set and three in the control set, and the testbench chapter
argues why none of them can change an output under the interface's rules; loop updates that
mix symbols shorter than 2,024 cycles are specified rather than prevented; the SRAM views are
typical only, so SRAM-dependent timing, power and drop are estimates. Release 1.0 (run 24) has
these weaknesses, which release 1.1's changes address but which no final database of 1.1 has
yet shown gone: the ECO round's slew repair judged on the resizer's estimates (run 24's worst
slew at FF is 313.2 ps against 320 ps); the reset pins' hold check kept by the ECO round rather
than by the flow's constraints; west and east pins on M6 that a chip's router cannot reach in
channels 1 to 3 of the column (the chip-level route trial fails on them); the scan enable
leaving each instance at the far end of its repeater chain, 1.42 to 1.50 ns after it enters at
SS, so a stack of five meets shift setup at the bottom instance by 307.5 ps and a sixth instance
would not (`doc/integration.rst`). Run 28 of release 1.1 shows these gone (slew 282.3 ps at FF,
the trial passing on the final abstract, 20 instances per shift period at SS), and its own open
item is the clock insertion delay (`runs/closure.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the package `lesath_pkg` |
| `model/` | bit-exact Python reference model, one file per unit and the block model |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `tests/cases/` | bench vectors written by `tests/cases/generate.py` |
| `tests/unit/` | unit benches of each unit against its model |
| `tests/model/` | the model's own tests (closed loop, NCP field) |
| `tests/xcheck/` | four-state reset run in Icarus |
| `tests/scan/` | scan flush testbench |
| `flow/` | synthesis settings, constraints by mode, and the stages from floorplan to GDS |
| `mk/` | make targets of the scan flush, the hand-off views, the Liberty check and the stack |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, the feed-point generator, the CI and sign-off scripts |
| `doc/` | specification in reStructuredText: interface, units, floorplan and clocking, integration, verification, review |
| `runs/` | run table and run records |

## Tools

The flow uses OpenROAD-flow-scripts for synthesis (Yosys with its slang front end), OpenROAD for
the project's own Tcl stages, KLayout to stream the GDS, Verilator and Icarus Verilog for
simulation, Python 3 with NumPy for the model, and the ASAP7 PDK with its `fakeram` macros as
installed with the flow. Sign-off is the machine's `signoff` command, which the project needs
and does not contain. Only `SIGNOFF PASS` from it counts as signed off.

## Use

The flow runs at eight threads (`THREADS`), and detailed routing at twelve (`ROUTE_THREADS`),
so that results repeat.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command) |
| `make synth` | synthesis at the slow corner |
| `make floorplan` | floorplan, scan swap, power grid |
| `make global-place` | global placement, response column, scan stitching, port buffers |
| `make place` | repair and detailed placement |
| `make cts` | clock gates at their loads, clock tree, SRAM clock pins on the register tree, trim by subtree and by register, scan enable trunk, repair at SS and FF |
| `make global-route` | global routing, repair on its wires, antenna repair |
| `make route` | detailed routing with antenna rounds |
| `make eco` | threshold swaps for setup, then rounds of new cells (clock branch repeaters, clock splits, slew, hold) on extracted wires at SS, TT and FF, each routed in sessions of its own, until a round finds nothing to repair (at most three; `flow/eco_stage.sh`) |
| `make final` | fill, final database, netlist, DEF, SPEF and the GDS |
| `make views` | hand-off views: late and early Liberty at SS, TT and FF in func and shift, LEF, netlist, SPEF, SDC by mode, GDS |
| `make signoff` | every result, the full sign-off and the own checks (`scripts/signoff.sh`) |
| `make check-floorplan` | floorplan and scan targets |
| `make clock-tree` | insertion delay from the clk pin, skew and port registers at SS |
| `make rc-correlation` | per-layer fit of the extraction against the flow's wire estimate |
| `make scan-flush` | a pattern through all nine scan chains at 100 MHz |
| `make liberty-check` | Liberty port timing against the database's own STA |
| `make stack` | five abutted instances timed through the models |
| `make chip-trial` | chip-level route trial: five abutted instances of the abstract routed to ports on every pin the chip connects, with the chip's M8 straps |
| `make feedthrough-delays` | the delay of every feedthrough arc at SS and FF (`FEED_DB` names the database) |
| `make views-record` | checksums of the views with their write dates blanked (`build/views/views.md5`) |
| `make views-compare RECORD=...` | the views against a recorded release |
| `make slvt-share` | SLVT share of the placed cells |
| `make early` | `signoff run --early` on the placed database (`CHECK_DB` names another) |
| `python3 tests/cases/generate.py` | regenerate the bench vectors |
| `signoff run signoff/lesath_sync.toml --only design,bench` | the bench under sign-off |

Each own check has a `-fault` target that plants a bad input and passes only when the check
fails on it.
