# Crossbill-TWE: build, checks and sign-off

THREADS ?= 4
BUILD ?= build

.PHONY: all test ci cases cases-check model-test bench early signoff-function

all: place-slice place-top

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk
include model/murphi/model.mk

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Function at both levels: lock, design and bench by the sign-off command
signoff-function:
	signoff run signoff/twe_slice.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_slice -j $(THREADS)
	signoff run signoff/twe_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_top -j $(THREADS)

FUNCTION_CHECKS ?= lock,design,bench

# Constraints and taps before routing, at both levels
early: $(BUILD)/layout/twe_slice/3_place.def $(BUILD)/synth/twe_top/twe_top.v
	signoff run signoff/twe_slice.toml --early $(BUILD)/layout/twe_slice/3_place.def --out $(BUILD)/signoff/early_slice -j $(THREADS)
	signoff run signoff/twe_top.toml --early $(BUILD)/synth/twe_top/twe_top.v --out $(BUILD)/signoff/early_top -j $(THREADS)

# The checks that CI runs on every landing
test ci:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci.sh
