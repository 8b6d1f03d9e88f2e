# Place and route tool: laypnr (reads OpenROAD's Tcl)

THREADS ?= 4
PNR_THREADS ?= $(THREADS)
PNR_EFFORT ?= normal
LAYPNR ?= laypnr

# One session per stage, with the hooks for the tool's own commands
PNR_RUN = FLOW_HOOKS=$(abspath tools/pnr_hooks.tcl) PNR_EFFORT=$(PNR_EFFORT) \
	$(LAYPNR) -no_splash -no_init -threads $(PNR_THREADS) -exit

PNR_HOOK_FILES := tools/pnr.mk tools/pnr_hooks.tcl
