# wire model against extraction
# DB counts only from the command line and no database is a prerequisite, so
# this target never starts the flow.
.PHONY: rc-correlation

RC_DB := $(if $(filter command line,$(origin DB)),$(DB),$(BUILD)/route/lesath_sync.odb)
RC_GUIDES ?= $(BUILD)/grt/lesath_sync.odb
RC_WORK ?= $(BUILD)/rc_correlation
RC_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
RC_PYTHON := $${PYTHON_EXE:-python3} scripts/rc_correlation.py --work $(RC_WORK) --database $(RC_DB) \
  --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl
NETS ?= worst

rc-correlation:
	@test -f $(RC_DB) || { echo "no database $(RC_DB)"; false; }
	@mkdir -p $(RC_WORK)
	rm -f $(RC_WORK)/*.spef $(RC_WORK)/nets.npz $(RC_WORK)/routed.def $(RC_WORK)/nets.txt $(RC_WORK)/rc_correlation.rpt $(RC_WORK)/fitted_rc.tcl
	DB=$(RC_DB) WORK=$(RC_WORK) NETS="$(NETS)" $(RC_OPENROAD) scripts/rc_correlation.tcl 2>&1 | tee $(RC_WORK)/extract.log
	$(RC_PYTHON) --fit-only
ifneq ($(wildcard $(RC_GUIDES)),)
	DB=$(RC_GUIDES) WORK=$(RC_WORK) GUIDES=1 FITTED=$(RC_WORK)/fitted_rc.tcl $(RC_OPENROAD) scripts/rc_correlation.tcl 2>&1 \
	  | tee $(RC_WORK)/guides.log
	$(RC_PYTHON) --guides $(RC_WORK)/guides_platform.spef --fitted-guides $(RC_WORK)/guides_fitted.spef
else
	@echo "no global route database $(RC_GUIDES), so no guide-based estimate"
	$(RC_PYTHON)
endif
