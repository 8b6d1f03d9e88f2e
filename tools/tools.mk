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
