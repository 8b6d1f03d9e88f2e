# Layout flow through placement, for the slice and the top

BUILD ?= build
LAYOUT := $(BUILD)/layout
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

SLICE_NETLIST ?= $(BUILD)/synth/twe_slice/twe_slice.v
SLICE_FLOW_SDC ?= constraints/twe_slice_flow.sdc
SLICE_FUNC_SDC ?= constraints/twe_slice_func.sdc
TOP_NETLIST ?= $(BUILD)/synth/twe_top/twe_top.v
TOP_FLOW_SDC ?= constraints/twe_top_flow.sdc
TOP_FUNC_SDC ?= constraints/twe_top_func.sdc

FLOW_LIB := $(wildcard flow/lib/*.tcl)
SCAN_SCRIPTS := scripts/scan_swap.tcl scripts/scan_stitch.tcl
HOLD_SCRIPTS := scripts/hold_report.tcl scripts/scan_stitch.tcl
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow SCRIPTS_DIR=scripts

.PHONY: place-slice route-slice place-top route-top input-hold-trace shift-timing-slice floorplan-check floorplan-check-slice floorplan-check-top FORCE
.DELETE_ON_ERROR:

# A stage reruns only when the content of its inputs or settings changes.
# $(1) level, $(2) stage, $(3) script, $(4) input files, $(5) settings
define layout_stage
$(LAYOUT)/$(1)/$(2).inputs: $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(4) | cut -d' ' -f1; echo '$(5)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT)/$(1)/$(2).odb: $(LAYOUT)/$(1)/$(2).inputs
	$(STAGE_ENV) STAGE_DIR=$(LAYOUT)/$(1) $(5) $(PNR_RUN) -log $(LAYOUT)/$(1)/$(2).log $(3)
endef

SLICE_OUTLINE ?=
SLICE_SETTINGS := NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_FLOW_SDC) FUNC_SDC=$(SLICE_FUNC_SDC) \
  OUTLINE="$(SLICE_OUTLINE)"
SLICE_COMMON := $(FLOW_LIB) flow/twe_slice/setup.tcl $(PNR_HOOK_FILES) $(SLICE_FLOW_SDC) constraints/twe_slice_common.sdc
SLICE_DIR := $(LAYOUT)/twe_slice

$(eval $(call layout_stage,twe_slice,1_floorplan,flow/twe_slice/floorplan.tcl,\
  $(SLICE_COMMON) $(SLICE_NETLIST) flow/twe_slice/floorplan.tcl flow/twe_slice/pdn.tcl,$(SLICE_SETTINGS)))
$(eval $(call layout_stage,twe_slice,2_scan,flow/twe_slice/scan.tcl,\
  $(SLICE_COMMON) $(SLICE_DIR)/1_floorplan.odb flow/twe_slice/scan.tcl $(SCAN_SCRIPTS),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,twe_slice,3_place,flow/twe_slice/place.tcl,\
  $(SLICE_COMMON) $(SLICE_DIR)/2_scan.odb flow/twe_slice/place.tcl scripts/scan_stitch.tcl $(SLICE_FUNC_SDC),$(SLICE_SETTINGS)))

$(eval $(call layout_stage,twe_slice,4_cts,flow/twe_slice/cts.tcl,\
  $(SLICE_COMMON) $(SLICE_DIR)/3_place.odb flow/twe_slice/cts.tcl $(HOLD_SCRIPTS),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,twe_slice,5_route,flow/twe_slice/route.tcl,\
  $(SLICE_COMMON) $(SLICE_DIR)/4_cts.odb flow/twe_slice/route.tcl $(HOLD_SCRIPTS),$(SLICE_SETTINGS)))
$(eval $(call layout_stage,twe_slice,6_final,flow/twe_slice/final.tcl,\
  $(SLICE_COMMON) $(SLICE_DIR)/5_route.odb flow/twe_slice/final.tcl,$(SLICE_SETTINGS)))

# GDS of the routed slice with the kit's cells. The SRAMs have no layout and stay black boxes.
KLAYOUT ?= klayout
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_MACRO_LEFS := $(foreach name,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef)
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd in_def=$< -rd top=twe_slice \
	  -rd lefs="$(KIT_LEFS) $(SLICE_MACRO_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty='fake.*' -rd out=$@ \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }

# Timing at placement under the functional constraints
$(SLICE_DIR)/3_place.func.rpt: $(SLICE_DIR)/3_place.odb $(SLICE_FUNC_SDC) flow/lib/report_func.tcl
	$(STAGE_ENV) STAGE_DIR=$(SLICE_DIR) $(SLICE_SETTINGS) DESIGN=twe_slice $(PNR_RUN) -log $(SLICE_DIR)/3_place.func.log flow/lib/report_func.tcl

# Slice views for the top from the routed slice: one session per corner, from constraints
# without driving cells
SLICE_VIEWS_SDC := $(SLICE_DIR)/views/$(notdir $(SLICE_FUNC_SDC))
$(SLICE_VIEWS_SDC): $(wildcard $(dir $(SLICE_FUNC_SDC))twe_slice_*.sdc)
	@mkdir -p $(@D)
	for file in $^; do grep -v '^[[:space:]]*set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(SLICE_DIR)/twe_slice_%.lib: $(SLICE_DIR)/6_final.odb $(SLICE_VIEWS_SDC) flow/twe_slice/abstract.tcl $(FLOW_LIB)
	$(STAGE_ENV) STAGE_DIR=$(SLICE_DIR) CORNER=$* VIEWS_SDC=$(SLICE_VIEWS_SDC) $(PNR_RUN) \
	  -log $(SLICE_DIR)/abstract_$*.log flow/twe_slice/abstract.tcl
$(SLICE_DIR)/twe_slice_%.clock: $(SLICE_DIR)/twe_slice_%.lib ;

$(SLICE_DIR)/twe_slice.lef: $(SLICE_DIR)/twe_slice_SS.lib ;

# Each stage writes its DEF beside its database
$(LAYOUT)/%.def: $(LAYOUT)/%.odb ;
$(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;

# Pictures, drawn from the DEF by OpenROAD
$(LAYOUT)/%.png: $(LAYOUT)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ EXTRA_LEFS="$(PICTURE_LEFS)" DENSITY_MAP=$(PICTURE_DENSITY) \
	  $(OPENROAD) -no_splash -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# Shift-mode timing of the routed slice: the flow's shift constraints with scan_en free,
# at each corner in its own session on that corner's extracted parasitics. An earlier
# stage can be named with SHIFT_STAGE and SHIFT_SPEF= for placement estimates.
SHIFT_STAGE ?= 6_final
SHIFT_SPEF ?= $(SLICE_DIR)/views/$(SHIFT_STAGE)_CORNER.spef
SHIFT_CORNERS ?= SS FF
SLICE_SHIFT_SOURCE ?= constraints/twe_slice_shift.sdc
SLICE_SHIFT_SDC := $(SLICE_DIR)/shift/$(notdir $(SLICE_SHIFT_SOURCE))
$(SLICE_SHIFT_SDC): $(wildcard $(dir $(SLICE_SHIFT_SOURCE))twe_slice_*.sdc)
	@mkdir -p $(@D)
	for file in $^; do grep -v '^[[:space:]]*set_case_analysis.*scan_en' $$file > $(@D)/$$(basename $$file); done

# The stage is judged as built and never rebuilt here, so a missing one fails
shift-timing-slice: $(SLICE_SHIFT_SDC) scripts/shift_timing.tcl
	@test -f $(SLICE_DIR)/$(SHIFT_STAGE).odb \
	  || { echo "shift timing: FAIL, $(SLICE_DIR)/$(SHIFT_STAGE).odb is missing, so stage $(SHIFT_STAGE) cannot be judged"; exit 1; }
	@failed=0; for corner in $(SHIFT_CORNERS); do \
	  spef=$$(echo '$(SHIFT_SPEF)' | sed "s/CORNER/$$corner/g"); \
	  $(STAGE_ENV) STAGE_DIR=$(SLICE_DIR) DESIGN=twe_slice STAGE=$(SHIFT_STAGE) CORNER=$$corner \
	    SHIFT_SDC=$(SLICE_SHIFT_SDC) SPEF=$$spef $(PNR_RUN) -log $(SLICE_DIR)/shift_$$corner.log \
	    scripts/shift_timing.tcl > /dev/null 2>&1 || failed=1; \
	  grep -h '^shift timing' $(SLICE_DIR)/shift_$$corner.log \
	    || { echo "shift timing $$corner: no verdict"; grep -h '^Error' $(SLICE_DIR)/shift_$$corner.log; failed=1; }; \
	done; exit $$failed

place-slice: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.func.rpt $(SLICE_DIR)/1_floorplan.png $(SLICE_DIR)/3_place.png
route-slice: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds

TOP_SETTINGS := NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_FLOW_SDC) FUNC_SDC=$(TOP_FUNC_SDC) \
  SLICE_VIEWS=$(SLICE_DIR)
TOP_VIEWS := $(SLICE_DIR)/twe_slice.lef $(SLICE_DIR)/twe_slice_SS.lib $(SLICE_DIR)/twe_slice_FF.lib $(SLICE_DIR)/twe_slice_SS.clock
TOP_COMMON := $(FLOW_LIB) flow/twe_top/setup.tcl $(PNR_HOOK_FILES) $(TOP_FLOW_SDC) constraints/twe_top_common.sdc $(TOP_VIEWS)
TOP_DIR := $(LAYOUT)/twe_top
PICTURE_DENSITY ?= 0
$(TOP_DIR)/%.png: PICTURE_LEFS = $(abspath $(SLICE_DIR)/twe_slice.lef)
$(TOP_DIR)/%.png: PICTURE_DENSITY = 1
$(TOP_DIR)/1_floorplan.png $(TOP_DIR)/3_place.png: $(SLICE_DIR)/twe_slice.lef

$(eval $(call layout_stage,twe_top,1_floorplan,flow/twe_top/floorplan.tcl,\
  $(TOP_COMMON) $(TOP_NETLIST) flow/twe_top/floorplan.tcl flow/twe_top/pdn.tcl,$(TOP_SETTINGS)))
$(eval $(call layout_stage,twe_top,2_scan,flow/twe_top/scan.tcl,\
  $(TOP_COMMON) $(TOP_DIR)/1_floorplan.odb flow/twe_top/scan.tcl $(SCAN_SCRIPTS),$(TOP_SETTINGS)))
$(eval $(call layout_stage,twe_top,3_place,flow/twe_top/place.tcl,\
  $(TOP_COMMON) $(TOP_DIR)/2_scan.odb flow/twe_top/place.tcl scripts/scan_stitch.tcl $(TOP_FUNC_SDC),$(TOP_SETTINGS)))

$(TOP_DIR)/3_place.func.rpt: $(TOP_DIR)/3_place.odb $(TOP_FUNC_SDC) flow/lib/report_func.tcl
	$(STAGE_ENV) STAGE_DIR=$(TOP_DIR) $(TOP_SETTINGS) DESIGN=twe_top $(PNR_RUN) -log $(TOP_DIR)/3_place.func.log flow/lib/report_func.tcl

place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.func.rpt $(TOP_DIR)/1_floorplan.png $(TOP_DIR)/3_place.png

$(eval $(call layout_stage,twe_top,4_cts,flow/twe_top/cts.tcl,\
  $(TOP_COMMON) $(TOP_DIR)/3_place.odb flow/twe_top/cts.tcl flow/twe_top/balance.tcl $(HOLD_SCRIPTS),$(TOP_SETTINGS)))
$(eval $(call layout_stage,twe_top,5_route,flow/twe_top/route.tcl,\
  $(TOP_COMMON) $(TOP_DIR)/4_cts.odb flow/twe_top/route.tcl flow/twe_top/balance.tcl $(HOLD_SCRIPTS),$(TOP_SETTINGS)))
$(eval $(call layout_stage,twe_top,6_final,flow/twe_top/final.tcl,\
  $(TOP_COMMON) $(TOP_DIR)/5_route.odb flow/twe_top/final.tcl,$(TOP_SETTINGS)))

# GDS of the top: the kit's cells and the routed slice, whose SRAMs stay black boxes
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd in_def=$< -rd top=twe_top \
	  -rd lefs="$(KIT_LEFS) $(abspath $(SLICE_DIR)/twe_slice.lef)" -rd gds="$(KIT_GDS) $(abspath $(SLICE_DIR)/6_final.gds)" \
	  -rd allow_empty='fake.*' -rd out=$@ > $@.log 2>&1 || { cat $@.log; exit 1; }

route-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

# Floorplan and scan targets, held against the placed designs
# Hold of the top's input registers on the tree's placement estimates against its
# global routes, for the record of the hold buffers added on the global routes
input-hold-trace: $(TOP_DIR)/4_cts.odb scripts/input_hold_trace.tcl
	$(STAGE_ENV) STAGE_DIR=$(TOP_DIR) $(TOP_SETTINGS) TRACE_REPORT=$(TOP_DIR)/4_cts.input_hold.rpt \
	  $(PNR_RUN) -log $(TOP_DIR)/4_cts.input_hold.log scripts/input_hold_trace.tcl

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: $(SLICE_DIR)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=twe_slice DEF=$< OUTLINE="$(SLICE_OUTLINE)" \
	  $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl

floorplan-check-top: $(TOP_DIR)/3_place.def $(SLICE_DIR)/twe_slice.lef
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=twe_top DEF=$< SLICE_VIEWS=$(SLICE_DIR) \
	  $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl

# The top's bump sources for sign-off, from the floorplan stage, kept in signoff/ so
# that the configuration reads without a build
TOP_POWER_SOURCES := signoff/twe_top.power.toml
define power_sources_text
{ echo '# Bump source points of the top grid. Generated by make top-power-sources from'; \
  echo '# the floorplan stage (flow/twe_top/pdn.tcl); make signoff fails while they differ.'; \
  echo '[power]'; cat $(TOP_DIR)/power_sources.toml; }
endef

.PHONY: top-power-sources top-power-sources-check
top-power-sources: $(TOP_DIR)/1_floorplan.odb
	$(power_sources_text) > $(TOP_POWER_SOURCES)

top-power-sources-check: $(TOP_DIR)/1_floorplan.odb
	@$(power_sources_text) | cmp -s - $(TOP_POWER_SOURCES) \
	  || { echo "$(TOP_POWER_SOURCES) differs from the floorplan's bump sources: run make top-power-sources"; exit 1; }
