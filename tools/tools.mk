# The installed tools that the flow calls, checked before CI runs

TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done

# Four-state check after reset: the testbench's registers run in the simulator
# from an unknown power-up state. The bench fails on any unknown control
# output once reset has acted, and every assertion counts.
X_CHECK_RTL ?= rtl
X_CHECK_FILES = $(X_CHECK_RTL)/twe_pkg.sv $(X_CHECK_RTL)/twe_slice_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(X_CHECK_RTL)/*.sv))) \
  $(sort $(wildcard macros/model/*.v)) tb/twe_lane_sink.sv tb/twe_tree_memory.sv tb/twe_tb.sv

.PHONY: x-after-reset
x-after-reset:
	@mkdir -p $(BUILD)/x_after_reset
	cd $(BUILD)/x_after_reset && poppy sim --threads 2 $(abspath $(X_CHECK_FILES)) --top twe_tb \
	  +test=registers +period_ns=1.176 > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@tail -n 1 $(BUILD)/x_after_reset/run.log | grep -qx 'BENCH PASS' || { tail -n 20 $(BUILD)/x_after_reset/run.log; exit 1; }
	@echo "x_after_reset: no control output unknown after reset"

# Fixed latencies of the top without contention, from the directed latency
# bench in the simulator: the returned cell to the wake in the farthest slice,
# and an interaction from the westmost slice to the east output register
LATENCY_RTL ?= rtl
LATENCY_LIMIT_wake ?= 8
LATENCY_LIMIT_interaction ?= 6
LATENCY_FILES = $(LATENCY_RTL)/twe_pkg.sv $(LATENCY_RTL)/twe_slice_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(LATENCY_RTL)/*.sv))) \
  $(sort $(wildcard macros/model/*.v)) tb/latency/twe_latency_tb.sv

.PHONY: wake-latency interaction-latency
wake-latency interaction-latency: %-latency:
	@mkdir -p $(BUILD)/latency_$*
	cd $(BUILD)/latency_$* && poppy sim --threads 2 $(abspath $(LATENCY_FILES)) --top twe_latency_tb \
	  +path=$* +limit=$(LATENCY_LIMIT_$*) > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	@grep -E '^(step|FIGURE)' $(BUILD)/latency_$*/run.log
	@grep -qx 'BENCH PASS' $(BUILD)/latency_$*/run.log && ! grep -q 'BENCH FAIL' $(BUILD)/latency_$*/run.log \
	  || { tail -n 30 $(BUILD)/latency_$*/run.log; exit 1; }

# Scan shift through every chain of the final netlists. The tracer reads each
# chain's length and polarity from the netlist and writes them into an include
# for the bench, which shifts a random pattern through all chains at once in the
# simulator, in four states from an unknown start.
SCAN_SLICE_NETLIST ?= $(BUILD)/layout/twe_slice/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/layout/twe_top/6_final.v
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_CELL_DIR = $(SCAN_SHIFT_DIR)/cells
FLOW_HOME ?= /opt/orfs/flow
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES = $(notdir $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_CELLS = $(foreach vt,R L SL,$(addprefix $(SCAN_CELL_DIR)/,$(subst _RVT_,_$(vt)VT_,$(SCAN_KIT_FILES))))
# The kit's own model of its clock gate serves the netlists, so the RTL's model of it stays out
SCAN_MACRO_MODELS = $(filter-out %/ICGx1_ASAP7_75t_R.v,$(sort $(wildcard macros/model/*.v)))
SCAN_TOP_UNSCANNED = $(shell sed -n 's/^set unscanned {\(.*\)}$$/\1/p' flow/twe_top/setup.tcl)

# The kit models only its R cells. The L and SL cells have the same functions,
# so their models are copies with the cell names changed.
$(SCAN_CELL_DIR)/models.done: $(addprefix $(KIT_CELL_MODELS)/,$(SCAN_KIT_FILES))
	@test -n "$(SCAN_KIT_FILES)" || { echo "no cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@mkdir -p $(@D)
	for file in $(SCAN_KIT_FILES); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS)/$$file \
	      > $(@D)/$$(echo $$file | sed "s/_RVT_/_$${vt}VT_/") || exit 1; \
	  done; \
	done
	touch $@

# Scan shift of one level: $(1) level, $(2) design, $(3) netlists, $(4) flops allowed off the chains
define scan_shift_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_CELL_DIR)/models.done
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@rm -f $(SCAN_SHIFT_DIR)/$(1)/scan_chains.svh $(SCAN_SHIFT_DIR)/$(1)/run.log
	@python3 scripts/scan_chains.py --design $(2) $(addprefix --netlist ,$(3)) \
	  --cells $(SCAN_CELLS) $(SCAN_MACRO_MODELS) --unscanned $(4) \
	  --include $(SCAN_SHIFT_DIR)/$(1)/scan_chains.svh > $(SCAN_SHIFT_DIR)/$(1)/chains.log 2>&1; \
	  status=$$$$?; cat $(SCAN_SHIFT_DIR)/$(1)/chains.log; exit $$$$status
	@printf '%s\n' $(abspath $(SCAN_CELLS) $(SCAN_MACRO_MODELS) $(3) tb/scan/twe_scan_tb.sv) > $(SCAN_SHIFT_DIR)/$(1)/files.f
	cd $(SCAN_SHIFT_DIR)/$(1) && poppy sim --threads $(THREADS) -nospecify -I . -f files.f --top twe_scan_tb \
	  > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	@grep -E '^(chain|$(2):)' $(SCAN_SHIFT_DIR)/$(1)/run.log
	@grep -qx 'BENCH PASS' $(SCAN_SHIFT_DIR)/$(1)/run.log && ! grep -q 'BENCH FAIL' $(SCAN_SHIFT_DIR)/$(1)/run.log \
	  || { tail -n 30 $(SCAN_SHIFT_DIR)/$(1)/run.log; exit 1; }
	@echo "scan_shift $(1): every chain shifts its traced length and polarity"
endef

$(eval $(call scan_shift_rules,slice,twe_slice,$(SCAN_SLICE_NETLIST),))
$(eval $(call scan_shift_rules,top,twe_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(foreach pattern,$(SCAN_TOP_UNSCANNED),'$(pattern)')))

.PHONY: scan-shift
scan-shift: scan-shift-slice scan-shift-top

# Scan shift with the final layout's delays: the same bench and chains, in the simulator
# with each level's SDF from the extracted parasitics, the largest delays at SS and the
# smallest at FF, the cell models' timing checks on, and a violation turning the
# flop's output unknown. It fails unless the SDF matched every cell with no parse
# error or unresolved wire, the simulator ran every timing check and reported no
# violation, and every chain shifted. $(1) level, $(2) design, $(3) netlists,
# $(4) flops allowed off the chains, $(5) corner, $(6) min or max, $(7) SDF
SCAN_DELAY_TESTBENCH_SCOPE_twe_slice = twe_scan_tb.g_slice.dut
SCAN_DELAY_TESTBENCH_SCOPE_twe_top = twe_scan_tb.g_top.dut
SCAN_SDF_twe_slice_SS ?= $(SDF_DIR)/twe_slice_SS.sdf
SCAN_SDF_twe_slice_FF ?= $(SDF_DIR)/twe_slice_FF.sdf
SCAN_SDF_twe_top_SS ?= $(SDF_DIR)/twe_top_SS.sdf
SCAN_SDF_twe_top_FF ?= $(SDF_DIR)/twe_top_FF.sdf
# Set to nothing to simulate an SDF as it stands, without writing it again
SCAN_SDF_WRITE ?= yes
# Each flop carries every bit of the pattern; 100 bits after the chains fill halve the
# top's run against a pattern longer than the longest chain
SCAN_DELAY_PATTERN_BITS ?= 100
define scan_delay_rules
.PHONY: scan-shift-delays-$(1)-$(5)
scan-shift-delays-$(1)-$(5): $(SCAN_CELL_DIR)/models.done $(if $(SCAN_SDF_WRITE),sdf-$(2))
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)_$(5)
	@rm -f $(SCAN_SHIFT_DIR)/$(1)_$(5)/scan_chains.svh $(SCAN_SHIFT_DIR)/$(1)_$(5)/run.log $(SCAN_SHIFT_DIR)/$(1)_$(5)/violations.rpt
	@test -s $(7) || { echo "scan_shift_delays $(1) $(5): FAIL, no SDF at $(7)"; exit 1; }
	@python3 scripts/scan_chains.py --design $(2) $(addprefix --netlist ,$(3)) \
	  --cells $(SCAN_CELLS) $(SCAN_MACRO_MODELS) --unscanned $(4) \
	  --include $(SCAN_SHIFT_DIR)/$(1)_$(5)/scan_chains.svh > $(SCAN_SHIFT_DIR)/$(1)_$(5)/chains.log 2>&1 \
	  || { cat $(SCAN_SHIFT_DIR)/$(1)_$(5)/chains.log; exit 1; }
	@printf '%s\n' $(abspath $(SCAN_CELLS) $(SCAN_MACRO_MODELS) $(3) tb/scan/twe_scan_tb.sv) > $(SCAN_SHIFT_DIR)/$(1)_$(5)/files.f
	@echo "scan_shift_delays $(1) $(5): $(6) delays of $(7)"
	@cd $(SCAN_SHIFT_DIR)/$(1)_$(5) && poppy sim --threads $(THREADS) -I . -f files.f --top twe_scan_tb +pattern_bits=$(SCAN_DELAY_PATTERN_BITS) \
	  -sdf $(6):$(SCAN_DELAY_TESTBENCH_SCOPE_$(2))=$(abspath $(7)) -tchk_xgen -tchk_report violations.rpt \
	  > run.log 2>&1 || { grep -E '^\[(sdf|tchk)\]' run.log; tail -n 30 run.log; echo "scan_shift_delays $(1) $(5): FAIL"; exit 1; }
	@grep -E '^\[(sdf|tchk)\]' $(SCAN_SHIFT_DIR)/$(1)_$(5)/run.log | cut -c1-400
	@grep -E '^(chain|$(2):)' $(SCAN_SHIFT_DIR)/$(1)_$(5)/run.log
	@log=$(SCAN_SHIFT_DIR)/$(1)_$(5)/run.log; failed=0; \
	  grep -qE '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' $$$$log \
	    || { echo "scan_shift_delays $(1) $(5): FAIL, the SDF did not match every cell"; failed=1; }; \
	  grep -qE '^\[sdf\] .*INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\)' $$$$log \
	    || { echo "scan_shift_delays $(1) $(5): FAIL, wires of the SDF unresolved"; failed=1; }; \
	  grep -qE '^\[sdf\] .*TIMINGCHECK ([0-9]+) \(\1 applied\)' $$$$log \
	    || { echo "scan_shift_delays $(1) $(5): FAIL, timing checks of the SDF not applied"; failed=1; }; \
	  grep -qE '^\[sdf\] .*parse errors 0' $$$$log \
	    || { echo "scan_shift_delays $(1) $(5): FAIL, the SDF did not parse"; failed=1; }; \
	  grep -qE '^\[tchk\] .*: 0 violation\(s\)' $$$$log \
	    || { echo "scan_shift_delays $(1) $(5): FAIL, timing check violations (violations.rpt)"; head -n 6 $(SCAN_SHIFT_DIR)/$(1)_$(5)/violations.rpt; failed=1; }; \
	  { grep -qx 'BENCH PASS' $$$$log && ! grep -q 'BENCH FAIL' $$$$log; } \
	    || { echo "scan_shift_delays $(1) $(5): FAIL, the chains did not shift"; failed=1; }; \
	  [ $$$$failed -eq 0 ] && echo "scan_shift_delays $(1) $(5): every chain shifts with the layout's delays, no timing check violated"; \
	  exit $$$$failed
endef

$(eval $(call scan_delay_rules,slice,twe_slice,$(SCAN_SLICE_NETLIST),,SS,max,$$(SCAN_SDF_twe_slice_SS)))
$(eval $(call scan_delay_rules,slice,twe_slice,$(SCAN_SLICE_NETLIST),,FF,min,$$(SCAN_SDF_twe_slice_FF)))
$(eval $(call scan_delay_rules,top,twe_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(foreach pattern,$(SCAN_TOP_UNSCANNED),'$(pattern)'),SS,max,$$(SCAN_SDF_twe_top_SS)))
$(eval $(call scan_delay_rules,top,twe_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(foreach pattern,$(SCAN_TOP_UNSCANNED),'$(pattern)'),FF,min,$$(SCAN_SDF_twe_top_FF)))

.PHONY: scan-shift-delays
scan-shift-delays: scan-shift-delays-slice-SS scan-shift-delays-slice-FF scan-shift-delays-top-SS scan-shift-delays-top-FF
