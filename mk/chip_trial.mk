# chip-level route trial on the abstract
CHIP_TRIAL := $(BUILD)/chip_trial
# mk/views.mk, read after this file, writes the abstract here
CHIP_TRIAL_VIEWS := $(BUILD)/views
CHIP_TRIAL_THREADS ?= 4
CHIP_TRIAL_RUN = THREADS=$(CHIP_TRIAL_THREADS) openroad -no_init -no_splash -threads $(CHIP_TRIAL_THREADS) -exit scripts/chip_trial.tcl
.PHONY: chip-trial chip-trial-fault

chip-trial: $(CHIP_TRIAL_VIEWS)/lesath_sync.lef
	rm -rf $(CHIP_TRIAL)/abstract
	mkdir -p $(CHIP_TRIAL)
	LEF=$(CHIP_TRIAL_VIEWS)/lesath_sync.lef WORK=$(CHIP_TRIAL)/abstract $(CHIP_TRIAL_RUN) 2>&1 | tee $(CHIP_TRIAL)/abstract.log

# fault: ddc_i[0] half an M4 track (0.024 um) off the chip's tracks, which the
# trial must fail on and name
chip-trial-fault: $(CHIP_TRIAL_VIEWS)/lesath_sync.lef
	rm -rf $(CHIP_TRIAL)/fault
	mkdir -p $(CHIP_TRIAL)/fault
	awk '/^ *PIN ddc_i\[0\]$$/ { inside = 1 } \
	  inside && /^ *RECT / && !done { $$3 = sprintf("%.3f", $$3 + 0.024); $$5 = sprintf("%.3f", $$5 + 0.024); \
	    $$0 = "        " $$0; done = 1 } \
	  { print }' $(CHIP_TRIAL_VIEWS)/lesath_sync.lef > $(CHIP_TRIAL)/fault/lesath_sync.lef
	! cmp -s $(CHIP_TRIAL_VIEWS)/lesath_sync.lef $(CHIP_TRIAL)/fault/lesath_sync.lef
	! LEF=$(CHIP_TRIAL)/fault/lesath_sync.lef WORK=$(CHIP_TRIAL)/fault $(CHIP_TRIAL_RUN) > $(CHIP_TRIAL)/fault.log 2>&1
	grep -E '^chip trial: FAIL' $(CHIP_TRIAL)/fault/chip_trial.rpt
	grep -E 'No access point for ch[0-4]/ddc_i\[0\]' $(CHIP_TRIAL)/fault/chip_trial.rpt

# feedthrough arc delays at SS and FF
FEED_DB ?= $(FINAL_DB)
.PHONY: feedthrough-delays
feedthrough-delays: $(FEED_DB)
	for corner in SS FF; do \
	  DB=$(FEED_DB) CORNER=$$corner $(if $(wildcard $(basename $(FEED_DB)).spef),SPEF=$(basename $(FEED_DB)).spef) \
	    $(OPENROAD) scripts/feedthrough_delays.tcl || exit 1; \
	done
