# Project checks

# The netlist and layout checks take the newest stitched netlist and placed or final DEF of the flow,
# unless given on the command line.
CHECK_NETLIST ?= $(shell ls -t $(FLOW)/final/*.v $(FLOW)/*.v 2>/dev/null | head -n 1)
CHECK_DEF ?= $(shell ls -t $(FLOW)/final/*.def $(filter-out %/floorplan.def,$(wildcard $(FLOW)/*.def)) 2>/dev/null | head -n 1)

# Parasitics at SS and FF, which the clock measurements need once the layout has a clock tree.
MEASURE_SPEF_SS ?=
MEASURE_SPEF_FF ?=
MEASURE_SDC ?= constraints/func.sdc
MEASURE_TOOL ?= $(or $(PLACE_AND_ROUTE),$(OPENROAD) -no_init -exit)

# output folders
XPROP_NETLIST_OUT ?= build/checks/xprop_netlist
SCAN_OUT ?= build/checks/scan
MEASURE_LOG ?= build/checks/measure.log

.PHONY: xprop xprop-netlist scan-sim measure

xprop:
	tests/xprop/run.sh

xprop-netlist:
	@test -n "$(CHECK_NETLIST)" || { echo "FAIL: no stitched netlist in $(FLOW)"; echo "0 passed, 1 failed"; exit 1; }
	XPROP_OUT=$(XPROP_NETLIST_OUT) tests/xprop/run.sh $(CHECK_NETLIST)

scan-sim:
	@test -n "$(CHECK_NETLIST)" || { echo "FAIL: no stitched netlist in $(FLOW)"; echo "0 passed, 1 failed"; exit 1; }
	SCAN_OUT=$(SCAN_OUT) tests/scan/run.sh $(CHECK_NETLIST)

measure:
	@test -n "$(CHECK_DEF)" || { echo "FAIL: no placed DEF in $(FLOW)"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(dir $(MEASURE_LOG))
	MEASURE_DEF=$(CHECK_DEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_SPEF_SS=$(MEASURE_SPEF_SS) \
	  MEASURE_SPEF_FF=$(MEASURE_SPEF_FF) MEASURE_LATENCY_SS=$(MEASURE_LATENCY_SS) MEASURE_LATENCY_FF=$(MEASURE_LATENCY_FF) \
	  $(MEASURE_TOOL) scripts/measure.tcl 2>&1 | tee $(MEASURE_LOG)

# Hand-off views against the final layout
# Each part reads the views in CHECKED_VIEWS and the final database, and none rebuilds them, so
# that a damaged view fails here. Conditions are clock and data slews in ps and output loads in fF.
CHECKED_VIEWS ?= $(VIEWS)
CHECK_VIEWS ?= build/checks/views
CHECK_VIEWS_DB ?= $(FINAL_DB)
CHECK_VIEWS_DEF ?= $(FLOW)/final/$(TOP).def
CHECK_VIEWS_DESIGN ?= $(DESIGN_JSON)
CHECK_VIEWS_STAGES ?= $(FLOW)/synth/stages
VIEW_CONDITIONS ?= 40/46.08 80/92.16 0/46.08 10/5
VIEW_TOLERANCE_PS ?= 1.5
VIEW_TOLERANCE_PCT ?= 0.5
# The views are corrected and checked with each output arc read at the load plus the output pin's own
# capacitance, as a timer reads them. VIEW_PIN_LOAD= reads the load alone, as the views of releases
# 1.0 to 1.3 were first built and checked.
VIEW_PIN_LOAD ?= 1
VIEW_PIN_LOAD_OPTION = $(if $(VIEW_PIN_LOAD),--pin-load)

.PHONY: check-views check-views-liberty check-views-lef check-views-netlist check-views-sdc

check-views: check-views-liberty check-views-lef check-views-netlist check-views-sdc

check-views-liberty:
	@mkdir -p $(CHECK_VIEWS)
	@for corner in ss ff; do \
	  VIEWS_DB=$(CHECK_VIEWS_DB) VIEWS_DIR=$(CHECKED_VIEWS) VIEW_CORNER=$$corner CHECK_OUT=$(CHECK_VIEWS)/flat_$$corner.csv \
	    CHECK_CONDITIONS="$(VIEW_CONDITIONS)" FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) scripts/views_port_timing.tcl \
	    > $(CHECK_VIEWS)/flat_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECK_VIEWS)/flat_$$corner.log; echo "FAIL: liberty $$corner: flat timing did not run"; exit 1; }; \
	  grep "^Views check" $(CHECK_VIEWS)/flat_$$corner.log; \
	done
	@status=0; for corner in ss ff; do \
	  $(PYTHON) scripts/check_views.py liberty --liberty $(CHECKED_VIEWS)/$(TOP)_$$corner.lib --flat $(CHECK_VIEWS)/flat_$$corner.csv \
	    --corner $$corner --tolerance-ps $(VIEW_TOLERANCE_PS) --tolerance-pct $(VIEW_TOLERANCE_PCT) $(VIEW_PIN_LOAD_OPTION) \
	    --table $(CHECK_VIEWS)/liberty_$$corner.rst > $(CHECK_VIEWS)/liberty_$$corner.txt || status=1; \
	  grep -v "^PASS" $(CHECK_VIEWS)/liberty_$$corner.txt; \
	done; exit $$status

check-views-lef:
	@mkdir -p $(CHECK_VIEWS)
	$(PYTHON) scripts/check_views.py lef --lef $(CHECKED_VIEWS)/$(TOP).lef --def $(CHECK_VIEWS_DEF) | tee $(CHECK_VIEWS)/lef.txt

check-views-netlist:
	@mkdir -p $(CHECK_VIEWS)
	@rm -f $(CHECK_VIEWS)/equivalence.pass
	$(EQUIVALENCE) --design $(CHECK_VIEWS_DESIGN) --netlist $(CHECKED_VIEWS)/$(TOP).v --stages $(CHECK_VIEWS_STAGES) \
	  --out $(CHECK_VIEWS)/equivalence --pass $(CHECK_VIEWS)/equivalence.pass --threads $(EQUIV_THREADS) \
	  2>&1 | tee $(CHECK_VIEWS)/equivalence.log | grep -E "^(PASS|FAIL)|$(TOOL_PROGRESS)" || true
	@test -f $(CHECK_VIEWS)/equivalence.pass && echo "PASS: netlist: the hand-off netlist equals the RTL with scan_en low" \
	  || { echo "FAIL: netlist: the hand-off netlist was not proved equal to the RTL"; exit 1; }

check-views-sdc:
	@mkdir -p $(CHECK_VIEWS) && rm -rf $(CHECK_VIEWS)/sdc_* $(CHECK_VIEWS)/session
	@for mode in func shift; do \
	  VIEWS_DB=$(CHECK_VIEWS_DB) CHECK_SOURCE=flow CHECK_MODE=$$mode CHECK_OUT=$(CHECK_VIEWS)/sdc_flow_$$mode.csv \
	    FLOW_THREADS=$(PNR_THREADS) $(PLACE_AND_ROUTE) scripts/views_sdc_timing.tcl > $(CHECK_VIEWS)/sdc_flow_$$mode.log 2>&1 \
	    || { tail -n 20 $(CHECK_VIEWS)/sdc_flow_$$mode.log; echo "FAIL: sdc: flow timing of $$mode did not run"; exit 1; }; \
	  grep "^Views check" $(CHECK_VIEWS)/sdc_flow_$$mode.log; \
	done
	@mkdir -p $(CHECK_VIEWS)/session && \
	  cp $(addprefix $(CHECKED_VIEWS)/,$(TOP).v $(TOP).spef func.sdc shift.sdc) $(CHECK_VIEWS)/session/
	@for mode in func shift; do for corner in ss ff; do \
	  ( cd $(CHECK_VIEWS)/session && CHECK_SOURCE=views CHECK_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=. \
	    CHECK_OUT=sdc_views_$${mode}_$$corner.csv FLOW_THREADS=$(PNR_THREADS) \
	    $(PLACE_AND_ROUTE) $(CURDIR)/scripts/views_sdc_timing.tcl > sdc_views_$${mode}_$$corner.log 2>&1 ) \
	    || { tail -n 20 $(CHECK_VIEWS)/session/sdc_views_$${mode}_$$corner.log; \
	         echo "FAIL: sdc: the views' $$mode constraints did not time at $$corner"; exit 1; }; \
	  grep "^Views check: views" $(CHECK_VIEWS)/session/sdc_views_$${mode}_$$corner.log; \
	done; done
	$(PYTHON) scripts/check_views.py sdc --slacks $(CHECK_VIEWS)/sdc_flow_*.csv $(CHECK_VIEWS)/session/sdc_views_*.csv \
	  --logs $(CHECK_VIEWS)/session/sdc_views_*.log --sdc $(CHECKED_VIEWS)/func.sdc $(CHECKED_VIEWS)/shift.sdc \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) | tee $(CHECK_VIEWS)/sdc.txt

# Release 1.1 ECO
# The same checks on the ECO's final netlist and DEF, the parasitics of its sign-off and its views,
# each writing under ECO_CHECKS. The views' netlist is proved against the patched copy of the RTL.
# None rebuilds what it reads: make eco-views and the ECO's sign-off come first.
ECO_SIGNOFF_OUT ?= build/signoff_eco
ECO_CHECKS ?= build/checks/eco
ECO_CHECK_NETLIST ?= $(ECO_FINAL)/$(TOP).v
ECO_CHECK_DEF ?= $(ECO_FINAL)/$(TOP).def
ECO_MEASURE_SPEF_SS ?= $(ECO_SIGNOFF_OUT)/parasitics/SS.spef
ECO_MEASURE_SPEF_FF ?= $(ECO_SIGNOFF_OUT)/parasitics/FF.spef
ECO_CHECK_SETTINGS = CHECK_NETLIST=$(ECO_CHECK_NETLIST) CHECK_DEF=$(ECO_CHECK_DEF) \
  MEASURE_SPEF_SS=$(ECO_MEASURE_SPEF_SS) MEASURE_SPEF_FF=$(ECO_MEASURE_SPEF_FF) \
  XPROP_NETLIST_OUT=$(ECO_CHECKS)/xprop_netlist SCAN_OUT=$(ECO_CHECKS)/scan MEASURE_LOG=$(ECO_CHECKS)/measure.log \
  CHECKED_VIEWS=$(ECO_VIEWS) CHECK_VIEWS=$(ECO_CHECKS)/views CHECK_VIEWS_DB=$(ECO_DB) CHECK_VIEWS_DEF=$(ECO_FINAL)/$(TOP).def \
  CHECK_VIEWS_DESIGN=$(ECO_DESIGN_JSON) CHECK_VIEWS_STAGES=$(ECO_STAGES)
ECO_CHECK_TARGETS := $(addprefix eco-,xprop-netlist scan-sim measure check-views check-views-liberty check-views-lef \
  check-views-netlist check-views-sdc)

.PHONY: eco-checks $(ECO_CHECK_TARGETS)

eco-checks:
	$(MAKE) xprop-netlist scan-sim measure $(ECO_CHECK_SETTINGS)
	$(MAKE) -k check-views $(ECO_CHECK_SETTINGS)

$(ECO_CHECK_TARGETS):
	$(MAKE) $(@:eco-%=%) $(ECO_CHECK_SETTINGS)

# Release 1.3 metal ECO of the 900 ps grade
# The same checks on the metal ECO's final netlist and DEF, the parasitics of its sign-off and its
# views, with the grade's constraints. The views' netlist is proved against the metal copy of the RTL.
METAL_CHECKS ?= build/checks/fast_metal
METAL_CHECK_NETLIST ?= $(METAL_FINAL)/$(TOP).v
METAL_CHECK_DEF ?= $(METAL_FINAL)/$(TOP).def
METAL_CHECK_SETTINGS = CHECK_NETLIST=$(METAL_CHECK_NETLIST) CHECK_DEF=$(METAL_CHECK_DEF) \
  MEASURE_SPEF_SS=$(METAL_SIGNOFF_OUT)/parasitics/SS.spef MEASURE_SPEF_FF=$(METAL_SIGNOFF_OUT)/parasitics/FF.spef \
  MEASURE_SDC=constraints/func_fast.sdc $(METAL_SDC) \
  XPROP_NETLIST_OUT=$(METAL_CHECKS)/xprop_netlist SCAN_OUT=$(METAL_CHECKS)/scan MEASURE_LOG=$(METAL_CHECKS)/measure.log \
  CHECKED_VIEWS=$(METAL_VIEWS) CHECK_VIEWS=$(METAL_CHECKS)/views CHECK_VIEWS_DB=$(METAL_DB) \
  CHECK_VIEWS_DEF=$(METAL_FINAL)/$(TOP).def CHECK_VIEWS_DESIGN=$(METAL_DESIGN_JSON) CHECK_VIEWS_STAGES=$(METAL_STAGES)
METAL_CHECK_TARGETS := $(addprefix metal-,xprop-netlist scan-sim measure check-views check-views-liberty check-views-lef \
  check-views-netlist check-views-sdc)

.PHONY: metal-checks $(METAL_CHECK_TARGETS)

metal-checks:
	$(MAKE) xprop-netlist scan-sim measure $(METAL_CHECK_SETTINGS)
	$(MAKE) -k check-views $(METAL_CHECK_SETTINGS)

$(METAL_CHECK_TARGETS):
	$(MAKE) $(@:metal-%=%) $(METAL_CHECK_SETTINGS)
