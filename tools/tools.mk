# Tool commands and options

# Thread counts are pinned, so that every run repeats exactly on any machine.
SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis
# SYNTH_OPTIONS are options of the synthesize command, such as a speed grade's effort.
SYNTH_OPTIONS ?=
SYNTHESIZE = $(strip $(GATESYN) tools/synth.tcl $(SYNTH_OPTIONS))

# The 900 ps grade synthesizes at high effort, which builds the carry-propagate adders after the
# carry-save trees as fast adders where the default effort left ripple chains of full adders, 56 ps
# better at placement (run record 900 ps grade).
FAST_SYNTH_OPTIONS ?= -effort high

# The compact derivative synthesizes at high effort too. Its outline is sized from this synthesis,
# and the high effort gave the 900 ps grade 3,712 fewer cells than release 1.1's default effort with
# fast adders in place of ripple chains, so the smaller die starts from less area and more slack.
COMPACT_SYNTH_OPTIONS ?= -effort high

# placement and routing: a stage script of flow/, run to its end, with the settings that flow/setup.tcl
# sources by stage
PLACE_AND_ROUTE = PNR_SETTINGS=tools/pnr_settings.tcl $(LAYPNR) -exit

# equivalence of the placed netlist with the RTL
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) python3 tools/eqcheck.py

# progress lines of the tools, which the stage logs show as they run
TOOL_PROGRESS := Note: \[FLOW-04[06]\]|eqcheck:

# versions, which go into the stages' input sums
SYNTH_VERSION = $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION = $(shell $(LAYPNR) -version 2>/dev/null)
EQUIV_VERSION = $(shell $(EQCHECK) --version 2>/dev/null)

# tool files that each stage reads
SYNTH_FILES = tools/synth.tcl
PNR_FILES = tools/pnr_settings.tcl
EQUIV_FILES = tools/eqcheck.py tools/eqcheck.yaml.in
