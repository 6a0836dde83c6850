# Command lines of the tools, for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# synthesis, with the environment of the script in front
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# place and route, one stage script a call
PNR_RUN = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log
export PNR_OPTIONS := tools/pnr_options.tcl
# setup repair on the clock tree, and repair on extracted routes after detailed routing
export PNR_TREE_REPAIR := tools/tree_repair.tcl
export PNR_ROUTED_REPAIR := tools/routed_repair.tcl

# pictures: the router draws none, so the open tool renders the DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# simulation and equivalence, for later targets
SIM_RUN = $(POPPY) sim

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# every tool that the flow calls must be on the path
TOOLS_NEEDED = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD) signoff
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "tool $$tool is not installed"; exit 1; }; done

# power: the simulator counts each run's activity over its window, the router reports the power
POWER_SIM = $(POPPY) sim -f tools/power_sim.f
POWER_ACTIVITY = --activity $$file --activity-scope $$scope --activity-from $$from_ps -timeout $$to_ps
POWER_RUN = $(LAYPNR) -exit -no_init -no_splash -threads 2
# laypnr's report_power leaves out the conditional clock-pin power of the scan flop that sign-off's
# openroad counts (about 58 mW of the virus), so openroad reports the power from the DEF
POWER_REPORT_RUN = $(OPENROAD) -exit -no_init -no_splash -threads 2
export POWER_SIM POWER_ACTIVITY POWER_RUN POWER_REPORT_RUN

# layout checks: a session of the router's timer, two threads
CHECK_RUN = $(LAYPNR) -exit -no_init -no_splash -threads 2

# gate-level simulation: four states from X, no timing, the kit's SRAM models
GATESIM_RUN = $(POPPY) sim -f tools/gatesim_options.f

# RTL scan window run with the kit's cell and SRAM models
SCAN_WINDOW_RUN = $(POPPY) sim -f tools/rtl_sim_options.f
export SCAN_WINDOW_RUN
STREAKS_RUN = $(POPPY) sim -f tools/rtl_sim_options.f
export STREAKS_RUN
ROWCOST_RUN = $(POPPY) sim -f tools/rtl_sim_options.f
export ROWCOST_RUN
UNITS_RUN = $(POPPY) sim -f tools/rtl_sim_options.f
export UNITS_RUN
DEFECT_RUN = $(POPPY) sim -f tools/rtl_sim_options.f
export DEFECT_RUN
HOST_WAIT_RUN = $(POPPY) sim -f tools/rtl_sim_options.f
export HOST_WAIT_RUN

# equivalence: the synthesizer's reference and hints, the checker's job, for a netlist or a database
EQUIV = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) $(PYTHON) tools/equiv.py
