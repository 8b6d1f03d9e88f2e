# Utilization and the static IR split between the levels

CHECKS := $(BUILD)/checks
CHECK_ENV = $(STAGE_ENV) SLICE_VIEWS=$(SLICE_DIR)

.PHONY: utilization ir-split

# Utilization and region densities, one session per database. The placed slice is held
# to the freeze target and each placed region to the flow's limit. The routed stages are
# reported with their growth since placement. Stages are judged as built and never
# rebuilt here, so a missing one fails.
UTILIZATION_STAGES ?= twe_slice/3_place twe_slice/6_final twe_top/3_place twe_top/6_final
utilization: scripts/utilization.tcl
	@mkdir -p $(CHECKS)/utilization
	@failed=0; for level_stage in $(UTILIZATION_STAGES); do \
	  level=$${level_stage%/*}; stage=$${level_stage#*/}; log=$(CHECKS)/utilization/$$level.$$stage.log; \
	  echo "$$level $$stage"; \
	  if [ ! -f $(LAYOUT)/$$level/$$stage.odb ]; then \
	    echo "utilization $$level $$stage: FAIL, $(LAYOUT)/$$level/$$stage.odb is missing"; failed=1; continue; \
	  fi; \
	  $(CHECK_ENV) STAGE_DIR=$(LAYOUT)/$$level LEVEL=$$level STAGE=$$stage PLACED_DEF=$(LAYOUT)/$$level/3_place.def \
	    $(PNR_RUN) -log $$log scripts/utilization.tcl > /dev/null 2>&1 || failed=1; \
	  grep -hE '^(PASS|FAIL|INFO) ' $$log || { echo "utilization $$level $$stage: no figures"; failed=1; }; \
	  grep -hE '^(Error|\[ERROR)' $$log; \
	done; exit $$failed

# Static IR drop of both levels added per rail, from the sign-off command's own reports
IR_SLICE_REPORT ?= $(BUILD)/signoff/twe_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/twe_top/report.json
IR_SPLIT_LIMIT ?= 3

ir-split:
	python3 scripts/ir_split.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_SPLIT_LIMIT)
