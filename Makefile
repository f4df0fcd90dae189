# Pricing engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/pricing_engine.toml
FLOW ?= build/flow
EARLY_OUT ?= build/signoff_early
SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_ARGS ?=
VIEWS ?= build/views

include tools/tools.mk

TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS := $(wildcard constraints/*.sdc)

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_TOP := $(TOP)
export FLOW_BUILD := $(FLOW)
export FLOW_SDC := constraints/flow.sdc
export FLOW_SHIFT_SDC := constraints/shift.sdc

# Every stage keeps the sums of its inputs, with the tool versions and options, in FLOW/NAME.sum.
# The file is rewritten only when a sum changes, so a stage is redone when the content of an input
# changes, never for a date alone.
define input_sum
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# run a stage with its log, show its progress lines, and tell its time
PROGRESS := ^(Floorplan|Scan swap|Scan stitch|Placement:|Spare cells|Decap|Metal ECO|metal_route|ECO netlist|Clock tree|Routing|Leakage|ECO|Hold ECO|Stream|Views|Supply|PASS|FAIL|ERROR|SIGNOFF|$(TOOL_PROGRESS))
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

# A configuration can have synthesis gate the clocks of enables shared by SYNTH_CLOCK_GATE_BITS bits.
SYNTH_CLOCK_GATE_BITS ?=

$(FLOW)/synth.sum: FORCE
	$(call input_sum,$(DESIGN_JSON) $(RTL) $(CONSTRAINTS) $(SYNTH_FILES),$(SYNTH_VERSION) $(SYNTHESIZE) $(SYNTH_THREADS)$(if $(SYNTH_CLOCK_GATE_BITS), SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS)))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.sum
	@rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(call run_stage,synth,SYNTH_DIR=$(FLOW)/synth SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) $(SYNTHESIZE))

$(FLOW)/floorplan.sum: FORCE | $(FLOW)/synth/$(TOP).v
	$(call input_sum,$(FLOW)/synth/$(TOP).v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES) $(FLOOR_ABSTRACT) \
	  $(if $(FLOOR_PINS),flow/respace_pins.tcl $(FLOOR_PINS) $(FLOOR_OUTLINE)),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS) $(FLOOR_PLAN) $(FLOOR_UTILIZATION) $(PDN_M5_WIDTH) $(PDN_MESH_WIDTH))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sum
	$(call run_stage,floorplan,SYNTH_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/floorplan.tcl)

# spare cells and decap
# With SPARES=1 global placement is a stage of its own, and the spare cells are inserted after it. With
# DECAP=1 the decap cells go into the free rows between the clock tree and routing.
SPARES ?= 0
DECAP ?= 0
PLACE_START = $(if $(filter 1,$(SPARES)),$(FLOW)/spares.odb,$(FLOW)/floorplan.odb)
ROUTE_START = $(if $(filter 1,$(DECAP)),$(FLOW)/decap.odb,$(FLOW)/cts.odb)

.PHONY: global spares decap
global: $(FLOW)/global.odb
spares: $(FLOW)/spares.odb
decap: $(FLOW)/decap.odb

$(FLOW)/global.sum: FORCE | $(FLOW)/floorplan.odb
	$(call input_sum,$(FLOW)/floorplan.odb flow/setup.tcl flow/global.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS))

$(FLOW)/global.odb: $(FLOW)/global.sum
	$(call run_stage,global,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/global.tcl)

$(FLOW)/spares.sum: FORCE | $(FLOW)/global.odb
	$(call input_sum,$(FLOW)/global.odb flow/setup.tcl flow/reports.tcl flow/spares.tcl $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(if $(SPARE_CLOCK), SPARE_CLOCK=$(SPARE_CLOCK)))

$(FLOW)/spares.odb: $(FLOW)/spares.sum
	$(call run_stage,spares,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/spares.tcl)

$(FLOW)/place.sum: FORCE | $(PLACE_START)
	$(call input_sum,$(PLACE_START) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS) $(SPARES))

$(FLOW)/place.odb: $(FLOW)/place.sum
	$(call run_stage,place,PLACE_SPARES=$(SPARES) FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/place.tcl)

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

# clock tree, routing, leakage recovery and stream

.PHONY: cts route leakage hold_eco gds signoff views

cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
leakage: $(FLOW)/leakage.odb
hold_eco: $(FLOW)/hold_eco.odb
gds: $(FLOW)/final/$(TOP).gds

# A configuration can set the clock tree, the hold margins and the power recovery, and the stages
# read these from the environment. They go into the stages' sums only when set.
CTS_SETTINGS = $(strip $(foreach name,CTS_LEAF_SLEW CTS_SINK_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_SPAN CTS_BUFFER_DISTANCE CTS_BUFFERS \
  CTS_LATENCY_SS CTS_LATENCY_FF CTS_HOLD_MARGIN CTS_HOLD_PORT_MARGIN SCAN_ORDER,$(if $($(name)),$(name)=$($(name)))))
ROUTE_SETTINGS = $(strip $(foreach name,POWER_RECOVERY HOLD_MARGIN HOLD_PORT_MARGIN HOLD_MEND,$(if $($(name)),$(name)=$($(name)))))
export CTS_LEAF_SLEW CTS_SINK_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_SPAN CTS_BUFFER_DISTANCE CTS_BUFFERS CTS_LATENCY_SS CTS_LATENCY_FF CTS_HOLD_MARGIN SCAN_ORDER \
  CTS_HOLD_PORT_MARGIN POWER_RECOVERY HOLD_MARGIN HOLD_PORT_MARGIN HOLD_MEND SPARE_CLOCK LEAKAGE_SETUP_MARGIN LATENCY_TRIM_SS \
  LATENCY_TRIM_FF LEAKAGE_SLEW_GUARD

$(FLOW)/cts.sum: FORCE | $(FLOW)/place.odb
	$(call input_sum,$(FLOW)/place.odb flow/setup.tcl flow/reports.tcl flow/cts.tcl $(if $(SCAN_ORDER),flow/scan_order.tcl) flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(if $(CTS_SETTINGS), $(CTS_SETTINGS)))

$(FLOW)/cts.odb: $(FLOW)/cts.sum
	$(call run_stage,cts,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/cts.tcl)

$(FLOW)/decap.sum: FORCE | $(FLOW)/cts.odb
	$(call input_sum,$(FLOW)/cts.odb flow/setup.tcl flow/decap.tcl flow/check_supply.tcl $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS))

$(FLOW)/decap.odb: $(FLOW)/decap.sum
	$(call run_stage,decap,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/decap.tcl)

$(FLOW)/route.sum: FORCE | $(ROUTE_START)
	$(call input_sum,$(ROUTE_START) flow/setup.tcl flow/reports.tcl flow/route.tcl $(if $(POWER_RECOVERY),flow/downsize.tcl) flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(if $(ROUTE_SETTINGS), $(ROUTE_SETTINGS)))

$(FLOW)/route.odb: $(FLOW)/route.sum
	$(call run_stage,route,ROUTE_START=$(ROUTE_START) FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/route.tcl)

# The leakage recovery writes the final DEF and netlist, which the stream, sign-off and views read.
$(FLOW)/leakage.sum: FORCE | $(FLOW)/route.odb
	$(call input_sum,$(FLOW)/route.odb flow/setup.tcl flow/reports.tcl flow/leakage.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(if $(LEAKAGE_SETUP_MARGIN), LEAKAGE_SETUP_MARGIN=$(LEAKAGE_SETUP_MARGIN))$(if $(LATENCY_TRIM_SS), LATENCY_TRIM_SS=$(LATENCY_TRIM_SS) LATENCY_TRIM_FF=$(LATENCY_TRIM_FF))$(if $(LEAKAGE_SLEW_GUARD), LEAKAGE_SLEW_GUARD=$(LEAKAGE_SLEW_GUARD)))

$(FLOW)/leakage.odb: $(FLOW)/leakage.sum
	$(call run_stage,leakage,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/leakage.tcl)

# A configuration that sets HOLD_ECO ends with a hold ECO on the recovered, routed database, which
# rewrites the final DEF and netlist only where it finds endpoints under its margin. Its database is
# then the final one, which the views and checks read.
FINAL_DB = $(if $(HOLD_ECO),$(FLOW)/hold_eco.odb,$(FLOW)/leakage.odb)
HOLD_ECO_SETTINGS = $(strip $(foreach name,HOLD_ECO_MARGIN HOLD_ECO_SETUP_FLOOR HOLD_ECO_LIMIT,$(if $($(name)),$(name)=$($(name)))))

$(FLOW)/hold_eco.sum: FORCE | $(FLOW)/leakage.odb
	$(call input_sum,$(FLOW)/leakage.odb flow/setup.tcl flow/reports.tcl flow/hold_eco.tcl flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(if $(HOLD_ECO_SETTINGS), $(HOLD_ECO_SETTINGS)))

$(FLOW)/hold_eco.odb: $(FLOW)/hold_eco.sum
	$(call run_stage,hold_eco,FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/hold_eco.tcl)

$(FLOW)/gds.sum: FORCE | $(FINAL_DB)
	$(call input_sum,$(FLOW)/final/$(TOP).def flow/stream.py,$(shell $(KLAYOUT) -v))

# The kit ships no layout of the SRAM macros, so their cells stay empty in the GDS.
$(FLOW)/final/$(TOP).gds: $(FLOW)/gds.sum
	$(call run_stage,gds,$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=$(TOP) \
	  -rd def_file=$(FLOW)/final/$(TOP).def -rd gds_file=$@ -rd allow_empty='fakeram.*')

# pictures of the routed layout, at 0.1 um a pixel and 800 pixels wide
ROUTE_PICTURE ?= runs/layout.png
.PHONY: route-picture
route-picture: $(FLOW)/route.png

$(FLOW)/route_picture.sum: FORCE | $(FINAL_DB)
	$(call input_sum,$(FLOW)/final/$(TOP).def flow/picture.tcl,)

$(FLOW)/route.png: $(FLOW)/route_picture.sum
	$(call run_stage,route_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final/$(TOP).def PICTURE_PNG=$@ $(OPENROAD) -no_init -exit flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final/$(TOP).def PICTURE_PNG=$(ROUTE_PICTURE) PICTURE_WIDTH=800 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW)/route_picture_small.log 2>&1

# full sign-off and the own checks
# Sign-off redoes every stage whose inputs changed, from synthesis on, so a clean checkout builds the
# whole layout and the views first. The own checks read the final netlist and DEF, the sign-off's
# parasitics and the views.
# A failing sign-off stops make before the checks, and make -k runs them all the same.
.PHONY: signoff-command signoff-checks eco-signoff-command eco-signoff-checks

# The six configurations run in two streams side by side, each at the pinned thread counts, and each
# configuration after those whose layouts it reads. Release 1.0 comes first in one stream, then the ECO
# on its database, the 900 ps grade, whose frozen pins and outline are release 1.0's, and its metal ECO
# on its final database. The compact derivative comes first in the other, then the low-power revision,
# whose frozen pins and outline are the derivative's. The copies of the sources are made first, since
# both streams read them. Each stream's make runs with -j1, because a make under the streams' job server
# would start its goals out of order as soon as the other stream frees a slot.
SIGNOFF_STREAMS ?= 2
SIGNOFF_KEEP_GOING = $(if $(findstring k,$(firstword -$(MAKEFLAGS))),-k)

signoff:
	$(MAKE) eco-source fast-source metal-source compact-source
	$(MAKE) -j $(SIGNOFF_STREAMS) --output-sync=line signoff-stream-released signoff-stream-compact

.PHONY: signoff-stream-released signoff-stream-compact
signoff-stream-released:
	$(MAKE) -j1 $(SIGNOFF_KEEP_GOING) signoff-command signoff-checks eco-signoff-command eco-signoff-checks \
	  fast-signoff-command fast-signoff-checks metal-signoff-command metal-signoff-checks

signoff-stream-compact:
	$(MAKE) -j1 $(SIGNOFF_KEEP_GOING) compact-signoff-command compact-signoff-checks \
	  low-power-signoff-command low-power-signoff-checks

signoff-command: $(FLOW)/final/$(TOP).gds views
	$(call run_stage,signoff,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS))

signoff-checks: $(FLOW)/final/$(TOP).gds views
	$(MAKE) xprop-netlist scan-sim measure CHECK_NETLIST=$(FLOW)/final/$(TOP).v CHECK_DEF=$(FLOW)/final/$(TOP).def \
	  MEASURE_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef MEASURE_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef
	$(MAKE) -k check-views

ECO_SIGNOFF_CONFIG ?= signoff/pricing_engine_eco.toml

eco-signoff-command: eco-gds eco-views eco-source
	$(call run_stage,eco_signoff,signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS))

eco-signoff-checks: eco-gds eco-views
	$(MAKE) -k eco-checks ECO_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# hand-off views
# Each Liberty view comes from a session with its one corner, and its output arcs are then corrected
# by the flat times of that session, read at the load plus the output pin's capacitance unless
# VIEW_PIN_LOAD is set empty.
VIEWS_WORK := $(FLOW)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .spef _ss.lib _ff.lib) $(VIEWS)/func.sdc $(VIEWS)/shift.sdc

views: $(VIEWS)/$(TOP)_ff.lib

$(FLOW)/views.sum: FORCE | $(FLOW)/final/$(TOP).gds
	$(call input_sum,$(FINAL_DB) $(FLOW)/final/$(TOP).gds flow/setup.tcl flow/views.tcl flow/timing_view.tcl \
	  flow/adjust_view.py flow/liberty.py $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(VIEW_PIN_LOAD_OPTION))

$(VIEWS)/$(TOP)_ff.lib: $(FLOW)/views.sum
	@rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(FLOW)/final/$(TOP).gds $(VIEWS)/$(TOP).gds
	$(call run_stage,views,VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS) FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/views.tcl)
	$(call run_stage,views_ss,VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEW_CORNER=ss FLOW_THREADS=$(PNR_THREADS) \
	  $(PLACE_AND_ROUTE) flow/timing_view.tcl)
	$(PYTHON) flow/adjust_view.py --model $(VIEWS_WORK)/$(TOP)_ss.lib --arrivals $(VIEWS_WORK)/$(TOP)_ss_outputs.csv \
	  --corner ss $(VIEW_PIN_LOAD_OPTION) --out $(VIEWS)/$(TOP)_ss.lib
	$(call run_stage,views_ff,VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEW_CORNER=ff FLOW_THREADS=$(PNR_THREADS) \
	  $(PLACE_AND_ROUTE) flow/timing_view.tcl)
	$(PYTHON) flow/adjust_view.py --model $(VIEWS_WORK)/$(TOP)_ff.lib --arrivals $(VIEWS_WORK)/$(TOP)_ff_outputs.csv \
	  --corner ff $(VIEW_PIN_LOAD_OPTION) --out $@

# The responder integrates from the committed abstract and timing views, which the sign-off compares
# with the ones just built.
.PHONY: commit-views
commit-views: views
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib views/

# drop with every other bump
# The run keeps a checkerboard of each rail's pads and is an analysis for the chip's grid: the 2% limit
# holds for the configured feed.
IR_HALF_CONFIG ?= build/ir_half_feed/$(TOP)_half_feed.toml
IR_HALF_OUT ?= build/signoff_ir_half

.PHONY: ir-half-feed
ir-half-feed: $(FLOW)/final/$(TOP).gds
	$(PYTHON) scripts/half_feed.py --config $(SIGNOFF_CONFIG) --out $(IR_HALF_CONFIG)
	signoff run $(IR_HALF_CONFIG) --only ir -v --out $(IR_HALF_OUT)

# worst setup paths by class, from a stage's database: the placement times ideal clocks, and the
# clock tree and later stages propagated ones
PATHS_STAGE ?= place
PATHS_SLACK ?= 0
PATHS_DETAIL ?= 1
.PHONY: paths
paths:
	PATHS_DB=$(FLOW)/$(PATHS_STAGE).odb PATHS_SLACK=$(PATHS_SLACK) PATHS_DETAIL=$(PATHS_DETAIL) \
	  PATHS_TREE=$(if $(filter place,$(PATHS_STAGE)),0,1) PATHS_EXTRACT=$(if $(filter route leakage,$(PATHS_STAGE)),1,0) \
	  FLOW_THREADS=$(PNR_THREADS) \
	  $(PLACE_AND_ROUTE) scripts/path_classes.tcl > $(FLOW)/paths_$(PATHS_STAGE).log 2>&1
	@grep "^Paths:" $(FLOW)/paths_$(PATHS_STAGE).log | grep -v "worst path of"

# setup at SS and hold at FF into given pins of a routed database, such as a register that an ECO
# rewired: make endpoint-timing ENDPOINT_DB=... ENDPOINT_PINS=...
ENDPOINT_DB ?= $(FINAL_DB)
ENDPOINT_PINS ?=
ENDPOINT_LOG ?= $(basename $(ENDPOINT_DB))_endpoints.log
.PHONY: endpoint-timing
endpoint-timing:
	ENDPOINT_DB=$(ENDPOINT_DB) ENDPOINT_PINS='$(ENDPOINT_PINS)' FLOW_THREADS=$(PNR_THREADS) \
	  $(PLACE_AND_ROUTE) scripts/endpoint_timing.tcl > $(ENDPOINT_LOG) 2>&1
	@grep "^Endpoint: .* slack" $(ENDPOINT_LOG)

# the same on the ECO's layout, and on the 900 ps grade's by make fast-ir-half-feed
.PHONY: eco-ir-half-feed
eco-ir-half-feed: eco-gds eco-source
	$(MAKE) ir-half-feed SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) IR_HALF_CONFIG=build/ir_half_feed/$(TOP)_eco_half_feed.toml \
	  IR_HALF_OUT=build/signoff_eco_ir_half

early: $(FLOW)/place.odb
	$(call run_stage,early,signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def --out $(EARLY_OUT))

check-floorplan: $(FLOW)/place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def --flow flow \
	  --plan $(or $(FLOOR_CHECK_PLAN),$(FLOOR_PLAN),release)

# release 1.1 ECO
# The release 1.0 sources stay as they are. The patches in eco/ go onto a copy of the RTL, the model
# and the testbench under ECO/src, which the ECO's synthesis, sign-off configuration and checks read.
ECO ?= build/eco
ECO_FLOW ?= $(ECO)/flow
ECO_RELEASE := $(FLOW)
ECO_SOURCE := $(ECO)/src
ECO_DESIGN_JSON := $(ECO)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(RTL) $(wildcard model/*.sv tb/* tests/cases/*)

.PHONY: eco-source eco-synth

eco-source: $(ECO_DESIGN_JSON)
eco-synth: $(ECO)/synth/$(TOP).v

$(ECO)/source.sum: FORCE
	$(call input_sum,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,)

$(ECO_DESIGN_JSON): $(ECO)/source.sum
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(ECO_SOURCE)/design.json --source $(ECO_SOURCE) --out $@

ECO_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

# Synthesize the patched copy with the release's settings. Its netlist is the reference of the ECO's
# equivalence checks, and its cell count less the release's is the ECO's estimate.
$(ECO)/synth.sum: $(ECO_DESIGN_JSON) FORCE
	$(call input_sum,$(ECO_DESIGN_JSON) $(ECO_RTL) $(CONSTRAINTS) $(SYNTH_FILES),$(SYNTH_VERSION) $(SYNTHESIZE) $(SYNTH_THREADS))

$(ECO)/synth/$(TOP).v: private FLOW = $(ECO_FLOW)
$(ECO)/synth/$(TOP).v: $(ECO)/synth.sum
	@rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth $(ECO_FLOW)
	$(call run_stage,eco_synth,SYNTH_DIR=$(ECO)/synth SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) $(SYNTHESIZE))

.PHONY: eco-estimate
eco-estimate: $(ECO)/synth/$(TOP).v $(FLOW)/synth/$(TOP).v
	@awk '$$1 == "cells" { count[FILENAME] = $$2 } END { release = count["$(FLOW)/synth/results.txt"]; \
	  patched = count["$(ECO)/synth/results.txt"]; printf "ECO estimate: %d cells (%d patched, %d release), goal at most %d added\n", \
	  patched - release, patched, release, 2 * (patched - release) }' $(FLOW)/synth/results.txt $(ECO)/synth/results.txt

# The ECO stage starts from the routed release database, adds the new logic by the edits that
# flow/eco_netlist.py derives from the patched synthesis, places and routes only what changed, and
# writes its own DEF, netlist and GDS.
.PHONY: eco eco-gds

eco: $(ECO_FLOW)/eco.odb
eco-gds: $(ECO_FLOW)/final/$(TOP).gds

$(ECO_FLOW)/eco.sum: FORCE | $(ECO_RELEASE)/leakage.odb $(ECO)/synth/$(TOP).v
	$(call input_sum,$(ECO_RELEASE)/leakage.odb $(ECO_RELEASE)/final/$(TOP).v $(ECO_RELEASE)/final/$(TOP).def $(ECO_RELEASE)/synth/registers.tsv \
	  $(ECO)/synth/$(TOP).v $(ECO)/synth/registers.tsv flow/eco_netlist.py flow/eco.tcl flow/setup.tcl flow/reports.tcl \
	  flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS))

$(ECO_FLOW)/eco.odb: private FLOW = $(ECO_FLOW)
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.sum
	@rm -rf $(ECO_FLOW)/final && mkdir -p $(ECO_FLOW)
	$(PYTHON) flow/eco_netlist.py --reference $(ECO)/synth/$(TOP).v --reference-registers $(ECO)/synth/registers.tsv \
	  --release-registers $(ECO_RELEASE)/synth/registers.tsv --netlist $(ECO_RELEASE)/final/$(TOP).v --def $(ECO_RELEASE)/final/$(TOP).def \
	  --out $(ECO_FLOW)/edits.tcl --report $(ECO_FLOW)/edits.txt
	$(call run_stage,eco,ECO_RELEASE=$(ECO_RELEASE) ECO_BUILD=$(ECO_FLOW) FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/eco.tcl)

$(ECO_FLOW)/gds.sum: FORCE | $(ECO_FLOW)/eco.odb
	$(call input_sum,$(ECO_FLOW)/final/$(TOP).def flow/stream.py,$(shell $(KLAYOUT) -v))

$(ECO_FLOW)/final/$(TOP).gds: private FLOW = $(ECO_FLOW)
$(ECO_FLOW)/final/$(TOP).gds: $(ECO_FLOW)/gds.sum
	$(call run_stage,eco_gds,$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=$(TOP) \
	  -rd def_file=$(ECO_FLOW)/final/$(TOP).def -rd gds_file=$@ -rd allow_empty='fakeram.*')

# picture of the added cells over the release placement, 800 pixels wide
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/eco.odb
	$(PYTHON) flow/eco_picture.py --release $(ECO_RELEASE)/final/$(TOP).def --eco $(ECO_FLOW)/final/$(TOP).def \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef) \
	  --out runs/eco_layout.png

# release 1.1 ECO views
# The ECO's views are written from its database by the steps of the release's views, into their own
# folder, with the work files and stage logs under ECO_FLOW. Each path can be given on the command line.
ECO_DB ?= $(ECO_FLOW)/eco.odb
ECO_FINAL ?= $(ECO_FLOW)/final
ECO_VIEWS ?= $(ECO)/views
ECO_VIEWS_WORK ?= $(ECO_FLOW)/views
ECO_STAGES ?= $(ECO)/synth/stages

.PHONY: eco-views eco-commit-views

eco-views: $(ECO_VIEWS)/$(TOP)_ff.lib

$(ECO_FLOW)/views.sum: FORCE | $(ECO_DB) $(ECO_FINAL)/$(TOP).gds
	$(call input_sum,$(ECO_DB) $(ECO_FINAL)/$(TOP).gds flow/setup.tcl flow/views.tcl flow/timing_view.tcl \
	  flow/adjust_view.py flow/liberty.py $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(VIEW_PIN_LOAD_OPTION))

# FLOW names the log folder of run_stage. It is private, so that the ECO's own stages keep theirs.
$(ECO_VIEWS)/$(TOP)_ff.lib: private FLOW = $(ECO_FLOW)
$(ECO_VIEWS)/$(TOP)_ff.lib: $(ECO_FLOW)/views.sum
	@rm -rf $(ECO_VIEWS) $(ECO_VIEWS_WORK) && mkdir -p $(ECO_VIEWS) $(ECO_VIEWS_WORK)
	cp $(ECO_FINAL)/$(TOP).gds $(ECO_VIEWS)/$(TOP).gds
	$(call run_stage,views,VIEWS_DB=$(ECO_DB) VIEWS_DIR=$(ECO_VIEWS) FLOW_THREADS=$(PNR_THREADS) \
	  $(PLACE_AND_ROUTE) flow/views.tcl)
	$(call run_stage,views_ss,VIEWS_DB=$(ECO_DB) VIEWS_DIR=$(ECO_VIEWS) VIEWS_WORK=$(ECO_VIEWS_WORK) VIEW_CORNER=ss \
	  FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/timing_view.tcl)
	$(PYTHON) flow/adjust_view.py --model $(ECO_VIEWS_WORK)/$(TOP)_ss.lib --arrivals $(ECO_VIEWS_WORK)/$(TOP)_ss_outputs.csv \
	  --corner ss $(VIEW_PIN_LOAD_OPTION) --out $(ECO_VIEWS)/$(TOP)_ss.lib
	$(call run_stage,views_ff,VIEWS_DB=$(ECO_DB) VIEWS_DIR=$(ECO_VIEWS) VIEWS_WORK=$(ECO_VIEWS_WORK) VIEW_CORNER=ff \
	  FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/timing_view.tcl)
	$(PYTHON) flow/adjust_view.py --model $(ECO_VIEWS_WORK)/$(TOP)_ff.lib --arrivals $(ECO_VIEWS_WORK)/$(TOP)_ff_outputs.csv \
	  --corner ff $(VIEW_PIN_LOAD_OPTION) --out $@

eco-commit-views: eco-views
	@mkdir -p views/eco
	cp $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEWS)/$(TOP)_ff.lib views/eco/

# 900 ps grade
# A new implementation of release 1.1's function at a 900 ps main clock, on the outline, pins and
# plans of the 970 ps grade. Its sources are a copy with the ECO's patches and then the grade's own
# timing patches in fast/ applied, and every stage of the flow runs on them by a make of its own with
# the grade's settings: its build folder, its design description, its constraints and its sign-off
# configuration. make fast-STAGE builds a stage of the grade, such as fast-place or fast-gds.
FAST ?= build/fast
FAST_SOURCE := $(FAST)/src
FAST_DESIGN_JSON := $(FAST)/design.json
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_SIGNOFF_OUT ?= build/signoff_fast
FAST_CHECKS ?= build/checks/fast
FAST_SETTINGS = FLOW=$(FAST)/flow VIEWS=$(FAST)/views DESIGN_JSON=$(FAST_DESIGN_JSON) FLOOR_ABSTRACT=views/pricing_engine.lef \
  SPARES=1 DECAP=1 \
  SYNTH_OPTIONS='$(FAST_SYNTH_OPTIONS)' \
  FLOW_SDC=constraints/flow_fast.sdc FLOW_SHIFT_SDC=constraints/shift_fast.sdc \
  FUNC_SDC=constraints/func_fast.sdc SHIFT_SDC=constraints/shift_fast.sdc MEASURE_SDC=constraints/func_fast.sdc \
  SIGNOFF_CONFIG=signoff/pricing_engine_fast.toml SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) EARLY_OUT=build/signoff_fast_early \
  IR_HALF_CONFIG=build/ir_half_feed/$(TOP)_fast_half_feed.toml IR_HALF_OUT=build/signoff_fast_ir_half \
  XPROP_NETLIST_OUT=$(FAST_CHECKS)/xprop_netlist SCAN_OUT=$(FAST_CHECKS)/scan MEASURE_LOG=$(FAST_CHECKS)/measure.log \
  CHECK_VIEWS=$(FAST_CHECKS)/views ROUTE_PICTURE=runs/fast_layout.png

.PHONY: fast-source fast-signoff-command fast-signoff-checks fast-commit-views

fast-source: $(FAST_DESIGN_JSON)

$(FAST)/source.sum: FORCE
	$(call input_sum,$(ECO_COPIED) $(ECO_PATCHES) $(FAST_PATCHES) scripts/eco_design.py,)

$(FAST_DESIGN_JSON): $(FAST)/source.sum
	@rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)
	cp --parents $(ECO_COPIED) $(FAST_SOURCE)/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES); do patch -s -d $(FAST_SOURCE) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(FAST_SOURCE)/design.json --source $(FAST_SOURCE) \
	  --clock-period-ns 0.9 --sdc constraints/func_fast.sdc --out $@

fast-%: $(FAST_DESIGN_JSON) FORCE
	$(MAKE) $* $(FAST_SETTINGS)

fast-signoff-command: private FLOW = $(FAST)/flow
fast-signoff-command: $(FAST_DESIGN_JSON)
	$(MAKE) gds views $(FAST_SETTINGS)
	$(call run_stage,fast_signoff,signoff run signoff/pricing_engine_fast.toml --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_ARGS))

fast-signoff-checks: $(FAST_DESIGN_JSON)
	$(MAKE) signoff-checks $(FAST_SETTINGS) CHECK_VIEWS_DESIGN=$(FAST_DESIGN_JSON)

fast-commit-views: $(FAST_DESIGN_JSON)
	$(MAKE) views $(FAST_SETTINGS)
	@mkdir -p views/fast
	cp $(FAST)/views/$(TOP).lef $(FAST)/views/$(TOP)_ss.lib $(FAST)/views/$(TOP)_ff.lib views/fast/

# release 1.3 metal ECO of the 900 ps grade
# The grade's layout is changed in its metal alone. Its copy of the sources takes the patches in
# eco/metal/ after the ECO's and the grade's, so that the Makefile's ECO patches stay release 1.1's.
# The copy is synthesized with the grade's settings, and its netlist is the reference of the metal ECO.
METAL ?= build/fast_metal
METAL_FLOW ?= $(METAL)/flow
METAL_SOURCE := $(METAL)/src
METAL_DESIGN_JSON := $(METAL)/design.json
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-source metal-synth

metal-source: $(METAL_DESIGN_JSON)
metal-synth: $(METAL)/synth/$(TOP).v

$(METAL)/source.sum: FORCE
	$(call input_sum,$(ECO_COPIED) $(ECO_PATCHES) $(FAST_PATCHES) $(METAL_PATCHES) scripts/eco_design.py,)

$(METAL_DESIGN_JSON): $(METAL)/source.sum
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp --parents $(ECO_COPIED) $(METAL_SOURCE)/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES) $(METAL_PATCHES); do patch -s -d $(METAL_SOURCE) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(METAL_SOURCE)/design.json --source $(METAL_SOURCE) \
	  --clock-period-ns 0.9 --sdc constraints/func_fast.sdc --out $@

METAL_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN_JSON))

$(METAL)/synth.sum: private SYNTH_OPTIONS = $(FAST_SYNTH_OPTIONS)
$(METAL)/synth.sum: $(METAL_DESIGN_JSON) FORCE
	$(call input_sum,$(METAL_DESIGN_JSON) $(METAL_RTL) $(CONSTRAINTS) $(SYNTH_FILES),$(SYNTH_VERSION) $(SYNTHESIZE) $(SYNTH_THREADS))

$(METAL)/synth/$(TOP).v: private FLOW = $(METAL_FLOW)
$(METAL)/synth/$(TOP).v: private SYNTH_OPTIONS = $(FAST_SYNTH_OPTIONS)
$(METAL)/synth/$(TOP).v: private FLOW_SDC = constraints/flow_fast.sdc
$(METAL)/synth/$(TOP).v: $(METAL)/synth.sum
	@rm -rf $(METAL)/synth && mkdir -p $(METAL)/synth $(METAL_FLOW)
	$(call run_stage,metal_synth,SYNTH_DIR=$(METAL)/synth SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(METAL_RTL)" \
	  SYNTH_SDC=$(FLOW_SDC) $(SYNTHESIZE))

# The metal ECO stage starts from the base's final database. flow/metal_netlist.py compares the patched
# synthesis with the base netlist and maps each change onto spare cells, and flow/metal_eco.tcl makes
# those pin edits and routes the changed nets alone, every other wire held.
METAL_BASE ?= $(FAST)/flow
METAL_DB ?= $(METAL_FLOW)/metal_eco.odb
METAL_FINAL ?= $(METAL_FLOW)/final
METAL_VIEWS ?= $(METAL)/views
METAL_VIEWS_WORK ?= $(METAL_FLOW)/views
METAL_STAGES ?= $(METAL)/synth/stages
METAL_SIGNOFF_OUT ?= build/signoff_fast_metal
METAL_LIBERTY = $(foreach flavor,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
  AO_$(flavor)_SS_nldm_211120.lib.gz INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavor)_SS_nldm_211120.lib.gz SEQ_$(flavor)_SS_nldm_220123.lib))
METAL_SDC = FLOW_SDC=constraints/flow_fast.sdc FLOW_SHIFT_SDC=constraints/shift_fast.sdc FUNC_SDC=constraints/func_fast.sdc \
  SHIFT_SDC=constraints/shift_fast.sdc
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef)

.PHONY: metal-eco metal-gds metal-views metal-commit-views metal-picture metal-signoff-command metal-signoff-checks

metal-eco: $(METAL_DB)
metal-gds: $(METAL_FINAL)/$(TOP).gds
metal-views: $(METAL_VIEWS)/$(TOP)_ff.lib

# The base comes from the grade's own make, which make signoff runs first. Inside that make the
# base's database is the flow's own target.
ifneq ($(FLOW),$(FAST)/flow)
$(FAST)/flow/leakage.odb:
	$(MAKE) fast-leakage
endif

$(METAL_FLOW)/metal.sum: FORCE | $(METAL_BASE)/leakage.odb $(METAL)/synth/$(TOP).v
	$(call input_sum,$(METAL_BASE)/leakage.odb $(METAL_BASE)/final/$(TOP).v $(METAL_BASE)/final/$(TOP).def \
	  $(METAL)/synth/$(TOP).v flow/metal_netlist.py flow/metal_eco.tcl $(wildcard flow/metal_route.py) flow/setup.tcl \
	  flow/reports.tcl flow/check_supply.tcl $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS))

$(METAL_DB): private FLOW = $(METAL_FLOW)
$(METAL_DB): $(METAL_FLOW)/metal.sum
	@rm -rf $(METAL_FINAL) && mkdir -p $(METAL_FLOW)
	$(call run_stage,metal_netlist,$(PYTHON) flow/metal_netlist.py --base $(METAL_BASE)/final/$(TOP).v \
	  --base-def $(METAL_BASE)/final/$(TOP).def --reference $(METAL)/synth/$(TOP).v --liberty $(METAL_LIBERTY) \
	  --macro-lef $(MACRO_LEFS) --edits $(METAL_FLOW)/edits.tcl --report $(METAL_FLOW)/edits.json)
	$(call run_stage,metal_eco,METAL_BASE=$(METAL_BASE) METAL_BUILD=$(METAL_FLOW) METAL_EDITS=$(METAL_FLOW)/edits.tcl \
	  FLOW_THREADS=$(PNR_THREADS) $(METAL_SDC) $(PLACE_AND_ROUTE) flow/metal_eco.tcl)

$(METAL_FLOW)/gds.sum: FORCE | $(METAL_DB)
	$(call input_sum,$(METAL_FINAL)/$(TOP).def flow/stream.py,$(shell $(KLAYOUT) -v))

$(METAL_FINAL)/$(TOP).gds: private FLOW = $(METAL_FLOW)
$(METAL_FINAL)/$(TOP).gds: $(METAL_FLOW)/gds.sum
	$(call run_stage,metal_gds,$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=$(TOP) \
	  -rd def_file=$(METAL_FINAL)/$(TOP).def -rd gds_file=$@ -rd allow_empty='fakeram.*')

$(METAL_FLOW)/views.sum: FORCE | $(METAL_DB) $(METAL_FINAL)/$(TOP).gds
	$(call input_sum,$(METAL_DB) $(METAL_FINAL)/$(TOP).gds flow/setup.tcl flow/views.tcl flow/timing_view.tcl \
	  flow/adjust_view.py flow/liberty.py $(CONSTRAINTS) $(PNR_FILES),$(PNR_VERSION) $(PLACE_AND_ROUTE) $(PNR_THREADS)$(VIEW_PIN_LOAD_OPTION))

$(METAL_VIEWS)/$(TOP)_ff.lib: private FLOW = $(METAL_FLOW)
$(METAL_VIEWS)/$(TOP)_ff.lib: $(METAL_FLOW)/views.sum
	@rm -rf $(METAL_VIEWS) $(METAL_VIEWS_WORK) && mkdir -p $(METAL_VIEWS) $(METAL_VIEWS_WORK)
	cp $(METAL_FINAL)/$(TOP).gds $(METAL_VIEWS)/$(TOP).gds
	$(call run_stage,views,VIEWS_DB=$(METAL_DB) VIEWS_DIR=$(METAL_VIEWS) FLOW_THREADS=$(PNR_THREADS) \
	  $(METAL_SDC) $(PLACE_AND_ROUTE) flow/views.tcl)
	$(call run_stage,views_ss,VIEWS_DB=$(METAL_DB) VIEWS_DIR=$(METAL_VIEWS) VIEWS_WORK=$(METAL_VIEWS_WORK) VIEW_CORNER=ss \
	  FLOW_THREADS=$(PNR_THREADS) $(METAL_SDC) \
	  $(PLACE_AND_ROUTE) flow/timing_view.tcl)
	$(PYTHON) flow/adjust_view.py --model $(METAL_VIEWS_WORK)/$(TOP)_ss.lib --arrivals $(METAL_VIEWS_WORK)/$(TOP)_ss_outputs.csv \
	  --corner ss $(VIEW_PIN_LOAD_OPTION) --out $(METAL_VIEWS)/$(TOP)_ss.lib
	$(call run_stage,views_ff,VIEWS_DB=$(METAL_DB) VIEWS_DIR=$(METAL_VIEWS) VIEWS_WORK=$(METAL_VIEWS_WORK) VIEW_CORNER=ff \
	  FLOW_THREADS=$(PNR_THREADS) $(METAL_SDC) \
	  $(PLACE_AND_ROUTE) flow/timing_view.tcl)
	$(PYTHON) flow/adjust_view.py --model $(METAL_VIEWS_WORK)/$(TOP)_ff.lib --arrivals $(METAL_VIEWS_WORK)/$(TOP)_ff_outputs.csv \
	  --corner ff $(VIEW_PIN_LOAD_OPTION) --out $@

metal-commit-views: metal-views
	@mkdir -p views/fast_metal
	cp $(METAL_VIEWS)/$(TOP)_ss.lib $(METAL_VIEWS)/$(TOP)_ff.lib views/fast_metal/

# picture of the die with the spare clusters, and of a window on the spare and the rerouted wires
metal-picture: $(METAL_DB)
	$(PYTHON) flow/metal_picture.py --eco $(METAL_FINAL)/$(TOP).def --edits $(METAL_FLOW)/edits.json \
	  --nets $(METAL_FLOW)/changed_nets.txt --window 24 --out runs/metal_layout.png \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) $(MACRO_LEFS)

metal-signoff-command: metal-source metal-gds metal-views
	$(call run_stage,metal_signoff,signoff run signoff/pricing_engine_fast_metal.toml --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_ARGS))

metal-signoff-checks: metal-gds metal-views
	$(MAKE) -k metal-checks METAL_SIGNOFF_OUT=$(METAL_SIGNOFF_OUT)

# own checks
include scripts/checks.mk
include scripts/power.mk

# continuous integration
# The testbench, coverage and mutants run on the RTL, and the flow runs through placement. Each
# check stops the run on a failure; items listed in signoff/pending leave the verdict open. The copies
# of the sources are made first, and the flows and the five configurations' sign-off runs then go
# side by side, each in its own folder, to keep CI within 15 minutes.
CI_PARTS := ci-flow ci-fast ci-compact ci-low-power ci-function ci-eco ci-fast-function ci-metal ci-compact-function
CI_JOBS ?= 8

.PHONY: ci $(CI_PARTS)

ci:
	$(MAKE) eco-source fast-source metal-source compact-source
	$(MAKE) -j $(CI_JOBS) --output-sync=line $(CI_PARTS)

ci-flow: place check-floorplan
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) xprop
	$(MAKE) scan-sim CHECK_NETLIST=$(FLOW)/place.v
	$(MAKE) measure CHECK_DEF=$(FLOW)/place.def

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

ci-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_ci_eco

# The 900 ps grade: its lock, description and testbench at 900 ps, and its flow through placement with
# the spare cells, the equivalence proof and the early sign-off, which checks its constraints.
ci-fast-function:
	signoff run signoff/pricing_engine_fast.toml --only lock,design,bench --out build/signoff_ci_fast

ci-fast:
	$(MAKE) fast-place
	$(MAKE) fast-equivalence
	$(MAKE) fast-early

# The metal ECO of the 900 ps grade: its lock, description and testbench on the metal copy
ci-metal:
	signoff run signoff/pricing_engine_fast_metal.toml --only lock,design,bench --out build/signoff_ci_metal

# release 1.4 compact derivative
# A new implementation of the newest function, release 1.1's with release 1.3's counter 2, at the
# 970 ps clock on a smaller outline sized for 70% starting utilization. Its copy of the sources takes
# the patches in eco/ and then those in eco/metal/, and every stage of the flow runs on it by a make of
# its own with the derivative's settings, as for the 900 ps grade. make compact-STAGE builds a stage,
# such as compact-place or compact-gds. The outline is committed in flow/compact_outline.tcl, which
# make compact-outline derives from the copy's first synthesis.
COMPACT ?= build/compact
COMPACT_SOURCE := $(COMPACT)/src
COMPACT_DESIGN_JSON := $(COMPACT)/design.json
COMPACT_SIGNOFF_OUT ?= build/signoff_compact
COMPACT_CHECKS ?= build/checks/compact
COMPACT_OUTLINE := flow/compact_outline.tcl
COMPACT_SETTINGS = FLOW=$(COMPACT)/flow VIEWS=$(COMPACT)/views DESIGN_JSON=$(COMPACT_DESIGN_JSON) \
  FLOOR_PLAN=compact FLOOR_UTILIZATION=0.70 FLOOR_OUTLINE=$(COMPACT_OUTLINE) FLOOR_PINS=views/pricing_engine.lef \
  SPARES=1 DECAP=1 PDN_MESH_WIDTH=1.96 SYNTH_OPTIONS='$(COMPACT_SYNTH_OPTIONS)' \
  SIGNOFF_CONFIG=signoff/pricing_engine_compact.toml SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) EARLY_OUT=build/signoff_compact_early \
  IR_HALF_CONFIG=build/ir_half_feed/$(TOP)_compact_half_feed.toml IR_HALF_OUT=build/signoff_compact_ir_half \
  XPROP_NETLIST_OUT=$(COMPACT_CHECKS)/xprop_netlist SCAN_OUT=$(COMPACT_CHECKS)/scan MEASURE_LOG=$(COMPACT_CHECKS)/measure.log \
  CHECK_VIEWS=$(COMPACT_CHECKS)/views ROUTE_PICTURE=runs/compact_layout.png

.PHONY: compact-source compact-outline compact-signoff-command compact-signoff-checks compact-commit-views

compact-source: $(COMPACT_DESIGN_JSON)

$(COMPACT)/source.sum: FORCE
	$(call input_sum,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) scripts/eco_design.py,)

$(COMPACT_DESIGN_JSON): $(COMPACT)/source.sum
	@rm -rf $(COMPACT_SOURCE) && mkdir -p $(COMPACT_SOURCE)
	cp --parents $(ECO_COPIED) $(COMPACT_SOURCE)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -d $(COMPACT_SOURCE) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(COMPACT_SOURCE)/design.json --source $(COMPACT_SOURCE) --out $@

# Derive the outline from the copy's first synthesis. Run it once and commit the file.
compact-outline: $(COMPACT_DESIGN_JSON)
	$(MAKE) synth $(COMPACT_SETTINGS)
	FLOOR_OUTLINE_WRITE=$(COMPACT_OUTLINE) SYNTH_NETLIST=$(COMPACT)/flow/synth/$(TOP).v FLOW_BUILD=$(COMPACT)/flow \
	  FLOOR_UTILIZATION=0.70 FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) flow/floorplan.tcl

compact-%: $(COMPACT_DESIGN_JSON) FORCE
	$(MAKE) $* $(COMPACT_SETTINGS)

compact-signoff-command: private FLOW = $(COMPACT)/flow
compact-signoff-command: $(COMPACT_DESIGN_JSON)
	$(MAKE) gds views $(COMPACT_SETTINGS)
	$(call run_stage,compact_signoff,signoff run signoff/pricing_engine_compact.toml --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_ARGS))

compact-signoff-checks: $(COMPACT_DESIGN_JSON)
	$(MAKE) signoff-checks $(COMPACT_SETTINGS) CHECK_VIEWS_DESIGN=$(COMPACT_DESIGN_JSON)

compact-commit-views: $(COMPACT_DESIGN_JSON)
	$(MAKE) views $(COMPACT_SETTINGS)
	@mkdir -p views/compact
	cp $(COMPACT)/views/$(TOP).lef $(COMPACT)/views/$(TOP)_ss.lib $(COMPACT)/views/$(TOP)_ff.lib views/compact/

# pad sets of the derivative: the worst set feeds the sign-off's drop analysis, and the best set and
# every other pad of the worst set are analysed beside it, each under a name of its own so that the
# derivative's pending rows do not apply
COMPACT_PADS_OUT ?= build/ir_pads
.PHONY: compact-pads compact-pad-drops
compact-pads: $(COMPACT_DESIGN_JSON)
	$(MAKE) floorplan $(COMPACT_SETTINGS)
	@mkdir -p $(COMPACT_PADS_OUT)
	$(PYTHON) scripts/pad_sets.py --def $(COMPACT)/flow/floorplan.def --worst signoff/compact_pads.toml \
	  --best $(COMPACT_PADS_OUT)/best_pads.toml --half $(COMPACT_PADS_OUT)/half_pads.toml

compact-pad-drops: compact-pads
	$(MAKE) gds $(COMPACT_SETTINGS)
	for set in best half; do \
	  sed -e 's|"signoff/compact_pads.toml"|"$(COMPACT_PADS_OUT)/'$$set'_pads.toml"|' \
	    -e 's|^name = "pricing_engine_compact"|name = "pricing_engine_compact_'$$set'_pads"|' signoff/pricing_engine_compact.toml \
	    > $(COMPACT_PADS_OUT)/$(TOP)_compact_$$set.toml || exit 1; \
	  signoff run $(COMPACT_PADS_OUT)/$(TOP)_compact_$$set.toml --only ir -v --out build/signoff_compact_ir_$$set || exit 1; \
	done

# The compact derivative: its lock, description and testbench, and its flow through placement with the
# spare cells, the floorplan check of its own plan, the equivalence proof and the early sign-off
ci-compact-function:
	signoff run signoff/pricing_engine_compact.toml --only lock,design,bench --out build/signoff_ci_compact

ci-compact:
	$(MAKE) compact-place
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-equivalence
	$(MAKE) compact-early

# release 1.5 low-power revision of the compact derivative
# The derivative's function, outline, pins, floorplan, grid, spares and decap, with a clock tree of
# fewer and larger leaf clusters padded at its root to the derivative's latency, hold margins by class
# of path and a power recovery on the global routes. make low-power-STAGE builds a stage.
LOW_POWER ?= build/low_power
LOW_POWER_SIGNOFF_OUT ?= build/signoff_low_power
LOW_POWER_CHECKS ?= build/checks/low_power
LOW_POWER_TREE = CTS_LEAF_SLEW=$(LOW_POWER_LEAF_SLEW) CTS_SINK_SLEW=$(LOW_POWER_SINK_SLEW) \
  CTS_CLUSTER_SIZE=$(LOW_POWER_CLUSTER_SIZE) CTS_BUFFERS='$(LOW_POWER_BUFFERS)' CTS_LATENCY_SS=$(LOW_POWER_LATENCY_SS) CTS_LATENCY_FF=$(LOW_POWER_LATENCY_FF) \
  CTS_HOLD_MARGIN=$(LOW_POWER_CTS_HOLD_MARGIN) CTS_HOLD_PORT_MARGIN=$(LOW_POWER_CTS_PORT_HOLD_MARGIN) SCAN_ORDER=leaves \
  POWER_RECOVERY=1 HOLD_MEND=1 HOLD_MARGIN=$(LOW_POWER_HOLD_MARGIN) HOLD_PORT_MARGIN=$(LOW_POWER_PORT_HOLD_MARGIN)
LOW_POWER_CLOCK_GATE_BITS ?=
LOW_POWER_LEAKAGE_MARGIN ?= 11
# Spare flops stay on clk: on gated clocks they drew 0.2 mW less, but the sign-off's equivalence left the
# next state of one of them undecided (run record Low-power revision).
LOW_POWER_SPARE_CLOCK ?=
LOW_POWER_LEAF_SLEW ?= 45
LOW_POWER_SINK_SLEW ?= 65
LOW_POWER_CLUSTER_SIZE ?= 32
LOW_POWER_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The compact derivative's mean clk arrival is 292.7 and 177.7 ps on the routing stage's extraction, and
# 291.2 and 177.6 ps by the layout measurements on its final layout with the sign-off's parasitics. This
# tree's extraction reads 5.7 and 4.9 ps under its clock tree stage's estimate, against 14.1 and 10.1 ps
# for the compact derivative's tree of more levels. Its SS and FF arrivals cannot both be met by pad
# cells, so the root is padded to 298.7 and 179.9 ps there, about 3 ps late at SS and 3 ps early at FF.
LOW_POWER_LATENCY_SS ?= 298.7
LOW_POWER_LATENCY_FF ?= 179.9
# The routing stage's extraction read the compact derivative's mean at 292.7 and 177.7 ps, which the
# leakage stage trims to.
LOW_POWER_TRIM_SS ?= 292.7
LOW_POWER_TRIM_FF ?= 177.7
LOW_POWER_MEASURE_SS ?= 291.2
LOW_POWER_MEASURE_FF ?= 177.6
LOW_POWER_CTS_HOLD_MARGIN ?= 10
LOW_POWER_CTS_PORT_HOLD_MARGIN ?= 15
# Hold margins on the global routes by class (run record Hold correlation): 16.5 ps covers the scan
# hops, the largest class, and the functional paths' 8 ps, and the ports and the heads and tails of the
# chains keep 30.5 ps. At 16.5 ps on the ports the repair left scan_in[0] into the ring domain's first
# flop at -9.3 ps in shift mode at FF, because the functional budget of that port leaves its path about
# 25 ps of setup at SS, less than one buffer (run record Low-power revision).
LOW_POWER_HOLD_MARGIN ?= 16.5
LOW_POWER_PORT_HOLD_MARGIN ?= 30.5
# The hold ECO on the routed database pads what the flow's own extraction reads under 8.5 ps, since that
# extraction read no class more than 8.0 ps over the sign-off's hold (run record Hold correlation).
LOW_POWER_HOLD_ECO_MARGIN ?= 8.5
LOW_POWER_SETTINGS = $(subst $(COMPACT)/flow,$(LOW_POWER)/flow,$(subst $(COMPACT)/views,$(LOW_POWER)/views,$(filter-out \
  SIGNOFF_CONFIG=% SIGNOFF_OUT=% EARLY_OUT=% IR_HALF_CONFIG=% IR_HALF_OUT=% XPROP_NETLIST_OUT=% SCAN_OUT=% MEASURE_LOG=% \
  CHECK_VIEWS=% ROUTE_PICTURE=%,$(COMPACT_SETTINGS)))) \
  $(LOW_POWER_TREE) SYNTH_CLOCK_GATE_BITS=$(LOW_POWER_CLOCK_GATE_BITS) SPARE_CLOCK=$(LOW_POWER_SPARE_CLOCK) LEAKAGE_SETUP_MARGIN=$(LOW_POWER_LEAKAGE_MARGIN) \
  FLOW_SDC=constraints/flow_low_power.sdc FUNC_SDC=constraints/func_low_power.sdc MEASURE_SDC=constraints/func_low_power.sdc \
  LATENCY_TRIM_SS=$(LOW_POWER_TRIM_SS) LATENCY_TRIM_FF=$(LOW_POWER_TRIM_FF) LEAKAGE_SLEW_GUARD=1 FLOOR_CHECK_PLAN=low_power \
  HOLD_ECO=1 HOLD_ECO_MARGIN=$(LOW_POWER_HOLD_ECO_MARGIN) \
  SIGNOFF_CONFIG=signoff/pricing_engine_low_power.toml SIGNOFF_OUT=$(LOW_POWER_SIGNOFF_OUT) EARLY_OUT=build/signoff_low_power_early \
  XPROP_NETLIST_OUT=$(LOW_POWER_CHECKS)/xprop_netlist SCAN_OUT=$(LOW_POWER_CHECKS)/scan MEASURE_LOG=$(LOW_POWER_CHECKS)/measure.log \
  MEASURE_LATENCY_SS=$(LOW_POWER_MEASURE_SS) MEASURE_LATENCY_FF=$(LOW_POWER_MEASURE_FF) \
  CHECK_VIEWS=$(LOW_POWER_CHECKS)/views ROUTE_PICTURE=runs/low_power_layout.png

.PHONY: low-power-signoff-command low-power-signoff-checks low-power-commit-views

low-power-%: $(COMPACT_DESIGN_JSON) FORCE
	$(MAKE) $* $(LOW_POWER_SETTINGS)

low-power-signoff-command: private FLOW = $(LOW_POWER)/flow
low-power-signoff-command: $(COMPACT_DESIGN_JSON)
	$(MAKE) gds views $(LOW_POWER_SETTINGS)
	$(call run_stage,low_power_signoff,signoff run signoff/pricing_engine_low_power.toml --out $(LOW_POWER_SIGNOFF_OUT) $(SIGNOFF_ARGS))

low-power-signoff-checks: $(COMPACT_DESIGN_JSON)
	$(MAKE) signoff-checks $(LOW_POWER_SETTINGS) CHECK_VIEWS_DESIGN=$(COMPACT_DESIGN_JSON)

low-power-commit-views: $(COMPACT_DESIGN_JSON)
	$(MAKE) views $(LOW_POWER_SETTINGS)
	@mkdir -p views/low_power
	cp $(LOW_POWER)/views/$(TOP).lef $(LOW_POWER)/views/$(TOP)_ss.lib $(LOW_POWER)/views/$(TOP)_ff.lib views/low_power/

# The low-power revision: its lock, and its flow through placement, which differs from the compact
# derivative's from synthesis on, with the floorplan check of its held outline, the equivalence proof
# and the early sign-off. Its description and testbench are the compact derivative's.
ci-low-power:
	signoff run signoff/pricing_engine_low_power.toml --only lock --out build/signoff_ci_low_power
	$(MAKE) low-power-place
	$(MAKE) low-power-check-floorplan
	$(MAKE) low-power-equivalence
	$(MAKE) low-power-early
