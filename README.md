# Lesath-SYNC

Lesath-SYNC is the downstream OFDM synchronizer of one DOCSIS 4.0 channel, with PLC and NCP
decode, hardened as one ASAP7 macro (`lesath_sync`) at 1.024 GHz with four SRAM macros. A cable
modem SoC stacks five instances north to south, one per OFDM channel. The corrector removes the
frequency and sampling-rate offsets of the DDC's samples ahead of the FFT, the classifier types
and equalizes the FFT's cells, the pilot engine and loop controller close the frequency and
timing loops, the PLC tracker finds the PLC frame, and the NCP decoder decodes the NCP blocks.

![final cells by unit](runs/final_run21.png)

Final cells by unit (corrector blue, loop controller green, pilot engine orange, classifier red,
NCP decoder teal, PLC tracker purple, registers brown, SRAMs dark grey, top-level cells such as
the clock tree and repair buffers grey, pins red), from the final database of run 21: the
closure rebuild's routed database (run 17) after the ECO stage's threshold swaps (run 19),
filled by the final stage run by hand (RTL of commit eb8f548, flow of commit 468f76a;
`make picture PICTURE_DB=...`). Run 11's picture is `runs/route_final.png`.

The design is not signed off. Run 11 took it to a routed, filled GDS, and its full sign-off
failed on timing slack, clock pin slew and signal slew. The closure rebuild (runs 12 to 21,
`runs/closure.rst`) puts the fixes for those misses into the flow. Its detailed routing (run 17)
ended with no router or antenna violation, and the ECO stage's threshold swaps (run 19) took
setup at SS from -8.9 ps to +5.5 ps. The ECO round of new cells (run 20) has not yet ended
clean: its incremental detailed route stops at 425 spacing markers, most of them on the clock
tree's double-spacing nets. A full sign-off of the swapped database, taken through the final
stage by hand (run 21, not a `make signoff` run), passed 25 checks, including setup, clock pin
slew, DRC, LVS, routing and IR drop, and failed on hold at FF (the type-map SRAM addresses,
-12.1 ps), hold in shift (`rst_n` to the reset synchronizer, -49.9 ps) and signal slew (48
pins), which the round is there to repair.

## Targets and results

Recorded sign-off figures (`runs/signoff.csv`) come from the full `signoff run
signoff/lesath_sync.toml --record` on the final database of run 11 (`runs/route.rst`, flow of
commit 3801880). Figures of the closure rebuild come from runs 13 to 21 (`runs/closure.rst`):
runs 13, 14 and 18 on placement or global-route estimates, runs 17 and 19 on the extraction of
run 17's routed database (flow of commit 5e5dd87 for the route, ECO stage of commit 5f3cfa7 and
later), and run 21 from the full sign-off of run 19's swapped database with fill (flow of commit
468f76a, run by hand without `--record`; excerpt in `runs/signoff_run21.txt`). Bench figures
come from the front-end sign-off of commit a57f0d6. The RTL is that of commit eb8f548
throughout, with `CNU_COUNT` 5.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, SS | 1.024 GHz, setup slack >= 0 | run 21: +5.5 ps in sign-off (run 17's route -8.9 ps before the ECO swaps); run 11: -15.4 ps | met in run 21's sign-off, not yet in a `make signoff` run |
| Hold, every corner and mode | >= 0 | run 21: func FF -12.1 ps (13 type-map SRAM address endpoints), shift -49.9 ps at SS (`rst_n` to `u_core_reset/meta`), func SS and TT met; run 11: shift -162.8 ps on scan enable (closed in run 21) | open |
| Placed setup WNS | within 5% of the period (-49 ps) | -15.1 ps (runs 8 and 12) | met |
| Signal slew | Liberty's and the SDC's limits | run 21: 48 pins over 320 ps at SS, worst 372.2 ps (NCP check-node update); run 11: 51 pins | open |
| Clock pin slew at TT | <= 60 ps | run 21: 55.3 ps worst in sign-off; run 11: 85.9 ps at 42 pins | met in run 21's sign-off |
| Insertion delay at SS, from the clk pin | <= 350 ps | 344.6 ps latest, 300.0 ps mean (run 21's final database, extracted, `make clock-tree`); 369.4 ps on the estimates of run 13 | met in run 21 |
| Skew at SS | <= 80 ps | 71.4 ps (run 21, extracted, own check); sign-off's clock_skew 70.6 ps | met |
| Port registers against the mean | within 30 ps | west +34.3 ps at `u_corrector/sample_q[11]` (run 21, extracted); +23.2 ps with the ECO round's clock branch repeater (estimate on a copy, not yet routed) | open |
| DDC-to-FFT latency | <= 24 cycles | 24 cycles | met |
| Throughput | `cells_per_kcycle` >= 200 | 200 | met |
| NCP decode | `ncp_decode_cycles` x units <= 384 | 73 x 5 = 365 | met |
| Check-node units | 4 to 24 | 5 | met |
| Placed cells | about 50,000 estimated; corrected estimate about 130,000 (`doc/floorplan.rst`) | 126,325 at synthesis, 132,492 final (run 21) | met against the corrected estimate |
| Starting utilization | 52% with scan flops | 51.9% | met |
| Outline | rectangle, 2:1; die area <= 39,122 um2 | die 278.64 x 140.40 um (39,121 um2), core 276.48 x 138.24 um | met |
| Feedthrough pins | north and south at identical offsets | 141 pairs equal (`make check-floorplan`) | met |
| Signal layers | M1 to M7 | routed on M2 to M7 (484 um on M7), nothing above M7 (run 21) | met |
| Router and deck | no violation | run 21: sign-off `drc`, `routing`, `lvs` pass (0 router violations in run 17); the ECO round's route of run 20 left 425 markers | met in run 21 |
| SLVT share | <= 25% of cells | 2.74% of 132,492 (run 21); 2.58% (run 11) | met |
| Static IR drop | <= 3% per rail | 1.16% worst rail at 41.0 mW (run 21); VDD 0.87%, VSS 1.25% (run 11) | met |
| Port timing models | within 10 ps of the block's STA, early and late | 0 of 470 ports over 10 ps at SS, TT and FF, worst 0.8 ps (run 17's routed database, extracted) | met on run 17, final database pending |
| LEF against GDS | the LEF's pins, obstructions and size agree with the GDS | pass on run 21's final GDS and abstract: 516 signal pins drawn in metal, marked and labelled, all metal under the obstructions or pins (`scripts/lef_gds_check.py`) | met in run 21 |
| Stack of five | setup and hold through the models | SS: setup 136.2 ps, hold 21.0 ps; FF: setup 273.2 ps, hold 12.3 ps (models of run 17's routed database) | met on run 17, final database pending |
| Scan chains | nine chains flush at 100 MHz | 9 of 9 (run 11) | met for run 11 |
| Coverage | 90% of lines and branches | 98.1% lines, 97.8% branches (run 21's sign-off) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | met |
| Gate-level bench | passes on both netlists | sign-off `gatesim` 22 of 22 items (run 21); 20 of 20 runs (run 11) | met in run 21 |
| Four-state reset run | no unknown output after reset | pass | met |
| Closed-loop model run | converges within 1 ppm | 0.63 ppm worst at 10 ppm and 40 ppm offsets | met |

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
  the balancing buffers over the latest unbuffered sink (350.7 ps, skew 67.1 ps, west port
  registers +21.0 ps, on a copy of the tree stage, not in the flow). On the extraction of run
  17's routed tree the latest sink is 344.6 ps, within the limit, with 71.4 ps of skew, while
  the west port registers stand at +34.3 ps from the mean, over the 30 ps limit.
- The ECO stage repairs the routed database on its extraction in two stages. Threshold swaps
  (`flow/eco.tcl`) take setup, and a round of new cells (`flow/eco_round.tcl`,
  `flow/eco_insert.tcl`) takes clock pins over 55 ps at TT, slew and hold, with incremental
  legalization and routing. The extraction runs in a session of its own, since
  `extract_parasitics` rewrites the block's wires and drops the router's patches, which was the
  cause of the broken connections that had kept the stage to swaps. On run 17's database the
  swaps took setup from -8.9 ps to +5.5 ps with 99 cells moved to SLVT. The round's first try
  added 20 hold buffers and 1 slew buffer and stopped in its third routing pass on a pin without
  access point, twice. In run 20 the round found that pin's net in the router's log, took its
  wires off and routed again, which cleared the error, but the route then held at 425 spacing
  markers through passes 3 to 64, most of them between the clock tree's double-spacing nets
  (their non-default rule) and the supply rails, so the round stopped on its routing check and
  no database after the round exists. Sign-off holds such nets to the LEF's spacing.
- The west port registers sit 34.3 ps after the mean because their two leaves hang 80 µm off
  their level-four buffer (95 ps of input slew, against at most 77 ps at every other tree
  input). The ECO round puts a repeater halfway along such a branch (`flow/eco_clock.tcl`),
  which gave +23.2 ps on a copy with the changed nets estimated. It is in the round of run 20,
  which did not end clean.
- Sign-off's shift mode times `rst_n` with a zero minimum input delay, while the flow's
  constraints time the reset pins as func does, with no hold check, so hold repair never saw
  `rst_n` to the reset synchronizer (-49.9 ps in run 21). The ECO round now times the reset
  pins for hold as shift does (`unset_path_exceptions -hold`); it has not yet run so. The fix
  at the cause, in the flow's constraints, takes the rebuild back to global placement.
- The GDS draws each block pin on its metal as well as on the pin datatype (`flow/pin_metal.py`),
  since the stream put pins on the pin datatype only and the router's access wires end short of
  the die edge, so abutted instances would not have connected. `make lef-gds-check` compares
  the LEF with the GDS and passes on run 21's final GDS; the GDS as streamed fails it on every
  pin.
- The Liberty models are now late and early pairs per corner with derated checks, and pass the
  Liberty check on run 17's routed database (worst 0.8 ps). The stack of five is timed on
  virtual clocks that follow the models' clock arrival and passes at SS and FF on those models.
- The closed-loop ripple is closed by typing only pilots within 0.29 of the FFT size for
  tracking, the loop controller's reads for symbols shorter than an update are specified and
  modelled, and a wait-state check on `PRDATA` kills one more mutant.
- CI runs the flow through global placement only, in two lanes: the sign-off front end beside
  synthesis and global placement, then the early sign-off beside the own checks. In a clean
  clone with an empty HOME the landing checks passed 7 of 7 steps in 18 min 50 s at commit
  5f3cfa7 beside the ECO swap stage, in 26 min 31 s at commit f1c340f beside the ECO round's
  detailed route on twelve threads, and in 26 min 21 s at commit 8865ca2 with the machine
  otherwise idle. Later commits change only the README and the layout picture.

What stays open is listed in `signoff/pending` with its figure: the sign-off misses of run 21
(hold at FF and in shift, signal slew), which the ECO round is to repair once its route ends
clean, the clock tree check (west port registers), and the NCP field check above five units.

The project's own checks and where they last ran:

| Check | Result |
|---|---|
| Floorplan and scan targets (`make check-floorplan`) | pass on the global-placement database of the rebuild (cells in the macro halos judged on a legalized placement only) and on run 11's final database |
| Clock tree (`make clock-tree`) | fail on the west port registers (+34.3 ps) on run 21's final database and its extraction; insertion 344.6 ps latest and skew 71.4 ps pass there (run 13's tree on estimates: 369.4 ps) |
| Clock insertion fault (`make clock-tree-insertion-fault`) | written, needs a final database |
| Scan flush (`make scan-flush DB=...`) | pass on run 11: 9 of 9 chains |
| SLVT share (`make slvt-share`) | pass on run 21: 2.74% of 132,492 cells |
| LEF against GDS (`make lef-gds-check`) | pass on run 21's final GDS and the abstract written from its database, run by hand with the same script; fails on the GDS as streamed, before the pins are drawn in metal; the fault target has not yet run on a final database |
| Liberty models (`make liberty-check`) | pass on run 17's routed database: 0 of 470 ports over 10 ps at SS, TT and FF, worst 0.8 ps |
| Stack of five (`make stack`) | pass on run 17's models: worst hold 21.0 ps at SS and 12.3 ps at FF (run 14: FF hold -8.4 ps at channel 0's scan input) |
| Estimate against extraction (`make rc-correlation`) | run on run 17's routed database: the platform's RC overstates the extraction (median net capacitance 1.80 times on the guides, 1.01 times on the routed lengths), so the flow's per-layer RC is unchanged |
| Four-state reset run (`make -C tests/xcheck xcheck`) | pass (RTL) |

`make signoff` runs the whole flow, then the full sign-off with `--record` beside the views and
the own checks, and the scan flush alone at the end. It has not yet run end to end on a single
database, since the ECO round has not yet ended clean.

Known weaknesses are listed in the unit chapters and in `doc/verification.rst`. Among them, two
mutants survive in the all-modules set and three in the control set, and the testbench chapter
argues why none of them can change an output under the interface's rules; loop updates that
mix symbols shorter than 2,024 cycles are specified rather than prevented; the SRAM views are
typical only, so SRAM-dependent timing, power and drop are estimates.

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
| `make cts` | clock gates at their loads, clock tree, SRAM clock pins on the register tree, leaf trim, scan enable trunk, repair at SS and FF |
| `make global-route` | global routing, repair on its wires, antenna repair |
| `make route` | detailed routing with antenna rounds |
| `make eco` | threshold swaps for setup, slew and hold on extracted wires at SS, TT and FF |
| `make final` | fill, final database, netlist, DEF, SPEF and the GDS |
| `make views` | hand-off views: late and early Liberty at SS, TT and FF, LEF, netlist, SPEF, SDC by mode, GDS |
| `make signoff` | every result, the full sign-off and the own checks (`scripts/signoff.sh`) |
| `make check-floorplan` | floorplan and scan targets |
| `make clock-tree` | insertion delay from the clk pin, skew and port registers at SS |
| `make rc-correlation` | per-layer fit of the extraction against the flow's wire estimate |
| `make scan-flush` | a pattern through all nine scan chains at 100 MHz |
| `make liberty-check` | Liberty port timing against the database's own STA |
| `make stack` | five abutted instances timed through the models |
| `make slvt-share` | SLVT share of the placed cells |
| `make early` | `signoff run --early` on the placed database (`CHECK_DB` names another) |
| `python3 tests/cases/generate.py` | regenerate the bench vectors |
| `signoff run signoff/lesath_sync.toml --only design,bench` | the bench under sign-off |

Each own check has a `-fault` target that plants a bad input and passes only when the check
fails on it.
