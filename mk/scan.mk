# scan flush
# DB and NETLIST count only from the command line, and NETLIST is never a
# prerequisite here, or the synthesis rule would write over it.
.PHONY: scan-flush scan-flush-fault

SCAN_DB := $(if $(filter command line,$(origin DB)),$(DB),$(BUILD)/final/lesath_sync.odb)
SCAN_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
SCAN_WORK ?= $(BUILD)/scan/flush
SCAN_CELLS := $(BUILD)/scan/cells.v
SCAN_LIBERTY := $(foreach flavor,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_*.lib*)))

# cell models from the kit's Liberty
$(SCAN_CELLS):
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBERTY)"
	yosys -q -l $(BUILD)/scan/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	mv $@.new $@

# The netlist is written again on every run, so that an older one never
# stands in for it.
define write_netlist
@mkdir -p $(dir $(2))
@test -f $(1) || { echo "no database $(1)"; false; }
printf '%s\n' 'read_db $(1)' 'write_verilog $(2)' > $(2).tcl
$(OPENROAD) $(2).tcl > $(2).log 2>&1 || { cat $(2).log; false; }
test -s $(2)
endef

scan-flush: $(SCAN_CELLS)
	@mkdir -p $(SCAN_WORK)
ifeq ($(SCAN_NETLIST),)
	$(call write_netlist,$(SCAN_DB),$(SCAN_WORK)/lesath_sync.v)
else
	@test -s $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; false; }
endif
	python3 scripts/scan_flush.py run --netlist $(or $(SCAN_NETLIST),$(SCAN_WORK)/lesath_sync.v) \
	  --cells $(SCAN_CELLS) --work $(SCAN_WORK) --threads $(THREADS) | tee $(SCAN_WORK)/scan_flush.log

# fault: chain 3's middle scan input tied low, which must fail chain 3 alone
SCAN_FAULT := $(BUILD)/scan/fault

scan-flush-fault: $(SCAN_CELLS)
ifeq ($(SCAN_NETLIST),)
	$(call write_netlist,$(SCAN_DB),$(SCAN_FAULT)/clean.v)
else
	@test -s $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; false; }
endif
	python3 scripts/scan_flush.py plant --netlist $(or $(SCAN_NETLIST),$(SCAN_FAULT)/clean.v) \
	  --cells $(SCAN_CELLS) --chain 3 --out $(SCAN_FAULT)/lesath_sync.v
	! $(MAKE) --no-print-directory scan-flush NETLIST=$(SCAN_FAULT)/lesath_sync.v SCAN_WORK=$(SCAN_FAULT)/run \
	  > $(SCAN_FAULT)/scan_flush.log 2>&1
	grep -E '^chain [0-9]+ .*(pass|FAIL)$$|^SCAN FLUSH' $(SCAN_FAULT)/scan_flush.log
	grep -q '^chain 3  length none .*FAIL$$' $(SCAN_FAULT)/scan_flush.log
	test $$(grep -c '^chain [0-9]* .*FAIL$$' $(SCAN_FAULT)/scan_flush.log) -eq 1
	grep -q '^SCAN FLUSH FAIL' $(SCAN_FAULT)/scan_flush.log
	@echo "scan-flush-fault: the flush failed on chain 3 alone, as planted"
