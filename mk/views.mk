# hand-off views
# every view is written from one database, the final one unless DB names
# another. Each corner's model has a session of its own, since a session with
# several corners gives the fast model the slow clock-to-output.
DB ?= $(BUILD)/final/lesath_sync.odb
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
STA := sta -no_init -no_splash -exit

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lesath_sync_$(corner).lib $(VIEWS)/lesath_sync_$(corner).spef) \
  $(VIEWS)/lesath_sync_func.sdc $(VIEWS)/lesath_sync_shift.sdc $(VIEWS)/lesath_sync.lef $(VIEWS)/lesath_sync.v
ifeq ($(DB),$(BUILD)/final/lesath_sync.odb)
VIEW_FILES += $(VIEWS)/lesath_sync.gds
endif

.PHONY: views liberty-check liberty-check-fault stack stack-fault

$(VIEWS)/inputs.md5: $(DB) FORCE
	$(call checksum,$(DB) scripts/write_views.tcl $(SDC) $(SETTINGS))

$(VIEWS)/lesath_sync_%.lib: $(VIEWS)/inputs.md5
	DB=$(DB) VIEWS=$(VIEWS) CORNER=$* WRITE="liberty spef" TIMING_VIEW=1 SIGNOFF_MODE=func \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/$*.log

$(VIEWS)/lesath_sync_%.spef: $(VIEWS)/lesath_sync_%.lib ;

$(VIEWS)/lesath_sync_func.sdc: $(VIEWS)/inputs.md5
	env -u TIMING_VIEW DB=$(DB) VIEWS=$(VIEWS) CORNER=SS WRITE="sdc lef verilog" SIGNOFF_MODE=func \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/func.log

$(VIEWS)/lesath_sync.lef $(VIEWS)/lesath_sync.v: $(VIEWS)/lesath_sync_func.sdc ;

$(VIEWS)/lesath_sync_shift.sdc: $(VIEWS)/inputs.md5
	env -u TIMING_VIEW DB=$(DB) VIEWS=$(VIEWS) CORNER=SS WRITE=sdc SIGNOFF_MODE=shift \
	  $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(VIEWS)/shift.log

$(VIEWS)/lesath_sync.gds: $(BUILD)/final/lesath_sync.gds
	cp $< $@

views: $(VIEW_FILES)

# port timing of the models against the database
# the database side is timed once for each corner and kept. Every corner's
# model is compared before the verdict, so one failure hides no other.
LIBERTY_CHECK := $(BUILD)/liberty_check

$(LIBERTY_CHECK)/%.design: $(VIEWS)/inputs.md5 scripts/liberty_check.tcl
	@mkdir -p $(@D)
	env -u LIBERTY DB=$(DB) WORK=$(LIBERTY_CHECK) CORNER=$* TIMING_VIEW=1 \
	  $(OPENROAD) scripts/liberty_check.tcl 2>&1 | tee $(LIBERTY_CHECK)/$*.log

liberty-check: $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_CHECK)/$(corner).design $(VIEWS)/lesath_sync_$(corner).lib)
	status=0; for corner in $(VIEW_CORNERS); do \
	  LIBERTY=$(VIEWS)/lesath_sync_$$corner.lib WORK=$(LIBERTY_CHECK) CORNER=$$corner $(STA) scripts/liberty_check.tcl || status=1; \
	done; exit $$status

# the check must fail on a copy of the SS model whose fft_valid clock-to-output
# arc is 25 ps slower, and name that port, which passes in the model as written.
LIBERTY_FAULT := $(LIBERTY_CHECK)/fault

liberty-check-fault: $(LIBERTY_CHECK)/SS.design $(VIEWS)/lesath_sync_SS.lib
	rm -rf $(LIBERTY_FAULT)
	mkdir -p $(LIBERTY_FAULT)/planted
	cp $(LIBERTY_CHECK)/SS.design $(LIBERTY_CHECK)/SS.wrapper.v $(LIBERTY_FAULT)
	cp $(LIBERTY_CHECK)/SS.design $(LIBERTY_CHECK)/SS.wrapper.v $(LIBERTY_FAULT)/planted
	awk '/pin\("fft_valid"\)/ { inside = 1 } \
	  inside && !done && /values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), cells, ","); row = ""; \
	    for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", cells[i] + 25); \
	    $$0 = substr($$0, 1, RSTART) row substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	  { print }' $(VIEWS)/lesath_sync_SS.lib > $(LIBERTY_FAULT)/planted/lesath_sync_SS.lib
	! cmp -s $(VIEWS)/lesath_sync_SS.lib $(LIBERTY_FAULT)/planted/lesath_sync_SS.lib
	-LIBERTY=$(VIEWS)/lesath_sync_SS.lib WORK=$(LIBERTY_FAULT) CORNER=SS $(STA) scripts/liberty_check.tcl > $(LIBERTY_FAULT)/written.log 2>&1
	grep -E '^ok +fft_valid ' $(LIBERTY_FAULT)/SS.rpt
	! LIBERTY=$(LIBERTY_FAULT)/planted/lesath_sync_SS.lib WORK=$(LIBERTY_FAULT)/planted CORNER=SS $(STA) scripts/liberty_check.tcl
	grep -E '^FAIL +fft_valid ' $(LIBERTY_FAULT)/planted/SS.rpt

# five abutted instances through the models, setup and hold at SS and FF
STACK := $(BUILD)/stack

stack: $(VIEWS)/lesath_sync_SS.lib $(VIEWS)/lesath_sync_FF.lib
	status=0; for corner in SS FF; do \
	  LIBERTY=$(VIEWS)/lesath_sync_$$corner.lib WORK=$(STACK) CORNER=$$corner $(STA) scripts/stack.tcl || status=1; \
	done; exit $$status

# the stack must fail on a copy of the SS model whose apb_prdata_s[0] to
# apb_prdata_n[0] feedthrough is 1.5 ns slower, with a negative setup slack
# on the read that crosses it four times.
STACK_FAULT := $(STACK)/fault

stack-fault: $(VIEWS)/lesath_sync_SS.lib
	rm -rf $(STACK_FAULT)
	mkdir -p $(STACK_FAULT)
	awk '/^ *pin\(/ { inside = ($$0 ~ /pin\("apb_prdata_n\[0\]"\)/); armed = 0 } \
	  inside && /related_pin/ { armed = ($$0 ~ /"apb_prdata_s\[0\]"/) } \
	  armed && /cell_(rise|fall)/ { table = 1 } \
	  table && /values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), cells, ","); row = ""; \
	    for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", cells[i] + 1500); \
	    $$0 = substr($$0, 1, RSTART) row substr($$0, RSTART + RLENGTH - 1); table = 0 } \
	  { print }' $(VIEWS)/lesath_sync_SS.lib > $(STACK_FAULT)/lesath_sync_SS.lib
	! cmp -s $(VIEWS)/lesath_sync_SS.lib $(STACK_FAULT)/lesath_sync_SS.lib
	! LIBERTY=$(STACK_FAULT)/lesath_sync_SS.lib WORK=$(STACK_FAULT) CORNER=SS $(STA) scripts/stack.tcl
	grep -E 'negative setup slack .* to apb_prdata\[0\]$$' $(STACK_FAULT)/SS.rpt
