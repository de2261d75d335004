# Lesath-SYNC

Lesath-SYNC is the downstream OFDM synchronizer of one DOCSIS 4.0 channel, with PLC and NCP
decode, hardened as one ASAP7 macro (`lesath_sync`) at 1.024 GHz with four SRAM macros. A cable
modem SoC stacks five instances north to south, one per OFDM channel. The corrector removes the
frequency and sampling-rate offsets of the DDC's samples ahead of the FFT, the classifier types
and equalizes the FFT's cells, the pilot engine and loop controller close the frequency and
timing loops, the PLC tracker finds the PLC frame, and the NCP decoder decodes the NCP blocks.
Release 1.1's RTL is commit eb8f548 with five check-node units (`CNU_COUNT` 5) on a die of
278.64 µm by 140.40 µm.

Release 1.1 (commit 5442cd3) is signed off. Release 2.0, the same block with a third fewer
cells on a smaller data-flow floorplan, is in progress on main and not signed off. The targets
table gives release 1.1's figures.

![final cells by unit](runs/final_run31_600.png)

Cells of run 31's final database by unit: corrector blue, loop controller green, pilot engine
orange, classifier red, NCP decoder teal, PLC tracker purple, registers brown, SRAMs dark grey,
top-level cells grey, pins red. `make picture PICTURE_DB=...` wrote `runs/final_run31.png` from
that database, and this copy is scaled to 600 pixels wide with KLayout:

```
printf 'import pya\npya.QImage("runs/final_run31.png").scaledToWidth(600, pya.Qt.SmoothTransformation).convertToFormat(pya.QImage.Format_Indexed8).save("runs/final_run31_600.png")\n' > build/shrink.py
klayout -zz -r build/shrink.py
```

## Targets and results

Figures are those of run 31, release 1.1's `make signoff` from an empty build folder in a clean
clone of commit 2854875, unless a row names another run. Sign-off's recorded figures are in
`runs/signoff.csv`, the own steps in `runs/signoff_run31.txt` and the run history in
`runs/closure.rst`.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock | 1.024 GHz at SS, setup slack >= 0 | +7.1 ps at SS, +31.1 ps at TT, +43.2 ps at FF, in func and shift | met |
| Hold, every corner and mode | >= 0 | +10.2 ps at SS, +6.8 ps at TT, +5.0 ps at FF, in func and shift | met |
| Placed setup WNS | within 5% of the period (-49 ps) | -15.1 ps (runs 8 and 12), -27.9 ps with release 1.1's flow (runs 25 and 28) | met |
| Signal slew and capacitance | Liberty's and the SDC's limits (320 ps, 23.04 fF) | no pin over, worst 279.1 ps at SS and 287.5 ps at FF, 19.16 fF | met |
| Clock pin slew at TT | <= 60 ps | 51.2 ps | met |
| Insertion delay at SS, from the clk pin | <= 350 ps | 345.9 ps latest and 305.1 ps mean (`make clock-tree`), sign-off's clock latency 317.0 ps | met |
| Skew at SS | <= 80 ps | 73.7 ps (`make clock-tree`), sign-off's clock skew 70.7 ps | met |
| Port registers against the mean | within 30 ps | west -15.8 ps, east -20.2 ps, north and south -14.0 ps, sign-off's func port skew 38.9 ps | met |
| DDC-to-FFT latency | <= 24 cycles | 24 cycles | met |
| Throughput | `cells_per_kcycle` >= 200 | 200 | met |
| NCP decode | `ncp_decode_cycles` x units <= 384 | 73 x 5 = 365 | met |
| Check-node units | 4 to 24 | 5 | met |
| Placed cells | about 50,000 estimated, corrected to about 130,000 in the floorplan chapter's Size estimate | 126,325 at synthesis, 132,692 final | met against the corrected estimate |
| Starting utilization | 52% with scan flops | 51.9% | met |
| Outline | rectangle, 2:1, die area <= 39,122 µm2 | die 278.64 x 140.40 µm (39,121 µm2), core 276.48 x 138.24 µm | met |
| Feedthrough pins | north and south at identical offsets | 141 pairs equal (`make check-floorplan`) | met |
| Signal layers | M1 to M7 | routed on M2 to M7, nothing above M7 | met |
| Router and deck | no violation | every ECO round routed clean, sign-off `drc`, `routing` and `lvs` pass | met |
| SLVT share | <= 25% of cells | 2.80% of 132,692 | met |
| Static IR drop | <= 3% per rail | VSS 1.10%, VDD 1.05% at 41.1 mW | met |
| Port timing models | within 10 ps of the block's STA, early and late | 0 of 470 ports over 10 ps in func and 0 of 472 in shift, at SS, TT and FF (worst 0.8 ps in run 24) | met |
| LEF against GDS | the LEF's pins, obstructions and size agree with the GDS | pass, 516 signal pins drawn in metal, marked and labelled, all metal under the obstructions or pins, and the fault target fails as it must | met |
| Stack of five | setup and hold through the models, in func and shift | setup and hold 184.9 and 24.6 ps in func at SS, 318.0 and 15.5 ps in func at FF, 5,365.4 and 24.6 ps in shift at SS, 5,684.5 and 15.5 ps in shift at FF, scan enable 228.9 ps per instance at SS (32 instances per shift period) | met |
| Scan chains | nine chains flush at 100 MHz | 9 of 9 | met |
| Coverage | 90% of lines and branches | sign-off's coverage check passes (98.1% of lines and 97.8% of branches in run 24) | met |
| Mutants | 26 of 30, 14 of 20 | sign-off's mutants check passes (28 of 30 and 17 of 20 in run 24) | met |
| Gate-level bench | passes on both netlists | sign-off's `gatesim`, 22 of 22 items | met |
| Four-state reset run | no unknown output after reset | pass | met |
| Closed-loop model run | converges within 1 ppm | 0.63 ppm worst at 10 ppm and 40 ppm offsets | met |

## Releases

A release is rebuilt from its own commit in a clean clone with the tools below. `make signoff`
runs the whole flow, the full sign-off with `--record`, the views and the own checks (2 h 45 min
in run 31). The release bars then compare the build with the release's recorded figures.

```
git clone REPOSITORY lesath && cd lesath
git checkout 5442cd3
make signoff
signoff run signoff/lesath_sync.toml --release
```

A rebuild of release 1.1 does not always repeat run 31. Its global placement gives one of two
databases at random from the same floorplan, because the scan stitching walked the flops in an
order that followed their handles' addresses. From run 31's outcome the flow repeats run 31
stage for stage (setup -3.5 ps and hold -1.7 ps before the swaps, 32 cells to SLVT). From the
other it takes the path of run 32 and of the build on another machine of the same kind (+3.4 ps,
-2.5 ps, 29 cells), whose ECO rounds ended at setup +6.8 ps and hold +5.0 ps. Placement, the
clock tree and global route repeated from their inputs on one machine, and the machine's vector
units and the thread count did not change the result. Main's flow walks the flops in the
database's order, pins the thread counts in the Makefile and records each stage product's MD5
(`build/signoff_steps/stage_checksums.txt`). The record is `runs/repeatability.rst`.

### Release 1.1

Release 1.1 is commit 5442cd3. It holds the RTL of release 1.0 (commit eb8f548, `CNU_COUNT` 5)
with the flow, constraints and view scripts of commit 2854875, and run 31's figures in
`runs/signoff.csv`. Its changes answer what a chip team meets at its first top-level route and
in scan. The west and east pins are on M4 alone, the abstract's obstructions are clipped at the
pins, the scan enable and test mode are tapped at their north pins, the reset pins' hold is
timed from placement on, the ECO stage runs in rounds on extracted wires with each route in a
session of its own, and the clock tree trim is judged per subtree. The closure record lists each
change with its reason and the run that showed it.

`make signoff` run 31 ran from an empty build folder in a clean clone of commit 2854875 and
ended `SIGNOFF PASS` with 28 checks and 16 of 16 own steps passing, in 2 h 45 min.
`signoff run signoff/lesath_sync.toml --release` then passed with 29 checks in a clean clone of
commit 5442cd3 over the same build. The view checksums, with their write dates blanked, are in
`runs/views_run31.md5` for `make views-compare RECORD=runs/views_run31.md5`. Against release
1.0, hold at SS and TT, insertion, skew, sign-off's port skew, the VDD drop and the SLVT share
are given back within their limits, and their causes were not analysed.

### Release 1.0

Release 1.0 is commit 0d389c1 (`git checkout 0d389c1` in the steps above). It holds the RTL of
commit eb8f548 with `CNU_COUNT` 5, the flow, constraints and sign-off configuration of commit
7af18ab, run 24's figures in `runs/signoff.csv` and the view scripts that add the shift-mode
models. `make signoff` run 24 at commit 7af18ab ended `SIGNOFF PASS` with 28 checks and all 12
steps of `scripts/signoff.sh` passing, and the release bars passed with 29 checks at commit
88cacae and again in a clean clone of commit 0d389c1 over the same build. Run 24 took its stages
up to the ECO round from the build folder by checksum. No `make signoff` has been run from an
empty build folder at this commit, but CI's clean clone at commit 88cacae built synthesis and
global placement byte for byte as run 24 had them. The view checksums are in `runs/views_run24.md5`.

## Open items

One row stands in `signoff/pending`, the model's NCP field check (`ncp_field`,
`tests/model/ncp_field.py`) fails at every `CNU_COUNT` from 6 to 24, because the decode time
misses 384 / `CNU_COUNT` (49 cycles at 8 units). Only 4 and 5 units meet it, and the design is
built at 5. The row is the project's own and does not enter the sign-off's verdict.

Release 2.0's placement in regions met its target in run 39, so its pending row was removed.
Release 2.0's ECO rounds, final database and sign-off are open (below).

Known weaknesses are listed in the unit chapters and in the Verification chapter. Among them:
- `fold_worst`'s third part catches the mutant on the classifier's pending request only through
  a one-cycle reset pulse, which the interface chapter allows but does not promise to reset the
  core. The model and the RTL both take it as a reset, and the run expects that.

- In release 1.1's final database (run 31), the ECO round named its two clock split nets from
  the leaf net with the `/` unescaped (`clknet_2_1_0_u_regs/u_file/words_clk_split17395` and
  `..._17396`). The extraction's reader does not find them (STA-1650), so their 16 register
  clock pins are timed without wire parasitics by the flow and by sign-off. With both nets
  renamed in a copy of the database and its extraction, those pins' clock arrival moved by up
  to +2.0 ps at SS, while the worst slacks at SS and FF and `make clock-tree` did not move.
  Main's ECO round names split and branch nets without the divider. No ECO round of main's flow
  has run yet, so the absence of STA-1650 is not yet seen in a log.
- In the same database the clock tree buffer `clkbuf_4_10_0_u_loop\/work_clk` drives no load.
  The first ECO round's clock branch repeaters leave it so (run 32 on release 1.1's flow). Main's
  ECO round removes buffers without load, and `make clock-tree` fails on a tree cell without load
  (it names that buffer on run 32's round database, and `clock-tree-loadless-fault` fails on a
  planted one).
- Two mutants survive in the all-modules set and three in the control set. The Testbench
  chapter argues why none of them can change an output under the interface's rules.
- Loop updates that mix symbols shorter than 2,024 cycles are specified rather than prevented.
- The SRAM views are typical only, so SRAM-dependent timing, power and drop are estimates.

## Release 2.0

Release 2.0 is in progress on main and not signed off. It is the same block, with every port
cycle for cycle as in release 1.1, so that a chip can take it as a drop-in replacement. Its RTL
is frozen at commit 4c8c6ab, and `signoff/lesath_sync.toml` holds the new die as a goal on
`die_area_um2` (at most 33,593 µm²). The figures below come from that RTL with the flow of
commit f3c68e5: synthesis, bench and logic checks in the main checkout, placement run 39, and
the later stages as the closure record names them. CI's clean clone of f3c68e5 passed all nine
landing steps in 12 min 7 s and rebuilt run 39's global placement byte for byte. Release 1.1's unit counts come from run 32's
synthesis of its RTL, whose total equals run 31's.

| Item | Release 1.1 | Release 2.0 so far | Status |
|---|---|---|---|
| Cells at synthesis, release 1.0's basis (`make cell-kinds`) | 126,325 | 91,908 | aim of 100,000 met |
| Of them synthesis buffers | 10,212 | 1 | |
| Corrector, NCP decoder, pilot engine, loop controller, without buffers | 32,021, 28,627, 26,232, 15,018 | 22,222, 22,409, 22,519, 14,354 | |
| Classifier, registers, PLC tracker, top level, without buffers | 9,204, 2,703, 2,146, 162 | 5,877, 2,415, 1,948, 162 | |
| Bench | 11 runs | 12 runs, the eleven unchanged and `fold_worst`; lock, design, bench, mutants (29 of 30, 18 of 20) and coverage (98.9%, 98.2%) pass in CI's clean clone of f3c68e5 | met on RTL |
| Gate-level and logic checks on the synthesis | pass | `size`, `equiv`, `rtl` (7 of 7) and `gatesim` (24 of 24) pass at 4c8c6ab, with run 37's placed database as the final netlist | met so far |
| Die | 278.64 x 140.40 µm | 259.20 x 129.60 µm (60 steps of 2.16 µm), 52.7% | drawn |
| Units in regions, data-flow order | no regions | seven regions at 43.0% to 64.5% placed density, port registers within 1.90 µm of their pins | `make check-floorplan` passes |
| Setup at SS after placement | -27.9 ps (runs 25 and 28) | -21.2 ps, TNS -0.4 ns (run 39) | met |
| Global routing | no overflow | no overflow, 25.6% of the tracks (run 40) | met |
| Detailed routing | clean | clean, 57 min 33 s on twelve threads (run 40) | met |
| After the first ECO round, extracted | final: setup +7.1 ps at SS, hold +5.0 ps at FF, slew 287.5 ps at FF | setup +7.1 ps, hold +3.5 ps, slew 323.8 ps at FF and 313.1 ps at SS against 320 ps, 1,241 cells swapped to SLVT (run 40) | open: the second round was stopped, no final database |

The cells come from synthesis levers and folds. Synthesis no longer writes ABC's closing buffers
or pass-through buffers, drops the load enables of 1,748 NCP decoder flops that load on every
edge of their own clock gate, and maps the modules with slack for area (`runs/synthesis_levers.rst`).
Storing flops inverted saved 2,536 more cells but fails sign-off's `rtl` check, so it is not
used. The corrector's Farrow filter and NCO, the classifier's equalizer and the pilot engine's
weight square and span sums are folded over the five-cycle slot, with each unit chapter's fold
table giving every candidate, its cycles and the cells it saves.

Placement in the regions closed in three steps, each read off the failing paths
(`runs/closure.rst`, runs 34 to 39). The classifier registers its lookup flag from the channel
enable that the register file will apply next, so the register file's output no longer leads the
equalizer's sum, and it swaps its two coefficient registers in place, so no gate stands ahead
of the equalizer's multipliers. The cell input pins moved beside the classifier, the type-map
pair to the west end of the classifier's region, and the pilot pair to both edges of its column
with a 37.0 µm channel, so that each unit's logic lies in one piece. Setup at SS after placement
went from -128.5 ps to -21.2 ps, and global routing of that floorplan has no overflow.

Run 40 took that placement through the clock tree, routing, the threshold swaps and one ECO
round, whose route stopped twice on DRT-1231 and routed clean in its third session. The ECO log
has no STA-1650, since the clock split nets are now named without the hierarchy divider, and no
clock tree buffer without load was left to remove. The second ECO round was stopped to land
this work, so release 2.0 has no final database, views, stack, power or sign-off run yet. The
slew at FF (323.8 ps against 320 ps) and the hold endpoints under 5 ps are the second round's
work, and release 2.0's `make signoff` from an empty build folder is still to run.

## Tools

| Tool | Used for |
|---|---|
| `signoff` 1.6d, the machine's command | the project's sign-off, which the repository does not contain (only `SIGNOFF PASS` counts) |
| Yosys 0.69 with its slang front end, through OpenROAD-flow-scripts | synthesis |
| OpenROAD | the flow's stages from the floorplan to the final database, and the own checks |
| KLayout 0.30 | GDS stream, pin metal, the layout picture |
| Verilator 5.046 | unit benches and the scan flush |
| Icarus Verilog 13.0 | four-state reset run |
| Python 3.11 with NumPy | reference model, vector generator, own checks |

The ASAP7 PDK and its `fakeram` macros are used as installed with the flow.

## Use

Synthesis uses `THREADS` cores (8). The other stages run on four threads, and detailed routing
and the ECO stage on twelve (`ROUTE_THREADS`), so that results repeat. Every output goes under
`build/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | landing checks: sign-off front end, the flow through global placement, early sign-off and own checks on that database |
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `global-place`, `place` | floorplan with scan swap and power grid, global placement with the response column, scan stitching and port buffers, then repair and detailed placement |
| `make cts` | clock tree with SRAM leaves and trim, scan enable trunk, repair at SS and FF |
| `make global-route`, `route` | global routing with repair, detailed routing with antenna rounds |
| `make eco` | threshold swaps, then ECO rounds on extracted wires until a round finds nothing to repair (at most three) |
| `make final` | fill, final database, netlist, DEF, SPEF and the GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, late and early Liberty at SS, TT and FF in func and shift, netlist, SPEF, SDC by mode |
| `make signoff` | every stage, the full sign-off and the own checks (`scripts/signoff.sh`) |
| `make check-floorplan`, `clock-tree`, `scan-flush`, `slvt-share`, `liberty-check`, `stack`, `lef-gds-check`, `chip-trial`, and `make -C tests/xcheck xcheck` | the own checks |
| `make views-record`, `views-compare RECORD=...` | view checksums with their dates blanked, and a comparison with a release |
| `make early` | `signoff run --early` on the placed database |
| `python3 tests/cases/generate.py` | regenerate the bench vectors |
| `make vectors-check` | regenerate every run from the model in a scratch folder and compare it with the committed folders |
| `make cell-kinds` | cells of the synthesized netlist by unit and kind, on release 1.0's basis |

Each own check has a `-fault` target that plants a bad input and passes only when the check
fails on it. The Integration chapter says how a chip reads the views.
