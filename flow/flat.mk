# Flat timing and port skew across the top and its slices

FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES ?= func shift shift_free
FLAT_CORNERS ?= SS FF
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

# The kit's extraction rules hold one model, so the top's SPEF serves every corner.
# The slice's views were extracted in a session per corner, and each run takes its own
# (CORNER in the name stands for the run's corner).
FLAT_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/views/6_final_CORNER.spef

# Constraints of each session. shift_free is the shift mode with scan_en left free, so
# that no clock gate's clock is stopped by the case analysis on its test enable.
FLAT_FUNC_SDC ?= constraints/twe_top_func.sdc
FLAT_SHIFT_SDC ?= constraints/twe_top_shift.sdc
FLAT_FREE_SDC ?= constraints/twe_top_shift_free.sdc
FLAT_SDC_func = $(FLAT_FUNC_SDC)
FLAT_SDC_shift = $(FLAT_SHIFT_SDC)
FLAT_SDC_shift_free = $(FLAT_FREE_SDC)
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(mode)=$(FLAT_SDC_$(mode)))

FLAT_INPUTS := $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
  $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_SLICE_SPEF)))
FLAT_ENV = $(STAGE_ENV) STAGE_DIR=$(FLAT_DIR) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF)

.PHONY: flat-timing port-skew

# One session per mode and corner. Every run goes ahead, and any failure fails the target.
flat-timing: $(FLAT_INPUTS) $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC) $(FLAT_FREE_SDC) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@failed=0; for run in $(FLAT_RUNS); do mode=$${run%%=*}; for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	  $(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=$${run#*=} SLICE_SPEF=$(subst CORNER,$$corner,$(FLAT_SLICE_SPEF)) \
	    $(PNR_RUN) -log $$log scripts/flat_timing.tcl > /dev/null 2>&1 || failed=1; \
	  grep -hE '^(setup|hold) ' $$log | sed "s/^/$$mode $$corner /"; \
	  grep -h '^flat timing' $$log || { echo "flat timing $$mode $$corner: no verdict"; grep -h '^Error' $$log; failed=1; }; \
	done; done; exit $$failed

# The slice port budgets count both sides of a port from the slice's mean clock arrival
# and assume the port registers of both levels clocked there. Each level subtracts the
# full setup uncertainty of 25 ps on its own side, while the flat path needs it once, so
# the split holds 25 ps that neither level spends, and that is all it allows for the
# two registers of a pair to be clocked apart. Hold is covered by the minimum budgets,
# which take off the measured clock offset between the levels. So every pair, gate pairs
# and scan pairs included, is held to the setup uncertainty. A budget that keeps its own
# allowance for skew raises this limit by that allowance.
PORT_SKEW_LIMIT ?= 25
PORT_SKEW_MODES ?= func shift

# One session per mode and corner: func for the data ports, shift for the scan ports
port-skew: $(FLAT_INPUTS) $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC) scripts/port_skew.tcl
	@mkdir -p $(FLAT_DIR)
	@failed=0; for mode in $(PORT_SKEW_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/port_skew_$${mode}_$$corner.log; \
	  sdc=$$(case $$mode in func) echo $(FLAT_FUNC_SDC);; shift) echo $(FLAT_SHIFT_SDC);; esac); \
	  $(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=$$sdc SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
	    SLICE_SPEF=$(subst CORNER,$$corner,$(FLAT_SLICE_SPEF)) \
	    $(PNR_RUN) -log $$log scripts/port_skew.tcl > /dev/null 2>&1 || failed=1; \
	  grep -h '^port skew' $$log || { echo "port skew $$mode $$corner: no verdict"; grep -h '^Error' $$log; failed=1; }; \
	done; done; exit $$failed

# Delays of the final layouts for the scan shift with delays, one session per level and
# corner, from the netlists and parasitics that flat timing reads, under the shift
# constraints. They are written again on every call, so they follow the layout.
SDF_DIR := $(BUILD)/sdf
SDF_CORNERS ?= SS FF
SDF_ENV = $(FLAT_ENV) STAGE_DIR=$(SDF_DIR)
SDF_SDC_twe_slice = constraints/twe_slice_shift.sdc
SDF_SDC_twe_top = constraints/twe_top_shift.sdc

.PHONY: sdf-twe_slice sdf-twe_top
sdf-twe_slice: $(FLAT_SLICE_NETLIST) $(foreach corner,$(SDF_CORNERS),$(subst CORNER,$(corner),$(FLAT_SLICE_SPEF)))
sdf-twe_top: $(FLAT_INPUTS)
sdf-twe_slice sdf-twe_top: sdf-%: scripts/write_sdf.tcl
	@mkdir -p $(SDF_DIR)
	@failed=0; for corner in $(SDF_CORNERS); do \
	  log=$(SDF_DIR)/$*_$$corner.log; rm -f $(SDF_DIR)/$*_$$corner.sdf; \
	  $(SDF_ENV) LEVEL=$* CORNER=$$corner SDC=$(SDF_SDC_$*) SDF=$(SDF_DIR)/$*_$$corner.sdf \
	    SLICE_SPEF=$(subst CORNER,$$corner,$(FLAT_SLICE_SPEF)) \
	    $(PNR_RUN) -log $$log scripts/write_sdf.tcl > /dev/null 2>&1 || failed=1; \
	  grep -h '^sdf ' $$log || { echo "sdf $* $$corner: not written"; grep -h '^Error' $$log; failed=1; }; \
	done; exit $$failed
