# Synthesis (gatesyn) and equivalence (eqcheck) of both levels

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH ?= tclsh
THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

SYNTH_EFFORT ?= high
EQUIV_BUDGET_S ?= 3600

# ASAP7 at the slow corner (SS, 0.63 V, 100 C); SLVT is left to timing repair in the layout
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= R L
asap7_ss = $(foreach vt,$(1),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# The SRAM views are in ns, so they come last: the first library sets the time unit
SRAM_LIBERTY = $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram_256x128.lib \
  $(ASAP7_LIB)/fakeregfile_128x64.lib
SYNTH_LIBERTY = $(call asap7_ss,$(SYNTH_VT)) $(SRAM_LIBERTY)
EQUIV_LIBERTY = $(call asap7_ss,R L SL) $(SRAM_LIBERTY)

# Cells kept out of synthesis. The platform bars the weakest sizes to ease
# routing. Scan flops come from the layout, which swaps every DFFHQN for its
# SDFH twin, so no flop without such a twin may be used (DFFHQx4, the
# falling-edge and set/reset flops, latches).
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
SLICE_DONT_USE = $(SYNTH_DONT_USE) DFFASR*
# The top keeps the set/reset flop for its two reset synchronizers, which stay off the chains
TOP_DONT_USE = $(SYNTH_DONT_USE)

RTL_DIR ?= rtl
RTL_PACKAGES = $(RTL_DIR)/twe_pkg.sv $(filter-out $(RTL_DIR)/twe_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

SLICE_SYNTH = $(BUILD)/synth/twe_slice
TOP_SYNTH = $(BUILD)/synth/twe_top

.PHONY: synth-slice synth-top equiv-slice equiv-top synth-force

synth-slice: $(SLICE_SYNTH)/twe_slice.v
synth-top: $(TOP_SYNTH)/twe_top.v

# Content stamp: $(1) files, $(2) settings. The stamp is rewritten only when the
# hash of its inputs changes, so what depends on it reruns on content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis of one level: $(1) top, $(2) output folder, $(3) cells kept out, $(4) black boxes
define synthesis_rules
$(2)/inputs.sha256: synth-force
	$$(call content_stamp,$(RTL_FILES) constraints/$(1)_func.sdc constraints/$(1)_common.sdc tools/synth.tcl,\
	  $$(shell $(GATESYN) --version) $(SYNTH_LIBERTY) $(3) $(4) $(SYNTH_EFFORT))

$(2)/$(1).v: $(2)/inputs.sha256
	rm -f $$@
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DONT_USE="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_SOURCES="$(RTL_PACKAGES) $(RTL_DIR)/$(1).sv" SYNTH_LIBRARY_DIRS=$(RTL_DIR) \
	SYNTH_SDC=constraints/$(1)_func.sdc \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { grep -E '^(ERROR|Warning)' $(2)/synth.log | tail -20; exit 1; }
	sed -e '/^source \[file join/{r constraints/$(1)_common.sdc' -e 'd}' constraints/$(1)_func.sdc > $(2)/$(1).sdc
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log
	@cat $(2)/cells.txt
endef

$(eval $(call synthesis_rules,twe_slice,$(SLICE_SYNTH),$(SLICE_DONT_USE),))
$(eval $(call synthesis_rules,twe_top,$(TOP_SYNTH),$(TOP_DONT_USE),twe_slice))

# Equivalence proves the latest netlist of a level, the placed one once the
# layout has written it, against the RTL with scan off. eqcheck refuses paths
# through symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs copied one folder below.
SLICE_PLACED = $(BUILD)/layout/twe_slice/3_place.v
TOP_PLACED = $(BUILD)/layout/twe_top/3_place.v
SLICE_EQUIV_NETLIST = $(firstword $(wildcard $(SLICE_PLACED)) $(SLICE_SYNTH)/twe_slice.v)
TOP_EQUIV_NETLIST = $(firstword $(wildcard $(TOP_PLACED)) $(TOP_SYNTH)/twe_top.v)

equiv-slice: $(SLICE_SYNTH)/equiv/passed
equiv-top: $(TOP_SYNTH)/equiv/passed

comma = ,
space = $(eval) $(eval)
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))

# Equivalence of one level: $(1) top, $(2) synthesis folder, $(3) netlist, $(4) black boxes
define equivalence_rules
$(2)/equiv/inputs.sha256: $(2)/$(1).v synth-force
	$$(call content_stamp,$(3) $(2)/$(1).v $(RTL_FILES) tools/eqcheck/$(1).yaml tools/eqcheck/remove_ports.tcl,\
	  $$(shell $(EQCHECK) --version) $(EQUIV_LIBERTY) $(4) $(THREADS) $(EQUIV_BUDGET_S))

$(2)/equiv/passed: $(2)/equiv/inputs.sha256
	rm -rf $$@ $(2)/equiv/in
	mkdir -p $(2)/equiv/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --blackbox ,$(4)) \
	  -y $(RTL_DIR) --remove-port scan_out --findings $(2)/equiv/in/ref.findings \
	  -o $(2)/equiv/in/ref.v $(RTL_PACKAGES) $(RTL_DIR)/$(1).sv > $(2)/equiv/ref.log 2>&1 \
	  || { tail -20 $(2)/equiv/ref.log; exit 1; }
	$(TCLSH) tools/eqcheck/remove_ports.tcl $(1) $(3) $(2)/equiv/in/net.v scan_out
	cp -r $(2)/stages $(2)/equiv/in/stages
	sed -e "s|@LIBERTY@|$$(call quoted_list,$(EQUIV_LIBERTY))|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck/$(1).yaml > $(2)/equiv/job.yaml
	cd "$$$$(realpath $(2)/equiv)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; tail -5 eqcheck.out; echo "eqcheck $(3): exit $$$$status"; test $$$$status -eq 0
	echo $(3) > $$@
endef

$(eval $(call equivalence_rules,twe_slice,$(SLICE_SYNTH),$(SLICE_EQUIV_NETLIST),))
$(eval $(call equivalence_rules,twe_top,$(TOP_SYNTH),$(TOP_EQUIV_NETLIST),twe_slice))

synth-force:
