SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# thread counts
# the placement and tree stages run on STAGE_THREADS, detailed routing and the
# ECO stage on ROUTE_THREADS, and both are set here rather than taken from the
# environment, since a parallel stage need not give the same result at another
# count. THREADS is synthesis's core count only.
THREADS ?= 8
STAGE_THREADS := 4
ROUTE_THREADS := 12
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OPENROAD := THREADS=$(STAGE_THREADS) openroad -no_init -no_splash -threads $(STAGE_THREADS) -exit

RTL := rtl/lesath_pkg.sv $(filter-out rtl/lesath_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := flow/constraints/lesath_sync.sdc
SETTINGS := flow/settings.tcl flow/libraries.tcl
BACKEND := $(SETTINGS) flow/backend.tcl

NETLIST := $(BUILD)/synth/lesath_sync.v
FLOORPLAN_DB := $(BUILD)/floorplan/lesath_sync.odb
GLOBAL_DB := $(BUILD)/global_place/lesath_sync.odb
PLACED_DB := $(BUILD)/place/lesath_sync.odb

# the database that the own checks and their faults read before the clock tree
CHECK_DB ?= $(PLACED_DB)

.PHONY: all synth floorplan global-place place cts global-route route eco final clock-tree clock-tree-fault clock-tree-insertion-fault clock-tree-loadless-fault slvt-share slvt-share-fault feed-points check-floorplan check-floorplan-fault check-floorplan-height-fault picture early signoff clean FORCE
all: place

# content stamps
# each stage depends on a checksum of its inputs, which is rewritten only when
# it changes, so a stage reruns when a file it reads changes and not when one
# is only touched or rebuilt the same. The scratch copy carries the shell's
# process number, since the landing checks run two makes side by side.
define checksum
@mkdir -p $(@D)
@md5sum $(1) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# synthesis
# the platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin.
ORFS_WORK := $(abspath $(BUILD)/synth/orfs)
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/lesath_sync/base/1_2_yosys.v
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(BUILD)/synth/inputs.md5: FORCE
	$(call checksum,$(RTL) $(EXTRA_RTL) flow/config.mk flow/synth.tcl)

$(NETLIST): $(BUILD)/synth/inputs.md5
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  EXTRA_RTL="$(abspath $(EXTRA_RTL))" $(ORFS_NETLIST)
	cp $(ORFS_WORK)/reports/asap7/lesath_sync/base/synth_stat.txt $(BUILD)/synth/
	cp $(ORFS_NETLIST) $@

synth: $(NETLIST)

# floorplan, scan swap and power grid
$(BUILD)/floorplan/inputs.md5: $(NETLIST) FORCE
	$(call checksum,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SETTINGS) $(SDC))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.md5
	NETLIST=$(NETLIST) OUTPUT=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

floorplan: $(FLOORPLAN_DB)

# global placement, response column, scan stitching and port buffers
$(BUILD)/global_place/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call checksum,$(FLOORPLAN_DB) flow/global_place.tcl flow/response_column.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC))

$(GLOBAL_DB): $(BUILD)/global_place/inputs.md5
	INPUT=$(FLOORPLAN_DB) OUTPUT=$@ $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place/global_place.log

global-place: $(GLOBAL_DB)

# repair and detailed placement
$(BUILD)/place/inputs.md5: $(GLOBAL_DB) FORCE
	$(call checksum,$(GLOBAL_DB) flow/place.tcl $(SETTINGS) $(SDC))

$(PLACED_DB): $(BUILD)/place/inputs.md5
	INPUT=$(GLOBAL_DB) OUTPUT=$@ $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

place: $(PLACED_DB)

# clock tree and repair at both corners
CTS_DB := $(BUILD)/cts/lesath_sync.odb
GRT_DB := $(BUILD)/grt/lesath_sync.odb
ROUTED_DB := $(BUILD)/route/lesath_sync.odb
ECO_SWAP_DB := $(BUILD)/eco_swap/lesath_sync.odb
ECO_DB := $(BUILD)/eco/lesath_sync.odb
FINAL_DB := $(BUILD)/final/lesath_sync.odb
FINAL_GDS := $(BUILD)/final/lesath_sync.gds

$(BUILD)/cts/inputs.md5: $(PLACED_DB) FORCE
	$(call checksum,$(PLACED_DB) flow/cts.tcl $(BACKEND) $(SDC))

$(CTS_DB): $(BUILD)/cts/inputs.md5
	INPUT=$(PLACED_DB) OUTPUT=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

cts: $(CTS_DB)

# global routing, repair on its wires, antennas
$(BUILD)/grt/inputs.md5: $(CTS_DB) FORCE
	$(call checksum,$(CTS_DB) flow/global_route.tcl $(BACKEND) $(SDC))

$(GRT_DB): $(BUILD)/grt/inputs.md5
	INPUT=$(CTS_DB) OUTPUT=$@ $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/grt/global_route.log

global-route: $(GRT_DB)

# detailed routing
$(BUILD)/route/inputs.md5: $(GRT_DB) FORCE
	$(call checksum,$(GRT_DB) flow/detail_route.tcl $(BACKEND))

$(ROUTED_DB): $(BUILD)/route/inputs.md5
	THREADS=$(ROUTE_THREADS) INPUT=$(GRT_DB) OUTPUT=$@ openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl 2>&1 | tee $(BUILD)/route/detail_route.log

route: $(ROUTED_DB)

# repair on extracted wires: threshold swaps, then a round of new cells with
# incremental routing
$(BUILD)/eco_swap/inputs.md5: $(ROUTED_DB) FORCE
	$(call checksum,$(ROUTED_DB) flow/eco.tcl flow/eco_insert.tcl $(BACKEND) $(SDC))

$(ECO_SWAP_DB): $(BUILD)/eco_swap/inputs.md5
	THREADS=$(ROUTE_THREADS) INPUT=$(ROUTED_DB) OUTPUT=$@ openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/eco.tcl 2>&1 | tee $(BUILD)/eco_swap/eco.log

$(BUILD)/eco/inputs.md5: $(ECO_SWAP_DB) FORCE
	$(call checksum,$(ECO_SWAP_DB) flow/eco_stage.sh flow/eco_round.tcl flow/eco_finish.tcl flow/eco_insert.tcl flow/eco_clock.tcl $(BACKEND) $(SDC))

# the rounds of edits and their route sessions (logs roundN/eco.log and roundN/eco_route_M.log)
$(ECO_DB): $(BUILD)/eco/inputs.md5
	THREADS=$(ROUTE_THREADS) INPUT=$(ECO_SWAP_DB) OUTPUT=$@ bash flow/eco_stage.sh

eco: $(ECO_DB)

# fill, final database, netlist and DEF
$(BUILD)/final/inputs.md5: $(ECO_DB) FORCE
	$(call checksum,$(ECO_DB) flow/finish.tcl flow/pin_metal.py $(BACKEND))

$(FINAL_DB): $(BUILD)/final/inputs.md5
	INPUT=$(ECO_DB) OUTPUT=$@ $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log

# GDS streamed from the final DEF
# the layer file's LEF paths count from the DEF's folder, so it is written there.
# The stream draws block pins on the pin datatype only, so flow/pin_metal.py
# draws them in metal as well, for the stack's connections by abutment.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(FINAL_GDS): $(FINAL_DB)
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)/final
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=lesath_sync -rd in_def=$(BUILD)/final/lesath_sync.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final/lesath_sync_stream.gds \
	  -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final/stream.log
	klayout -zz -rd in_file=$(BUILD)/final/lesath_sync_stream.gds -rd out_file=$@ -rd top=lesath_sync \
	  -r flow/pin_metal.py 2>&1 | tee -a $(BUILD)/final/stream.log

final: $(FINAL_GDS)

# clock tree figures at the slow corner
# the fault check runs the same script on the placed design, whose clocks have
# no tree yet, and must fail.
CLOCK_DB ?= $(FINAL_DB)
clock-tree:
	DB=$(CLOCK_DB) $(if $(wildcard $(basename $(CLOCK_DB)).spef),SPEF=$(basename $(CLOCK_DB)).spef) \
	  $(OPENROAD) scripts/clock_tree.tcl

clock-tree-fault: $(CHECK_DB)
	@mkdir -p $(BUILD)/check
	! DB=$(CHECK_DB) $(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/check/clock_tree_fault.log 2>&1
	grep -E '^FAIL (insertion|skew)|^clock tree: [0-9]+ failures' $(BUILD)/check/clock_tree_fault.log

# the insertion check must also fail on a copy of the final database with
# six BUFx2 planted between the clk port and the root of the tree.
clock-tree-insertion-fault: $(FINAL_DB)
	@mkdir -p $(BUILD)/check
	@printf '%s\n' 'source flow/libraries.tcl' 'source flow/settings.tcl' 'read_db $(FINAL_DB)' 'read_libraries SS' \
	  'foreach step {1 2 3 4 5 6} { insert_buffer -net clk -buffer_cell BUFx2_ASAP7_75t_L -buffer_name planted_delay }' \
	  'write_db $(BUILD)/check/planted_delay.odb' > $(BUILD)/check/planted_delay.tcl
	$(OPENROAD) $(BUILD)/check/planted_delay.tcl
	! DB=$(BUILD)/check/planted_delay.odb $(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/check/clock_tree_insertion_fault.log 2>&1
	grep -E '^FAIL insertion' $(BUILD)/check/clock_tree_insertion_fault.log

# the same script must fail on a copy of the database with a buffer on the
# clk net that drives nothing
clock-tree-loadless-fault: $(CHECK_DB)
	@mkdir -p $(BUILD)/check
	@printf '%s\n' 'read_db $(CHECK_DB)' 'set block [ord::get_db_block]' \
	  'set buffer [odb::dbInst_create $$block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] planted_loadless]' \
	  '[$$buffer findITerm A] connect [$$block findNet clk]' \
	  '[$$buffer findITerm Y] connect [odb::dbNet_create $$block planted_loadless_net]' \
	  'write_db $(BUILD)/check/planted_loadless.odb' > $(BUILD)/check/planted_loadless.tcl
	$(OPENROAD) $(BUILD)/check/planted_loadless.tcl
	! DB=$(BUILD)/check/planted_loadless.odb $(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/check/clock_tree_loadless_fault.log 2>&1
	grep -E '^FAIL 1 clock tree cells without load: planted_loadless' $(BUILD)/check/clock_tree_loadless_fault.log

# SLVT share of the placed cells, and its plant, which moves every second
# cell to SLVT in memory and must trip the 25% limit
SLVT_DB ?= $(FINAL_DB)
slvt-share: $(SLVT_DB)
	scripts/slvt_share.tcl $(SLVT_DB)

slvt-share-fault: $(CHECK_DB)
	! scripts/slvt_share.tcl --plant $(CHECK_DB)

# the power sources of the sign-off configuration, printed for pasting
feed-points: $(FINAL_DB)
	DB=$(FINAL_DB) $(OPENROAD) scripts/feed_points.tcl

# floorplan and scan targets
check-floorplan: $(CHECK_DB)
	FLOORPLAN=$(FLOORPLAN_DB) PLACED=$(CHECK_DB) $(if $(UNLEGALIZED),UNLEGALIZED=1) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy of the placed design with one south
# feedthrough pin moved off its north partner's x offset, and on one whose die
# is a row taller, off the height step.
check-floorplan-fault: $(CHECK_DB) check-floorplan-height-fault
	@mkdir -p $(BUILD)/check
	@printf '%s\n' 'read_db $(CHECK_DB)' \
	  'place_pin -pin_name {ts_s[5]} -layer M5 -location {40 0} -pin_size {0.024 0.2} -force_to_die_boundary' \
	  'write_db $(BUILD)/check/moved_pin.odb' > $(BUILD)/check/moved_pin.tcl
	$(OPENROAD) $(BUILD)/check/moved_pin.tcl
	! FLOORPLAN=$(FLOORPLAN_DB) PLACED=$(BUILD)/check/moved_pin.odb $(if $(UNLEGALIZED),UNLEGALIZED=1) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/moved_pin.log 2>&1
	grep -E '^FAIL .*feedthrough' $(BUILD)/check/moved_pin.log

check-floorplan-height-fault: $(CHECK_DB)
	@mkdir -p $(BUILD)/check
	@printf '%s\n' 'read_db $(CHECK_DB)' 'set block [ord::get_db_block]' 'set die [$$block getDieArea]' \
	  '$$block setDieArea [odb::Rect taller [$$die xMin] [$$die yMin] [$$die xMax] [expr {[$$die yMax] + [ord::microns_to_dbu 0.27]}]]' \
	  'write_db $(BUILD)/check/tall_die.odb' > $(BUILD)/check/tall_die.tcl
	$(OPENROAD) $(BUILD)/check/tall_die.tcl
	! FLOORPLAN=$(FLOORPLAN_DB) PLACED=$(BUILD)/check/tall_die.odb $(if $(UNLEGALIZED),UNLEGALIZED=1) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/tall_die.log 2>&1
	grep -E '^FAIL .*die height' $(BUILD)/check/tall_die.log

# layout picture, cells coloured by unit
PICTURE_DB ?= $(PLACED_DB)
picture: $(PICTURE_DB)
	INPUT=$(PICTURE_DB) BOXES=$(dir $(PICTURE_DB))boxes.txt $(OPENROAD) flow/picture.tcl
	BOXES=$(dir $(PICTURE_DB))boxes.txt PNG=$(abspath $(basename $(PICTURE_DB)).png) klayout -zz -r flow/picture.py

# constraints and taps before routing
early: $(CHECK_DB)
	signoff run signoff/lesath_sync.toml --early $(CHECK_DB)

# every result, the machine's sign-off in full and the project's own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/check

FORCE:

# checks and views kept in their own files
include $(sort $(wildcard mk/*.mk))
