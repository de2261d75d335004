Synthesis levers without RTL change
===================================

Release 1.1's RTL (commit 771a1bf) synthesizes to 126,325 cells. These trials change only
``flow/synth.tcl`` and ``flow/config.mk`` and leave the RTL as it is. Every trial was built with
``make place THREADS=4 BUILD=build/TRIAL`` from the worktree at the state given for it, which
takes about 13 minutes, and the baseline is a build of commit 771a1bf through placement in a
separate folder. Cells were counted by ``scripts/cell_kinds.py NETLIST --stat synth_stat.txt``
(``make cell-kinds``) on the synthesized netlist, with and without the synthesis buffers, since
the aim is counted with them. Placed timing was read from each placed database at SS, with the
locked constraints, ideal clocks and placement parasitics, by this script:

.. code-block:: tcl

   source flow/settings.tcl
   source flow/libraries.tcl
   read_db $::env(DB)
   read_libraries SS
   read_sdc flow/constraints/lesath_sync.sdc
   source $platform_dir/setRC.tcl
   estimate_parasitics -placement
   report_worst_slack -max -digits 1
   report_tns -digits 1
   puts "failing endpoints [sta::endpoint_violation_count max]"

It gives the same worst slack and TNS as the last lines of ``build/place/place.log``. The worst
slack of every module was taken from the slack of each cell's output pin on the same session.

The count script reproduces 126,325 on the baseline netlist, the figure of release 1.1, and
116,092 on its floorplan database, the plan's figure. ``make cell-kinds-fault`` makes it fail on
the netlist cut off at half its size and on a stat report with one cell more:

.. code-block:: text

   CELL KINDS FAIL: the netlist ends inside a statement
   CELL KINDS FAIL: build/cell_kinds/fault/synth_stat.txt gives 104845 cells besides macros, the rows 104844
   cell-kinds-fault: the count failed on the truncated netlist and on the altered stat report

Where the synthesis buffers come from
-------------------------------------

The flow runs ORFS's own ABC mapping on every module after ``dfflibmap``, since
``SYNTH_ARGS = -noabc`` only removes the generic ABC pass inside ``synth``. The stock speed
script ends with ``buffer -c``, ``upsize -c`` and ``dnsize -c``, and the buffer step wrote 9,333
of the 10,212 buffers (``BUFx2`` to ``BUFx12f``). The other 879 are ``BUFx2`` cells from
``insbuf``, one for every module output that only passes on an input or another output. The
floorplan runs ``remove_buffers`` before it sizes the core, so neither kind ever reaches
placement. Synthesis therefore does not need to emit them. ``flow/synth.tcl`` now writes the
speed script without ``buffer -c``, and ``SYNTH_INSBUF = 0`` writes the pass-through ports as
``assign`` statements, which the floorplan reads. A few buffers remain (9 in the last trial),
where ABC's mapping leaves a signal equal to one of its inputs.

Feedback muxes behind clock gates
---------------------------------

Every ``clock_gate`` opens on its enable or while its domain's reset is asserted, so that
registers with a synchronous reset see it. Of the registers behind a gate, 1,748 flops have a
load enable that is exactly the gate's own enable net: the LLR buffer's entries (1,460 flops
behind 5 gates) and the layered decoder's channel registers (288 behind one gate). None of them
has a reset. Dropping their load mux alone would let them load during reset, when the gate is
open and the enable low. The pass in ``flow/synth.tcl`` therefore also drops the reset term of
those six gates, whose every load is such a flop. The register then loads exactly when the
enable is high, as in the RTL, and every other gate keeps its reset term. No gate is added and
the gates keep their test enable on ``scan_en``.

The remaining load-enabled flops behind a gate (1,915 without a reset and 1,548 with one, in the
CORDIC, the loop controller and divider, the demapper, the pilot engine and the register file)
load on a condition narrower than the gate's enable, so their muxes are needed. Yosys cannot drop
them by itself. ``opt_dff`` sees only the flop's enable and not the gate in front of its clock.
The ``clockgate`` pass goes the other way and adds an ICG for each enable, a second gate in series
behind the existing one, with its test input tied unless it is given a port. No constraint
changes the mapping of an enable.

Flops stored inverted
---------------------

The only flop with a scan twin, ``DFFHQNx1``, has just QN, so ``dfflibmap`` puts an inverter
behind every flop, and ABC removes it only where the logic that reads it can take the inverted
value. In release 1.1, 7,658 inverters remained: 3,439 of them feed logic in the same module
only, 1,919 feed other modules only, 882 feed flops only, and the rest a mix. ``flow/synth.tcl``
now maps a flop whose D is driven by logic of its own module so that it stores the inverted
value (the D input gets an inverter that ABC merges into the gate that drives D, and QN is the
register). The flop keeps its name. Flops fed from a port or another flop keep the usual
mapping. The synchronizers are left out by name, since their synchronous reset puts a gate in
front of D.

Applied to every module, it saved 2,626 cells, but three modules came out larger (the layered
decoder by 664, the pilot products by 101, the Farrow filter by 37) and the placed worst slack
fell to -52.2 ps on the equalizer's product registers. The pass now leaves out the layered
decoder, the Farrow filter, the pilot products and the equalizer. It then stores 5,826 flops
inverted and saves 3,776 cells, and the flop inverters fall from 7,086 to 4,462.

The lever is not kept. Sign-off's ``rtl`` check pairs the netlist's registers with the RTL's by
name and cannot take a register that holds the complement. On the floorplan database of main's
RTL with every fold (``signoff run`` with ``--only rtl`` and the final netlist taken from
``build/floorplan/lesath_sync.odb``), it found 137 of 258 outputs and 9,648 of 12,072 registers'
next states differing from the RTL. The same RTL synthesized without the lever passed the check
with 7 of 7 items, and ``flow/synth.tcl`` no longer stores any flop inverted (commit 72904d1). The
lever's 2,536 cells on that RTL (92,765 against 90,229) stay unrecovered.

Area mapping of modules with slack
----------------------------------

The worst placed slack of each module in the baseline:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Module
     - Worst slack (ps)
     - Mapping
   * - ``farrow``
     - -27.9
     - speed
   * - top level, ``apb_slave`` (APB ports)
     - -23.8
     - speed
   * - ``classifier``, ``classifier_equalizer``
     - -0.4
     - speed
   * - ``ncp_layered``, ``ncp_check_node``
     - 2.0
     - speed
   * - ``pilot_engine``, ``pilot_product``
     - 14.7
     - speed
   * - ``rotator``
     - 20.5
     - speed
   * - ``loop_controller``
     - 33.7
     - speed
   * - ``corrector``, ``farrow_control``
     - 120.5
     - area
   * - ``corrector_adder``
     - 120.5
     - speed
   * - ``corrector_multiplier``
     - 131.6
     - speed
   * - ``nco``
     - 138.8
     - area
   * - ``plc_tracker``
     - 192.6
     - area
   * - ``apb_register_file``
     - 192.7
     - area
   * - ``ncp_decoder``, ``ncp_buffer``
     - 198.5
     - area
   * - ``loop_divider``
     - 244.5
     - area
   * - ``nco_table``
     - 250.0
     - area
   * - ``ncp_demapper``
     - 254.2
     - area
   * - ``cordic_vector``
     - 297.3
     - area

Modules with at least 100 ps are mapped with an area script at the clock period (``strash``,
``&fraig -x``, ``dc2``, ``&dch -f``, ``&nf -D 976``, then sizing without buffering), and the
rest keep the speed script, the multipliers and accumulators among them. On the netlist of the
trial with inverted storage in every module, the area script gave 18,482 cells in these modules
against 21,979 with the speed script, and one more restructuring round (``resyn2``) gave only 170
fewer. In the flow it saves 3,051 cells, most in the NCP decoder (1,373), the corrector (638),
the loop controller (527) and the register file (413).

In the last trial's placement the area-mapped modules kept at least 79.8 ps (the NCO, which had
138.8 ps in the baseline), the PLC tracker 132.6 ps and the register file 146.7 ps. A first area
trial, made before the synchronizers were left out of the inverted storage, gave 104,836 cells
and -20.5 ps.

Results
-------

Each trial adds its lever to the one before it, except that the inverted storage in every module
was replaced by the selected one. The gated enables and the assigns were tried together, and the
gated enables alone account for 4,447 of the 5,321 cells, all in the NCP decoder.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Cells and placed timing
     - Baseline (771a1bf)
     - No ABC buffers
     - Gated enables, assigns
     - Inverted, every module
     - Inverted, selected
     - Area mapping
   * - Corrector
     - 32,021
     - 32,021
     - 32,021
     - 31,417
     - 31,220
     - 30,582
   * - NCP decoder
     - 28,627
     - 28,627
     - 24,180
     - 24,625
     - 23,777
     - 22,404
   * - Pilot engine
     - 26,232
     - 26,232
     - 26,232
     - 24,904
     - 24,988
     - 24,988
   * - Loop controller
     - 15,018
     - 15,018
     - 15,018
     - 14,555
     - 14,555
     - 14,028
   * - Classifier
     - 9,204
     - 9,204
     - 9,204
     - 8,950
     - 8,753
     - 8,753
   * - Registers
     - 2,703
     - 2,703
     - 2,703
     - 2,415
     - 2,423
     - 2,010
   * - PLC tracker
     - 2,146
     - 2,146
     - 2,146
     - 1,983
     - 1,983
     - 1,883
   * - Top level
     - 162
     - 162
     - 162
     - 187
     - 187
     - 187
   * - Synthesis buffers
     - 10,212
     - 879
     - 5
     - 9
     - 9
     - 9
   * - Total without buffers
     - 116,113
     - 116,113
     - 111,666
     - 109,036
     - 107,886
     - 104,835
   * - Total
     - 126,325
     - 116,992
     - 111,671
     - 109,045
     - 107,895
     - 104,844
   * - Worst setup slack at SS (ps)
     - -27.9
     - -11.6
     - -14.7
     - -52.2
     - -15.7
     - -17.8
   * - TNS at SS (ps)
     - -635.5
     - -392.1
     - -354.0
     - -950.0
     - -357.0
     - -367.3
   * - Failing endpoints
     - 47
     - 39
     - 34
     - 54
     - 37
     - 38

The kept levers take release 1.1's RTL from 126,325 to 104,844 cells on release 1.0's basis
(104,835 without the last 9 buffers), and ``make synth`` at the last commit gives the same count
and table. The placed worst slack of the kept trials lies between
-11.6 and -17.8 ps, against -27.9 ps in the baseline. It sits on the APB ports, the Farrow
filter and the equalizer's product registers, which keep the speed mapping, and moves with their
placement and with ABC's result on them, which changes a little whenever the netlist around them
does. The worst paths of the last trial (``build/place/reports/setup.rpt``, slack, start and
end):

.. code-block:: text

   worst slack max -17.8
   tns max -367.3
   failing endpoints 38
   -17.8 u_corrector/u_farrow/g_rail[1].second[0]$_DFF_P_ -> u_corrector/u_farrow/g_rail[1].cubic[14]$_DFF_P_
   -14.4 u_classifier/i_1[1]$_DFF_P_ -> u_classifier/u_equalizer/iq_low[22]$_DFF_P_
   -10.6 apb_prdata_s[30] -> apb_prdata_n[30]

On the plan's basis (``make cell-kinds CELL_KINDS_DB=...`` on the floorplan database, without
synthesis buffers and after the scan swap) the last trial gives 104,813 cells:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Release 1.1
     - Last trial
   * - Corrector
     - 32,004
     - 30,565
   * - NCP decoder
     - 28,621
     - 22,398
   * - Pilot engine
     - 26,230
     - 24,986
   * - Loop controller
     - 15,018
     - 14,027
   * - Classifier
     - 9,204
     - 8,753
   * - Registers
     - 2,699
     - 2,006
   * - PLC tracker
     - 2,146
     - 1,883
   * - Top level and reset synchronizers
     - 170
     - 195
   * - Total
     - 116,092
     - 104,813

Gate-level runs
---------------

The testbench was run on the last trial's synthesized netlist with Verilator 5.046 (zero delay,
the kit's cell models written from Liberty by ``make build/scan/cells.v``, the testbench's ICG and
SRAM models), every one of the eleven runs from three random starts
(``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones (``+verilator+rand+reset+1``).
All 44 passed. The build and a run:

.. code-block:: text

   verilator --binary --timing -j 4 --top-module lesath_sync_tb --timescale 1ns/1ps \
     --x-assign unique --x-initial unique --Mdir build/gatesim/obj -o gatesim \
     -Wno-fatal -Wno-lint -Wno-style rtl/lesath_pkg.sv tb/lesath_sync_tb.sv tb/icg_model.sv \
     tb/fakeram_256x64.sv tb/fakeram_256x128.sv build/scan/cells.v build/TRIAL/synth/lesath_sync.v
   build/gatesim/obj/gatesim +test=workload +period_ns=0.9765625 +verilator+rand+reset+2 +verilator+seed+1

The same build with the D input of ``u_corrector/fft_i[10]``, a flop stored inverted, tied
low failed the workload run:

.. code-block:: text

   mismatch test=workload stream=fft beat 1 cycle 1077 expected i 2504 q -340 got i 3528 q -340
   BENCH FAIL

Not checked
-----------

Sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks were not run on these trial netlists. On
release 2.0's RTL without inverted storage (commit 2023c42 with the lever taken out), ``size``,
``equiv``, ``rtl`` and ``gatesim`` (24 of 24 items) pass with the final netlist taken from the
floorplan database. The clock tree, routing and the scan flush were not run on any trial. The gate-level runs above were made on the
synthesized netlist only, not on a placed or final one. Dropping the reset term of the six gates is
exact only because no flop behind them has a reset, which the pass checks on every load of the
gate. The placed timing above was read with ideal clocks and placement parasitics, and the flow
repairs it later.
