# Power split and hold buffer trace

# The split reads a sign-off folder (its report, power table, activity and TT parasitics) and the
# final DEF that the sign-off read. The configuration is the sign-off's own, signoff/NAME.toml by the
# name in the report, unless POWER_CONFIG names one.
POWER_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(FLOW)/final/$(TOP).def
POWER_CONFIG ?=
POWER_LEF ?= $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
POWER_SPLIT_OUT ?= build/checks/power_split

.PHONY: power-split hold-trace hold-classes

power-split:
	@mkdir -p $(POWER_SPLIT_OUT)
	set -o pipefail; $(PYTHON) scripts/power_split.py --signoff $(POWER_SIGNOFF_OUT) --def $(POWER_DEF) --lef $(POWER_LEF) \
	  $(if $(POWER_CONFIG),--config $(POWER_CONFIG)) --table $(POWER_SPLIT_OUT)/$(notdir $(POWER_SIGNOFF_OUT)).tsv \
	  | tee $(POWER_SPLIT_OUT)/$(notdir $(POWER_SIGNOFF_OUT)).txt

# The trace times the final database of the flow at one corner, on the sign-off's parasitics of that
# corner alone, in both modes. Its tables are named after the sign-off folder, so that the classes of
# several layouts can be set side by side: make hold-classes HOLD_TRACE_SIGNOFFS='build/signoff_full
# build/signoff_compact' after a trace of each.
HOLD_TRACE_DB ?= $(FINAL_DB)
HOLD_TRACE_CORNER ?= ff
HOLD_TRACE_SPEF ?= $(POWER_SIGNOFF_OUT)/parasitics/$(shell echo $(HOLD_TRACE_CORNER) | tr a-z A-Z).spef
HOLD_TRACE_OUT ?= build/checks/hold_trace
HOLD_TRACE_THREADS := 4
HOLD_TRACE_NAME = $(HOLD_TRACE_OUT)/$(notdir $(POWER_SIGNOFF_OUT))
HOLD_TRACE_SIGNOFFS ?= $(POWER_SIGNOFF_OUT)

hold-trace:
	@mkdir -p $(HOLD_TRACE_OUT)
	HOLD_TRACE_DB=$(HOLD_TRACE_DB) HOLD_TRACE_SPEF=$(HOLD_TRACE_SPEF) HOLD_TRACE_CORNER=$(HOLD_TRACE_CORNER) \
	  HOLD_TRACE_OUT=$(HOLD_TRACE_NAME)_holds_$(HOLD_TRACE_CORNER).tsv HOLD_TRACE_HOPS=$(HOLD_TRACE_NAME)_hops_$(HOLD_TRACE_CORNER).tsv \
	  FLOW_THREADS=$(HOLD_TRACE_THREADS) $(PLACE_AND_ROUTE) scripts/hold_trace.tcl > $(HOLD_TRACE_NAME)_$(HOLD_TRACE_CORNER).log 2>&1 \
	  || { tail -n 20 $(HOLD_TRACE_NAME)_$(HOLD_TRACE_CORNER).log; echo "FAIL: hold trace of $(HOLD_TRACE_DB) did not run"; exit 1; }
	@grep "^Hold trace" $(HOLD_TRACE_NAME)_$(HOLD_TRACE_CORNER).log

hold-classes:
	@mkdir -p $(HOLD_TRACE_OUT)
	set -o pipefail; $(PYTHON) scripts/hold_classes.py $(foreach signoff,$(HOLD_TRACE_SIGNOFFS),--trace $(notdir $(signoff)) \
	  $(HOLD_TRACE_OUT)/$(notdir $(signoff))_holds_$(HOLD_TRACE_CORNER).tsv $(HOLD_TRACE_OUT)/$(notdir $(signoff))_hops_$(HOLD_TRACE_CORNER).tsv \
	  $(signoff)/power/instances.tsv) | tee $(HOLD_TRACE_OUT)/classes_$(HOLD_TRACE_CORNER).txt

# Hold slack of each class of path at the sign-off's corners, on the sign-off's parasitics, the flow's
# extraction and its global-route estimates, all under the sign-off's constraints. The functional mode
# is also timed on the flow's extraction under the flow's own constraints, which leave scan_en free.
HOLD_CORRELATION_DB ?= $(FINAL_DB)
HOLD_CORRELATION_SIGNOFF ?= $(POWER_SIGNOFF_OUT)
HOLD_CORRELATION_CORNERS ?= ff tt
HOLD_CORRELATION_COUNT ?= 20
HOLD_CORRELATION_FUNC_SDC ?= constraints/func.sdc
HOLD_CORRELATION_SHIFT_SDC ?= constraints/shift.sdc
HOLD_CORRELATION_OUT ?= build/checks/hold_correlation
HOLD_CORRELATION_THREADS := 4
HOLD_CORRELATION_WORK = $(HOLD_CORRELATION_OUT)/$(notdir $(HOLD_CORRELATION_SIGNOFF))

# one session of the correlation script: step, log name, then its variables
define hold_correlation_run
	HOLD_CORRELATION_STEP=$(1) HOLD_CORRELATION_DB=$(HOLD_CORRELATION_DB) FLOW_THREADS=$(HOLD_CORRELATION_THREADS) $(3) \
	  $(PLACE_AND_ROUTE) scripts/hold_correlation.tcl > $(HOLD_CORRELATION_WORK)/$(2).log 2>&1 \
	  || { tail -n 20 $(HOLD_CORRELATION_WORK)/$(2).log; echo "FAIL: hold correlation $(2) of $(HOLD_CORRELATION_DB) did not run"; exit 1; }; \
	  grep "^Hold correlation" $(HOLD_CORRELATION_WORK)/$(2).log | grep -v "endpoints$$"
endef

.PHONY: hold-correlation
hold-correlation:
	@mkdir -p $(HOLD_CORRELATION_WORK)
	@$(call hold_correlation_run,estimate,estimate,HOLD_CORRELATION_OUT=$(HOLD_CORRELATION_WORK))
	@for corner in $(HOLD_CORRELATION_CORNERS); do \
	  spef=$(HOLD_CORRELATION_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(HOLD_CORRELATION_FUNC_SDC) || echo $(HOLD_CORRELATION_SHIFT_SDC)); \
	    for source in signoff extracted global guides flow; do \
	      [ $$source = flow ] && [ $$mode = shift ] && continue; \
	      case $$source in \
	        signoff) wires=$$spef ;; \
	        extracted) wires=extract ;; \
	        flow) wires=extract; sdc=$(FLOW_SDC) ;; \
	        *) wires=$(HOLD_CORRELATION_WORK)/$$source.spef ;; \
	      esac; \
	      name=$${corner}_$${mode}_$$source; \
	      $(call hold_correlation_run,timing,$$name,HOLD_CORRELATION_CORNER=$$corner HOLD_CORRELATION_MODE=$$mode \
	        HOLD_CORRELATION_WIRES=$$wires HOLD_CORRELATION_SDC=$$sdc HOLD_CORRELATION_TABLE=$(HOLD_CORRELATION_WORK)/$$name.tsv) \
	        || exit 1; \
	    done; \
	  done; \
	done
	$(PYTHON) scripts/hold_correlation.py --signoff $(HOLD_CORRELATION_SIGNOFF) --work $(HOLD_CORRELATION_WORK) \
	  --corners $(HOLD_CORRELATION_CORNERS) --count $(HOLD_CORRELATION_COUNT) | tee $(HOLD_CORRELATION_WORK)/table.txt

# Comparison of layouts: routed wire by class of net (scripts/wire_classes.py) on the final DEFs in
# COMPARE_DEFS, and the worst hold of each port class (scripts/port_hold.py) in the sign-off folders in
# COMPARE_SIGNOFFS, each given as LABEL=PATH.
COMPARE_DEFS ?= layout=$(FLOW)/final/$(TOP).def
COMPARE_SIGNOFFS ?= layout=$(SIGNOFF_OUT)
COMPARE_OUT ?= build/checks/compare

.PHONY: wire-classes port-hold
wire-classes:
	@mkdir -p $(COMPARE_OUT)
	set -o pipefail; $(PYTHON) scripts/wire_classes.py $(foreach item,$(COMPARE_DEFS),--def '$(item)') | tee $(COMPARE_OUT)/wire_classes.txt

port-hold:
	@mkdir -p $(COMPARE_OUT)
	set -o pipefail; $(PYTHON) scripts/port_hold.py $(foreach item,$(COMPARE_SIGNOFFS),--signoff '$(item)') | tee $(COMPARE_OUT)/port_hold.txt
