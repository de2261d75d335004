project := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
platform_dir := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = lesath_sync
export PLATFORM = asap7

# the package first, then every other module
export VERILOG_FILES = $(project)/rtl/lesath_pkg.sv $(filter-out %/lesath_pkg.sv,$(sort $(wildcard $(project)/rtl/*.sv))) $(EXTRA_RTL)
export SDC_FILE = $(project)/flow/constraints/lesath_sync.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, LVT only; RVT and SLVT enter in the back end
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 976

# the stock full-adder map and the generic abc pass both slow the multipliers
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# a port that only passes a signal on is written as an assign, not as a
# buffer, since the floorplan would remove that buffer anyway
export SYNTH_INSBUF = 0

# one module per unit in the netlist, so cells keep their unit's name.
# constants are still carried across the kept module ports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1

# the stock script's register renaming is a no-op in this yosys
export SYNTH_SCRIPT = $(project)/flow/synth.tcl

export ADDITIONAL_LEFS = $(platform_dir)/lef/fakeram_256x64.lef $(platform_dir)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(platform_dir)/lib/NLDM/fakeram_256x64.lib $(platform_dir)/lib/NLDM/fakeram_256x128.lib
