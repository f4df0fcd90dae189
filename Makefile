# Pricing engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
OPENROAD ?= openroad
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/pricing_engine.toml
FLOW ?= build/flow
EARLY_OUT ?= build/signoff_early

include tools/tools.mk

TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS := $(wildcard constraints/*.sdc)

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_TOP := $(TOP)
export FLOW_BUILD := $(FLOW)
export FLOW_SDC := constraints/flow.sdc

# Every stage keeps the sums of its inputs, with the tool versions and options, in FLOW/NAME.sum.
# The file is rewritten only when a sum changes, so a stage is redone when the content of an input
# changes, never for a date alone.
define input_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# run a stage with its log, show its progress lines, and tell its time
PROGRESS := ^(Floorplan|Scan swap|Scan stitch|Placement:|Supply|PASS|FAIL|ERROR|SIGNOFF|$(TOOL_PROGRESS))
define run_stage
	@echo "$(1): started, log in $(FLOW)/$(1).log"
	@start=$$(date +%s); $(2) 2>&1 | tee $(FLOW)/$(1).log | awk '/$(PROGRESS)/ { print; fflush() }' \
	  || { tail -n 30 $(FLOW)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: FORCE

# flow

.PHONY: synth floorplan place equivalence early check-floorplan picture

synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb
equivalence: $(FLOW)/equivalence.pass
picture: $(FLOW)/place.png

$(FLOW)/synth.sum: FORCE
	$(call input_sum,$(DESIGN_JSON) $(RTL) $(CONSTRAINTS) $(SYNTH_FILES),$(SYNTH_VERSION) $(SYNTHESIZE) $(SYNTH_THREADS))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.sum
	@rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(call run_stage,synth,SYNTH_DIR=$(FLOW)/synth SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) $(SYNTHESIZE))

$(FLOW)/floorplan.sum: FORCE | $(FLOW)/synth/$(TOP).v
	$(call input_sum,$(FLOW)/synth/$(TOP).v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl flow/check_supply.tcl $(CONSTRAINTS),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sum
	$(call run_stage,floorplan,SYNTH_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/floorplan.tcl)

$(FLOW)/place.sum: FORCE | $(FLOW)/floorplan.odb
	$(call input_sum,$(FLOW)/floorplan.odb flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/check_supply.tcl $(CONSTRAINTS),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS))

$(FLOW)/place.odb: $(FLOW)/place.sum
	$(call run_stage,place,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/place.tcl)

$(FLOW)/equivalence.sum: FORCE | $(FLOW)/place.odb
	$(call input_sum,$(FLOW)/place.odb $(DESIGN_JSON) $(RTL) $(EQUIV_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIVALENCE) $(EQUIV_THREADS))

$(FLOW)/equivalence.pass: $(FLOW)/equivalence.sum
	@rm -f $@
	$(call run_stage,equivalence,$(EQUIVALENCE) --design $(DESIGN_JSON) --netlist $(FLOW)/place.v \
	  --stages $(FLOW)/synth/stages --out $(FLOW)/equivalence --pass $@ --threads $(EQUIV_THREADS))

$(FLOW)/picture.sum: FORCE | $(FLOW)/place.odb
	$(call input_sum,$(FLOW)/place.def flow/picture.tcl,)

$(FLOW)/place.png: $(FLOW)/picture.sum
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place.def PICTURE_PNG=$@ $(OPENROAD) -no_init -exit flow/picture.tcl)

early: $(FLOW)/place.odb
	$(call run_stage,early,signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def --out $(EARLY_OUT))

check-floorplan: $(FLOW)/place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def --flow flow

# own checks
include scripts/checks.mk
