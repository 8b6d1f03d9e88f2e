# Crossbill-TWE: build, checks and sign-off

THREADS ?= 4
BUILD ?= build

.PHONY: all test ci signoff cases cases-check model-test early signoff-function pictures slice-views

all: place-slice place-top

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include flow/flow.mk
include flow/flat.mk
include flow/budget.mk
include flow/checks.mk
include flow/handoff.mk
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

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Constraints and taps before routing, at both levels
early: $(BUILD)/layout/twe_slice/3_place.def $(BUILD)/layout/twe_top/3_place.def
	signoff run signoff/twe_slice.toml --early $(BUILD)/layout/twe_slice/3_place.def --out $(BUILD)/signoff/early_slice -j $(THREADS)
	signoff run signoff/twe_top.toml --early $(BUILD)/layout/twe_top/3_place.def --out $(BUILD)/signoff/early_top -j $(THREADS)

# Both levels from the checkout to GDS, the sign-off command at each level and the
# project's own checks
signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/signoff.sh

# The checks that CI runs on every landing
test ci:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci.sh

# Layout pictures for the documents, drawn from the latest stage of each level
PICTURE_SLICE_DEF ?= $(lastword $(wildcard $(BUILD)/layout/twe_slice/3_place.def $(BUILD)/layout/twe_slice/6_final.def))
PICTURE_TOP_DEF ?= $(lastword $(wildcard $(BUILD)/layout/twe_top/3_place.def $(BUILD)/layout/twe_top/6_final.def))
pictures:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(or $(PICTURE_SLICE_DEF),missing-slice-def) \
	  IMAGE=doc/images/twe_slice.png EXTRA_LEFS="" DENSITY_MAP=0 WIDTH=700 \
	  $(OPENROAD) -no_splash -no_init -exit scripts/layout_picture.tcl > $(BUILD)/pictures_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(or $(PICTURE_TOP_DEF),missing-top-def) \
	  IMAGE=doc/images/twe_top.png EXTRA_LEFS="$(abspath $(BUILD)/layout/twe_slice/twe_slice.lef)" DENSITY_MAP=1 WIDTH=900 \
	  $(OPENROAD) -no_splash -no_init -exit scripts/layout_picture.tcl > $(BUILD)/pictures_top.log 2>&1

# Timing views and abstract of the routed slice, one corner a session, for the top
SLICE_VIEWS = $(foreach corner,SS TT FF,$(BUILD)/layout/twe_slice/twe_slice_$(corner).lib)
slice-views: $(SLICE_VIEWS)

# The project's own checks of targets that the sign-off command does not measure
SLVT_STAGE ?= 6_final
SLVT_SLICE_DEF ?= $(BUILD)/layout/twe_slice/$(SLVT_STAGE).def
SLVT_TOP_DEF ?= $(BUILD)/layout/twe_top/$(SLVT_STAGE).def
.PHONY: slvt-share
slvt-share:
	python3 scripts/slvt_share.py --stage $(SLVT_STAGE) --slice $(SLVT_SLICE_DEF) --top $(SLVT_TOP_DEF)
