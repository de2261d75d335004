# cells by unit and kind
# the synthesized netlist is counted against its own stat report. With
# CELL_KINDS_DB the count is taken on that database instead (after the
# floorplan, without synthesis buffers and with scan flops), and the netlist
# only gives the module of every instance. Neither file is a prerequisite, so
# this target never starts the flow.
.PHONY: cell-kinds cell-kinds-fault

CELL_KINDS := $(BUILD)/cell_kinds
CELL_KINDS_RUN := $${PYTHON_EXE:-python3} scripts/cell_kinds.py

cell-kinds:
	@mkdir -p $(CELL_KINDS)
	@test -s $(NETLIST) || { echo "no netlist $(NETLIST)"; false; }
ifeq ($(CELL_KINDS_DB),)
	$(CELL_KINDS_RUN) $(NETLIST) --stat $(dir $(NETLIST))synth_stat.txt $(if $(CELL_KINDS_EXPECT),--expect $(CELL_KINDS_EXPECT)) \
	  | tee $(CELL_KINDS)/netlist.txt
else
	@test -f $(CELL_KINDS_DB) || { echo "no database $(CELL_KINDS_DB)"; false; }
	printf '%s\n' 'read_db $(CELL_KINDS_DB)' 'write_verilog $(CELL_KINDS)/database.v' > $(CELL_KINDS)/database.tcl
	openroad -no_init -no_splash -threads 1 -exit $(CELL_KINDS)/database.tcl > $(CELL_KINDS)/database.log 2>&1
	$(CELL_KINDS_RUN) $(CELL_KINDS)/database.v --hierarchy $(NETLIST) | tee $(CELL_KINDS)/database.txt
endif

# the count must fail on the netlist cut off in the middle of a module, and on
# the whole netlist against a stat report that gives one cell more.
cell-kinds-fault:
	@test -s $(NETLIST) || { echo "no netlist $(NETLIST)"; false; }
	@mkdir -p $(CELL_KINDS)/fault
	head -c $$(( $$(stat -c %s $(NETLIST)) / 2 )) $(NETLIST) > $(CELL_KINDS)/fault/truncated.v
	! $(CELL_KINDS_RUN) $(CELL_KINDS)/fault/truncated.v > $(CELL_KINDS)/fault/truncated.txt 2>&1
	cat $(CELL_KINDS)/fault/truncated.txt
	grep -q '^CELL KINDS FAIL' $(CELL_KINDS)/fault/truncated.txt
	awk '/Count including submodules/ { total = 1 } total && / cells$$/ && !done { count = $$1 + 1; sub(/[0-9]+/, count); done = 1 } { print }' \
	  $(dir $(NETLIST))synth_stat.txt > $(CELL_KINDS)/fault/synth_stat.txt
	! $(CELL_KINDS_RUN) $(NETLIST) --stat $(CELL_KINDS)/fault/synth_stat.txt > $(CELL_KINDS)/fault/stat.txt 2>&1
	grep '^CELL KINDS' $(CELL_KINDS)/fault/stat.txt
	grep -q '^CELL KINDS FAIL: .* gives [0-9]* cells besides macros' $(CELL_KINDS)/fault/stat.txt
	@echo "cell-kinds-fault: the count failed on the truncated netlist and on the altered stat report"
