# hand-off views
# Each corner's model has a session of its own, since a session with several
# corners gives the fast model the slow clock-to-output.
DB ?= $(BUILD)/final/lesath_sync.odb
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
STA := sta -no_init -no_splash -exit

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(foreach model,late early,$(VIEWS)/lesath_sync_$(corner)_$(model).lib) \
    $(VIEWS)/lesath_sync_$(corner).clocks $(VIEWS)/lesath_sync_$(corner).spef \
    $(foreach model,late early,$(VIEWS)/lesath_sync_$(corner)_shift_$(model).lib) $(VIEWS)/lesath_sync_$(corner)_shift.clocks) \
  $(VIEWS)/lesath_sync_func.sdc $(VIEWS)/lesath_sync_shift.sdc $(VIEWS)/lesath_sync.lef $(VIEWS)/lesath_sync.v
ifeq ($(DB),$(BUILD)/final/lesath_sync.odb)
VIEW_FILES += $(VIEWS)/lesath_sync.gds
endif
# layout kept covered beside the abstract's pins, final database only
LAYOUT_GDS := $(if $(filter $(BUILD)/final/lesath_sync.odb,$(DB)),$(BUILD)/final/lesath_sync.gds)

.PHONY: views liberty-check liberty-check-fault stack stack-fault stack-shift-fault

$(VIEWS)/inputs.md5: $(DB) $(LAYOUT_GDS) FORCE
	$(call checksum,$(DB) $(LAYOUT_GDS) scripts/write_views.tcl scripts/abstract_pins.py $(SDC) $(SETTINGS))

# early model, clock arrivals and parasitics from the late model's session
$(VIEWS)/lesath_sync_%_late.lib: $(VIEWS)/inputs.md5
	DB=$(DB) VIEWS=$(VIEWS) CORNER=$* WRITE="liberty spef" TIMING_VIEW=1 SIGNOFF_MODE=func \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/$*.log

$(VIEWS)/lesath_sync_%_early.lib $(VIEWS)/lesath_sync_%.clocks $(VIEWS)/lesath_sync_%.spef: $(VIEWS)/lesath_sync_%_late.lib ;

# shift models
# make takes the rule with the shorter stem, so these names do not fall to
# the func rules above.
$(VIEWS)/lesath_sync_%_shift_late.lib: $(VIEWS)/inputs.md5
	DB=$(DB) VIEWS=$(VIEWS) CORNER=$* WRITE=liberty TIMING_VIEW=1 SIGNOFF_MODE=shift \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/$*_shift.log

$(VIEWS)/lesath_sync_%_shift_early.lib $(VIEWS)/lesath_sync_%_shift.clocks: $(VIEWS)/lesath_sync_%_shift_late.lib ;

$(VIEWS)/lesath_sync_func.sdc: $(VIEWS)/inputs.md5
	env -u TIMING_VIEW DB=$(DB) LAYOUT_GDS=$(LAYOUT_GDS) VIEWS=$(VIEWS) CORNER=SS WRITE="sdc lef verilog" SIGNOFF_MODE=func \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/func.log

$(VIEWS)/lesath_sync.lef $(VIEWS)/lesath_sync.v: $(VIEWS)/lesath_sync_func.sdc ;

$(VIEWS)/lesath_sync_shift.sdc: $(VIEWS)/inputs.md5
	env -u TIMING_VIEW DB=$(DB) VIEWS=$(VIEWS) CORNER=SS WRITE=sdc SIGNOFF_MODE=shift \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/shift.log

$(VIEWS)/lesath_sync.gds: $(BUILD)/final/lesath_sync.gds
	cp $< $@

views: $(VIEW_FILES)

# port timing of the models against the database
# Every corner is compared before the verdict, so one failure hides no other.
LIBERTY_CHECK := $(BUILD)/liberty_check

$(LIBERTY_CHECK)/%.design: $(VIEWS)/inputs.md5 scripts/liberty_check.tcl
	@mkdir -p $(@D)
	env -u MODELS DB=$(DB) WORK=$(LIBERTY_CHECK) CORNER=$* MODE=func TIMING_VIEW=1 \
	  $(OPENROAD) scripts/liberty_check.tcl 2>&1 | tee $(LIBERTY_CHECK)/$*.log

$(LIBERTY_CHECK)/%_shift.design: $(VIEWS)/inputs.md5 scripts/liberty_check.tcl
	@mkdir -p $(@D)
	env -u MODELS DB=$(DB) WORK=$(LIBERTY_CHECK) CORNER=$* MODE=shift TIMING_VIEW=1 \
	  $(OPENROAD) scripts/liberty_check.tcl 2>&1 | tee $(LIBERTY_CHECK)/$*_shift.log

liberty-check: $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_CHECK)/$(corner).design $(VIEWS)/lesath_sync_$(corner)_early.lib \
    $(LIBERTY_CHECK)/$(corner)_shift.design $(VIEWS)/lesath_sync_$(corner)_shift_early.lib)
	status=0; for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	  MODELS=$(VIEWS) WORK=$(LIBERTY_CHECK) CORNER=$$corner MODE=$$mode $(STA) scripts/liberty_check.tcl || status=1; \
	done; done; exit $$status

# fault: fft_valid clock-to-output 25 ps slower in the SS models
LIBERTY_FAULT := $(LIBERTY_CHECK)/fault

liberty-check-fault: $(LIBERTY_CHECK)/SS.design $(VIEWS)/lesath_sync_SS_early.lib
	rm -rf $(LIBERTY_FAULT)
	mkdir -p $(LIBERTY_FAULT)/planted
	cp $(LIBERTY_CHECK)/SS.design $(LIBERTY_CHECK)/SS.wrapper.v $(LIBERTY_FAULT)
	cp $(LIBERTY_CHECK)/SS.design $(LIBERTY_CHECK)/SS.wrapper.v $(LIBERTY_FAULT)/planted
	for model in late early; do \
	  awk '/pin\("fft_valid"\)/ { inside = 1 } \
	    inside && !done && /values\(/ { \
	      match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), cells, ","); row = ""; \
	      for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", cells[i] + 25); \
	      $$0 = substr($$0, 1, RSTART) row substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	    { print }' $(VIEWS)/lesath_sync_SS_$$model.lib > $(LIBERTY_FAULT)/planted/lesath_sync_SS_$$model.lib; \
	  ! cmp -s $(VIEWS)/lesath_sync_SS_$$model.lib $(LIBERTY_FAULT)/planted/lesath_sync_SS_$$model.lib || exit 1; \
	done
	-MODELS=$(VIEWS) WORK=$(LIBERTY_FAULT) CORNER=SS $(STA) scripts/liberty_check.tcl > $(LIBERTY_FAULT)/written.log 2>&1
	grep -E '^ok +fft_valid ' $(LIBERTY_FAULT)/SS.rpt
	! MODELS=$(LIBERTY_FAULT)/planted WORK=$(LIBERTY_FAULT)/planted CORNER=SS $(STA) scripts/liberty_check.tcl
	grep -E '^FAIL +fft_valid +[0-9]+ +[1-3][0-9]\.[0-9] +[1-3][0-9]\.[0-9] ' $(LIBERTY_FAULT)/planted/SS.rpt

# stack of five through the models
STACK := $(BUILD)/stack

stack: $(foreach corner,SS FF,$(VIEWS)/lesath_sync_$(corner)_early.lib $(VIEWS)/lesath_sync_$(corner).clocks \
    $(VIEWS)/lesath_sync_$(corner)_shift_early.lib $(VIEWS)/lesath_sync_$(corner)_shift.clocks)
	status=0; for corner in SS FF; do for mode in func shift; do \
	  MODELS=$(VIEWS) WORK=$(STACK) CORNER=$$corner MODE=$$mode $(STA) scripts/stack.tcl || status=1; \
	done; done; exit $$status

# fault: apb_prdata_s[0] to apb_prdata_n[0] 1.5 ns slower in the late SS model
STACK_FAULT := $(STACK)/fault

stack-fault: $(VIEWS)/lesath_sync_SS_early.lib $(VIEWS)/lesath_sync_SS.clocks
	rm -rf $(STACK_FAULT)
	mkdir -p $(STACK_FAULT)
	cp $(VIEWS)/lesath_sync_SS_early.lib $(VIEWS)/lesath_sync_SS.clocks $(STACK_FAULT)
	awk '/^ *pin\(/ { inside = ($$0 ~ /pin\("apb_prdata_n\[0\]"\)/); armed = 0 } \
	  inside && /related_pin/ { armed = ($$0 ~ /"apb_prdata_s\[0\]"/) } \
	  armed && /cell_(rise|fall)/ { table = 1 } \
	  table && /values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), cells, ","); row = ""; \
	    for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", cells[i] + 1500); \
	    $$0 = substr($$0, 1, RSTART) row substr($$0, RSTART + RLENGTH - 1); table = 0 } \
	  { print }' $(VIEWS)/lesath_sync_SS_late.lib > $(STACK_FAULT)/lesath_sync_SS_late.lib
	! cmp -s $(VIEWS)/lesath_sync_SS_late.lib $(STACK_FAULT)/lesath_sync_SS_late.lib
	! MODELS=$(STACK_FAULT) WORK=$(STACK_FAULT) CORNER=SS $(STA) scripts/stack.tcl
	grep -E 'negative setup slack .* to apb_prdata\[0\]$$' $(STACK_FAULT)/SS.rpt

# shift fault: scan_en_n to scan_en_s 3 ns slower in the late SS shift model
stack-shift-fault: $(VIEWS)/lesath_sync_SS_shift_early.lib $(VIEWS)/lesath_sync_SS_shift.clocks
	rm -rf $(STACK_FAULT)/shift
	mkdir -p $(STACK_FAULT)/shift
	cp $(VIEWS)/lesath_sync_SS_shift_early.lib $(VIEWS)/lesath_sync_SS_shift.clocks $(STACK_FAULT)/shift
	awk '/^ *pin\(/ { inside = ($$0 ~ /pin\("scan_en_s"\)/); armed = 0 } \
	  inside && /related_pin/ { armed = ($$0 ~ /"scan_en_n"/) } \
	  armed && /cell_(rise|fall)/ { table = 1 } \
	  table && /values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), cells, ","); row = ""; \
	    for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", cells[i] + 3000); \
	    $$0 = substr($$0, 1, RSTART) row substr($$0, RSTART + RLENGTH - 1); table = 0 } \
	  { print }' $(VIEWS)/lesath_sync_SS_shift_late.lib > $(STACK_FAULT)/shift/lesath_sync_SS_shift_late.lib
	! cmp -s $(VIEWS)/lesath_sync_SS_shift_late.lib $(STACK_FAULT)/shift/lesath_sync_SS_shift_late.lib
	! MODELS=$(STACK_FAULT)/shift WORK=$(STACK_FAULT)/shift CORNER=SS MODE=shift $(STA) scripts/stack.tcl
	grep -E 'negative setup slack .* to channel4/scan_en_n$$' $(STACK_FAULT)/shift/SS_shift.rpt

# LEF against GDS
LEF_GDS := $(BUILD)/lef_gds
.PHONY: lef-gds-check lef-gds-check-fault

lef-gds-check: $(VIEWS)/lesath_sync.lef $(VIEWS)/lesath_sync.gds
	@mkdir -p $(LEF_GDS)
	$${PYTHON_EXE:-python3} scripts/lef_gds_check.py --lef $(VIEWS)/lesath_sync.lef --gds $(VIEWS)/lesath_sync.gds \
	  --report $(LEF_GDS)/lef_gds.rpt

# fault: ts_s[5] one M5 track (48 nm) east in the LEF
lef-gds-check-fault: $(VIEWS)/lesath_sync.lef $(VIEWS)/lesath_sync.gds
	@mkdir -p $(LEF_GDS)/fault
	awk '/^ *PIN ts_s\[5\]$$/ { inside = 1 } \
	  inside && /^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); \
	    $$0 = "        " $$0; done = 1 } \
	  { print }' $(VIEWS)/lesath_sync.lef > $(LEF_GDS)/fault/lesath_sync.lef
	! cmp -s $(VIEWS)/lesath_sync.lef $(LEF_GDS)/fault/lesath_sync.lef
	! $${PYTHON_EXE:-python3} scripts/lef_gds_check.py --lef $(LEF_GDS)/fault/lesath_sync.lef --gds $(VIEWS)/lesath_sync.gds \
	  --report $(LEF_GDS)/fault/lef_gds.rpt
	grep -E '^FAIL pin rectangle not drawn in metal in the GDS: ts_s\[5\] M5' $(LEF_GDS)/fault/lef_gds.rpt
	grep -E '^FAIL GDS pin shape on M5 that no LEF pin holds' $(LEF_GDS)/fault/lef_gds.rpt

# view checksums with their write dates blanked
VIEWS_RECORD := $(VIEWS)/views.md5
RECORD ?= runs/views.md5
.PHONY: views-record views-compare views-compare-fault

views-record: views
	$${PYTHON_EXE:-python3} scripts/views_md5.py --views $(VIEWS) --write $(VIEWS_RECORD) \
	  --header "written from $(DB)"

views-compare: views
	$${PYTHON_EXE:-python3} scripts/views_md5.py --views $(VIEWS) --check $(RECORD)

# fault: other write dates must pass, one doubled SPEF capacitance must fail
VIEWS_FAULT := $(BUILD)/views_fault

views-compare-fault: views-record
	rm -rf $(VIEWS_FAULT)
	for copy in dated changed; do \
	  mkdir -p $(VIEWS_FAULT)/$$copy; \
	  for view in $(VIEWS)/lesath_sync*; do ln -s $(abspath $(VIEWS))/$$(basename $$view) $(VIEWS_FAULT)/$$copy/; done; \
	  rm $(VIEWS_FAULT)/$$copy/lesath_sync_SS.spef; \
	done
	rm $(VIEWS_FAULT)/dated/lesath_sync.gds
	$${PYTHON_EXE:-python3} scripts/views_plant.py dates $(VIEWS)/lesath_sync.gds $(VIEWS_FAULT)/dated/lesath_sync.gds
	$${PYTHON_EXE:-python3} scripts/views_plant.py dates $(VIEWS)/lesath_sync_SS.spef $(VIEWS_FAULT)/dated/lesath_sync_SS.spef
	$${PYTHON_EXE:-python3} scripts/views_plant.py value $(VIEWS)/lesath_sync_SS.spef $(VIEWS_FAULT)/changed/lesath_sync_SS.spef
	! cmp -s $(VIEWS)/lesath_sync.gds $(VIEWS_FAULT)/dated/lesath_sync.gds
	! cmp -s $(VIEWS)/lesath_sync_SS.spef $(VIEWS_FAULT)/dated/lesath_sync_SS.spef
	$${PYTHON_EXE:-python3} scripts/views_md5.py --views $(VIEWS_FAULT)/dated --check $(VIEWS_RECORD)
	! $${PYTHON_EXE:-python3} scripts/views_md5.py --views $(VIEWS_FAULT)/changed --check $(VIEWS_RECORD) \
	  > $(VIEWS_FAULT)/changed.log
	cat $(VIEWS_FAULT)/changed.log
	grep -E '^FAIL lesath_sync_SS.spef: ' $(VIEWS_FAULT)/changed.log
	grep -E '1 failures$$' $(VIEWS_FAULT)/changed.log
