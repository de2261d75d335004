# Lesath-SYNC

Lesath-SYNC is the downstream OFDM synchronizer of one DOCSIS 4.0 channel, with PLC and NCP
decode, hardened as one ASAP7 macro (`lesath_sync`) at 1.024 GHz with four SRAM macros. A cable
modem SoC stacks five instances north to south, one per OFDM channel. The corrector removes the
frequency and sampling-rate offsets of the DDC's samples ahead of the FFT, the classifier types
and equalizes the FFT's cells, the pilot engine and loop controller close the frequency and
timing loops, the PLC tracker finds the PLC frame, and the NCP decoder decodes the NCP blocks.

![final cells by unit](runs/route_final.png)

Final cells by unit (corrector blue, loop controller green, pilot engine orange, classifier red,
NCP decoder teal, PLC tracker purple, registers brown, SRAMs dark grey), from the routed and
filled database of run 11 (RTL of commit eb8f548, flow of commit 3801880).

The design is not signed off. It has been taken through every stage to a routed, filled GDS,
and the full sign-off run on it failed on three checks (timing slack, clock pin slew and signal
slew), each miss listed with its figure in `signoff/pending`. RTL freeze is declared below.

## Targets and results

Figures come from the full `signoff run signoff/lesath_sync.toml --record` on the final database
of run 11 (`runs/route.rst`, `runs/signoff.csv`), the flow's own stage reports of runs 7 to 11
(`runs/runs.csv`), and the own checks on the final database, all with the RTL of commit eb8f548,
the flow of commit 3801880 and `CNU_COUNT` 5.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, SS | 1.024 GHz, setup slack >= 0 | -15.4 ps at 16 of 26,134 endpoints (sign-off, extracted) | open |
| Hold, every corner and mode | >= 0 | func -13.8 ps at FF (51 endpoints); shift -162.8 ps on scan enable | open |
| Placed setup WNS | within 5% of the period (-49 ps) | -15.1 ps (run 8) | met |
| Signal slew | Liberty's and the SDC's limits | 51 pins over 320 ps, worst 352.5 ps | open |
| Clock pin slew at TT | <= 60 ps | 85.9 ps at 42 of 12,819 pins | open |
| Insertion delay at SS | <= 350 ps | 360.3 ps latest, 318.3 ps mean (`make clock-tree`, extracted) | open |
| Skew at SS | <= 80 ps | 65.4 ps | met |
| Port registers against the mean | within 30 ps | 27.0 ps worst (west) | met |
| DDC-to-FFT latency | <= 24 cycles | 24 cycles | met |
| Throughput | `cells_per_kcycle` >= 200 | 200 | met |
| NCP decode | `ncp_decode_cycles` x units <= 384 | 73 x 5 = 365 | met |
| Check-node units | 4 to 24 | 5 | met |
| Placed cells | about 50,000 | 132,510 final (126,325 at synthesis) | open |
| Starting utilization | 52% with scan flops | 51.9% | met |
| Outline | rectangle, 2:1 | die 278.64 x 140.40 um (39,121 um2), core 276.48 x 138.24 um | met |
| Feedthrough pins | north and south at identical offsets | 141 pairs equal (`make check-floorplan`, final) | met |
| Signal layers | M1 to M7 | routed on M2 to M7, nothing above M7 | met |
| Router and deck | no violation | 0 router violations; sign-off `drc`, `routing`, `lvs` pass | met |
| SLVT share | <= 25% of cells | 2.58% | met |
| Static IR drop | <= 3% per rail | VDD 0.87%, VSS 1.25% at 41.1 mW | met |
| Port timing models | within 10 ps of the routed STA | see Status | open |
| Stack of five | setup and hold through the models | see Status | open |
| Scan chains | nine chains flush at 100 MHz | see Status | open |
| Coverage | 90% of lines and branches | 97.7% lines, 97.2% branches | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | met |
| Gate-level bench | passes on both netlists | 20 of 20 runs | met |
| Four-state reset run | no unknown output after reset | pass | met |
| Closed-loop model run | converges within tolerance | step ripple 1.6 ppm against 1 ppm | open |

## Status

The RTL, the reference model, the testbench and the constraints are complete at full size, and
the bench passes in all ten runs on the RTL and on both netlists. The flow runs from synthesis
through the floorplan, placement with the scan chains, the clock tree, global and detailed
routing and fill to a GDS (`make final`). The full sign-off on the final database passed 25
checks, among them the DRC deck, the metal trace against the database's pins, routing, IR drop,
power, the equivalence and RTL proofs, crossings, the SDC and the gate-level bench, and failed
three. Every miss stands in `signoff/pending` with its figure:

- Setup misses by 15.4 ps at 16 endpoints of the NCP check-node update, and hold by 13.8 ps at
  FF on 51 endpoints (mostly the type-map SRAM address inputs), 3.0 ps at TT on one.
- In `shift`, the scan enable misses hold by up to 162.8 ps at the SE pins, because the flow's
  constraints cut its paths outright, so hold repair never saw them.
- 51 signal pins exceed the 320 ps slew limit (worst 352.5 ps) on extracted wires, and 42 clock
  pins exceed 60 ps at TT (worst 85.9 ps) behind the leaf trim's `BUFx2` buffers.

These call for an ECO round on the routed database and a flow change for the scan enable, not
for RTL changes. The project's own rows in `signoff/pending` hold the rest: the cell count is
2.6 times the plan (`CNU_COUNT` 5 is the legal count nearest it that meets the decode goal),
the clock insertion delay misses 350 ps by 10.3 ps after three attempts
(`runs/clock_tree.rst`), the Liberty models differ from the database's timing by over 10 ps at
many ports and the stack of five fails through them, the closed-loop model run leaves a step
ripple above its tolerance, and the NCP field check misses its goal above five units.

The project's own checks ran on the final database of run 11, each by its own make target:

| Check | Result on the final database |
|---|---|
| Floorplan and scan targets (`make check-floorplan CHECK_DB=...`) | pass: 51.9% starting utilization, macros, halos, pin sides, 141 equal feedthrough pairs, nothing above M7, 12,819 flops on nine chains |
| Clock tree (`make clock-tree`) | fail on insertion alone: 360.3 ps against 350; skew 65.4 ps, port registers within 27.0 ps |
| Scan flush (`make scan-flush DB=...`) | pass: 9 of 9 chains return the pattern at 100 MHz |
| SLVT share (`make slvt-share`) | pass: 2.58% |
| Liberty models (`make liberty-check`) | fail: 204, 203 and 119 of 470 ports over 10 ps at SS, TT and FF, mostly on the early side |
| Stack of five (`make stack`) | fail: setup -60.8 ps on `plc_timestamp`, hold -233.6 ps on a scan input, through those models |
| Four-state reset run (`make -C tests/xcheck xcheck`) | pass (RTL) |

`make signoff` runs all of these after the full sign-off. For this pass the stages, the sign-off
and the checks were started one by one, with the same commands, rather than through that one
target. The figures in `doc/integration.rst` for the models and the stack are still those of
the placed database of run 6.

RTL freeze is declared: the RTL of commit eb8f548 has taken the full pass, and none of the
reports above calls for an RTL change. The die is 278.64 µm by 140.40 µm (39,121 µm2), with a
core of 276.48 µm by 138.24 µm from the 52% starting utilization. Later RTL changes need a reason
from a report, a review or a failing test, and coverage runs in CI from now on.

Known weaknesses are listed in the unit chapters and in `doc/verification.rst`. Among them, the
loop controller's RTL and model disagree when a symbol is shorter than one loop update (2,048
cycles, against over 20,000 for a real symbol), so the bench keeps symbols longer than that;
three mutants survive in each set (an NCO partial sum bit, the bridge's reset in its load path,
a type-map bank compare) and have no sharper test yet; the SRAM views are typical only, so
SRAM-dependent timing, power and drop are estimates.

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
| `make place` | global placement, response column, scan stitching, repair, detailed placement |
| `make cts` | clock tree, SRAM clock pins on the register tree, leaf trim, repair at SS and FF |
| `make global-route` | global routing, repair on its wires, antenna repair |
| `make route` | detailed routing with antenna rounds |
| `make final` | fill, final database, netlist, DEF, SPEF and the GDS |
| `make views` | hand-off views: Liberty at SS, TT and FF, LEF, netlist, SPEF, SDC by mode, GDS |
| `make signoff` | every result, the full sign-off and the own checks (`scripts/signoff.sh`) |
| `make check-floorplan` | floorplan and scan targets |
| `make clock-tree` | insertion delay, skew and port registers at SS |
| `make scan-flush` | a pattern through all nine scan chains at 100 MHz |
| `make liberty-check` | Liberty port timing against the database's own STA |
| `make stack` | five abutted instances timed through the models |
| `make slvt-share` | SLVT share of the placed cells |
| `make early` | `signoff run --early` on the placed database |
| `python3 tests/cases/generate.py` | regenerate the bench vectors |
| `signoff run signoff/lesath_sync.toml --only design,bench` | the bench under sign-off |

Each own check has a `-fault` target that plants a bad input and passes only when the check
fails on it.
