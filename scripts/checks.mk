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

.PHONY: xprop xprop-netlist scan-sim measure

xprop:
	tests/xprop/run.sh

xprop-netlist:
	@test -n "$(CHECK_NETLIST)" || { echo "FAIL: no stitched netlist in $(FLOW)"; echo "0 passed, 1 failed"; exit 1; }
	tests/xprop/run.sh $(CHECK_NETLIST)

scan-sim:
	@test -n "$(CHECK_NETLIST)" || { echo "FAIL: no stitched netlist in $(FLOW)"; echo "0 passed, 1 failed"; exit 1; }
	tests/scan/run.sh $(CHECK_NETLIST)

measure:
	@test -n "$(CHECK_DEF)" || { echo "FAIL: no placed DEF in $(FLOW)"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p build/checks
	MEASURE_DEF=$(CHECK_DEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_SPEF_SS=$(MEASURE_SPEF_SS) \
	  MEASURE_SPEF_FF=$(MEASURE_SPEF_FF) $(MEASURE_TOOL) scripts/measure.tcl 2>&1 | tee build/checks/measure.log
