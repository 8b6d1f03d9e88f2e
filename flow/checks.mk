# Utilization and the static IR split between the levels

CHECKS := $(BUILD)/checks
CHECK_ENV = $(STAGE_ENV) SLICE_VIEWS=$(SLICE_DIR)

.PHONY: utilization ir-split

# Utilization and region densities, one session per database. The routed slice is held
# to the freeze target, each region at placement to the flow's limit.
UTILIZATION_STAGES ?= twe_slice/3_place twe_slice/6_final twe_top/3_place twe_top/6_final
utilization: $(foreach stage,$(UTILIZATION_STAGES),$(LAYOUT)/$(stage).odb) scripts/utilization.tcl
	@mkdir -p $(CHECKS)/utilization
	@failed=0; for level_stage in $(UTILIZATION_STAGES); do \
	  level=$${level_stage%/*}; stage=$${level_stage#*/}; log=$(CHECKS)/utilization/$$level.$$stage.log; \
	  $(CHECK_ENV) STAGE_DIR=$(LAYOUT)/$$level LEVEL=$$level STAGE=$$stage \
	    $(PNR_RUN) -log $$log scripts/utilization.tcl > /dev/null 2>&1 || failed=1; \
	  echo "$$level $$stage"; \
	  grep -hE '^(PASS|FAIL|INFO) ' $$log || { echo "utilization $$level $$stage: no figures"; failed=1; }; \
	  grep -hE '^(Error|\[ERROR)' $$log; \
	done; exit $$failed

# Static IR drop of both levels added per rail, from the sign-off command's own reports
IR_SLICE_REPORT ?= $(BUILD)/signoff/twe_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/twe_top/report.json
IR_SPLIT_LIMIT ?= 3

ir-split:
	python3 scripts/ir_split.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_SPLIT_LIMIT)
