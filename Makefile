# cavern_dwa: synthesis, layout, GDS and the project's checks
#
# Stages rerun on content, not dates. Each stage's stamp lists the hashes of its inputs, the previous
# stamp among them, and is rewritten only when that list changes. The tools' command lines are not
# inputs; their scripts and option files are.

DESIGN ?= design.json
BUILD_DIR ?= build/cavern_dwa
# Pinned, so that placement repeats exactly from run to run.
THREADS := 8

# The tools' include defines targets of its own, so the first goal is named here
.DEFAULT_GOAL := all

include tools/tools.mk

export BUILD_DIR THREADS

PYTHON ?= python3
design_field = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(DESIGN)")); print(" ".join(d$(1)))')
RTL_FILES := $(call design_field,["files"])
SDC_FILE := $(call design_field,["flow"]["sdc"][:1])

CONFIG := flow/cavern_dwa/config.tcl flow/cavern_dwa/setup.tcl flow/lib/stage.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

NETLIST := $(BUILD_DIR)/synth.v
FLOORPLAN_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_pdn
PLACE_STAGES := 3_1_place_global 3_2_scan_chains 3_3_place
CTS_STAGES := 4_1_cts 4_2_cts_repair
ROUTE_STAGES := 5_1_grt 5_2_route 5_3_eco 5_4_fill
FINAL_STAGES := 6_final

export NETLIST
export SDC := $(SDC_FILE)

.PHONY: all synth floorplan place cts route final ci check-floorplan early signoff-front pictures clean FORCE
.DELETE_ON_ERROR:

all: final

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_5_pdn.odb
place: $(BUILD_DIR)/3_3_place.odb
cts: $(BUILD_DIR)/4_2_cts_repair.odb
route: $(BUILD_DIR)/5_4_fill.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

# stamp NAME, inputs: rewritten only when the hashes change
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@echo "threads $(THREADS) design $(DESIGN)" >> $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); echo "stage $(1): inputs changed"; fi
endef

# Synthesis

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(CONFIG) $(CONSTRAINTS))

$(NETLIST): $(STAMPS)/synth
	@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/rtl.f
	SYNTH_DIR=$(BUILD_DIR) RTL_LIST=$(BUILD_DIR)/rtl.f SYNTH_SDC=$(SDC_FILE) $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# Floorplan and placement, one script and one database a stage

stage_script_2_1_floorplan := flow/cavern_dwa/floorplan.tcl
stage_script_2_2_macros := flow/cavern_dwa/macros.tcl flow/lib/rows.tcl
stage_script_2_3_pins := flow/cavern_dwa/pins.tcl flow/lib/rows.tcl
stage_script_2_4_scan := flow/cavern_dwa/scan.tcl flow/lib/scan.tcl
stage_script_2_5_pdn := flow/cavern_dwa/pdn.tcl
stage_script_3_1_place_global := flow/cavern_dwa/place.tcl
stage_script_3_2_scan_chains := flow/cavern_dwa/scan_chains.tcl flow/lib/scan.tcl
stage_script_3_3_place := flow/cavern_dwa/place_detail.tcl flow/lib/macro_pins.tcl flow/lib/reset_tree.tcl
stage_script_4_1_cts := flow/cavern_dwa/cts.tcl flow/lib/clock_trunk.tcl flow/lib/scan.tcl constraints/flow.sdc
stage_script_4_2_cts_repair := flow/cavern_dwa/cts_repair.tcl flow/lib/macro_pins.tcl constraints/flow.sdc $(PNR_TREE_REPAIR)
stage_script_5_1_grt := flow/cavern_dwa/global_route.tcl constraints/flow.sdc
stage_script_5_2_route := flow/cavern_dwa/detail_route.tcl flow/lib/extraction.tcl constraints/flow.sdc $(PNR_ROUTED_REPAIR)
stage_script_5_3_eco := flow/cavern_dwa/eco.tcl flow/lib/extraction.tcl constraints/flow.sdc constraints/shift.sdc constraints/common.sdc
stage_script_5_4_fill := flow/cavern_dwa/fill.tcl
stage_script_6_final := flow/cavern_dwa/final.tcl flow/lib/extraction.tcl constraints/flow.sdc

stage_before_2_1_floorplan := $(NETLIST)
stage_before_2_2_macros := $(STAMPS)/2_1_floorplan
stage_before_2_3_pins := $(STAMPS)/2_2_macros
stage_before_2_4_scan := $(STAMPS)/2_3_pins
stage_before_2_5_pdn := $(STAMPS)/2_4_scan
stage_before_3_1_place_global := $(STAMPS)/2_5_pdn
stage_before_3_2_scan_chains := $(STAMPS)/3_1_place_global
stage_before_3_3_place := $(STAMPS)/3_2_scan_chains
stage_before_4_1_cts := $(STAMPS)/3_3_place
stage_before_4_2_cts_repair := $(STAMPS)/4_1_cts
stage_before_5_1_grt := $(STAMPS)/4_2_cts_repair
stage_before_5_2_route := $(STAMPS)/5_1_grt
stage_before_5_3_eco := $(STAMPS)/5_2_route
stage_before_5_4_fill := $(STAMPS)/5_3_eco
stage_before_6_final := $(STAMPS)/5_4_fill

odb_before_2_1_floorplan := $(NETLIST)
odb_before_2_2_macros := $(BUILD_DIR)/2_1_floorplan.odb
odb_before_2_3_pins := $(BUILD_DIR)/2_2_macros.odb
odb_before_2_4_scan := $(BUILD_DIR)/2_3_pins.odb
odb_before_2_5_pdn := $(BUILD_DIR)/2_4_scan.odb
odb_before_3_1_place_global := $(BUILD_DIR)/2_5_pdn.odb
odb_before_3_2_scan_chains := $(BUILD_DIR)/3_1_place_global.odb
odb_before_3_3_place := $(BUILD_DIR)/3_2_scan_chains.odb
odb_before_4_1_cts := $(BUILD_DIR)/3_3_place.odb
odb_before_4_2_cts_repair := $(BUILD_DIR)/4_1_cts.odb
odb_before_5_1_grt := $(BUILD_DIR)/4_2_cts_repair.odb
odb_before_5_2_route := $(BUILD_DIR)/5_1_grt.odb
odb_before_5_3_eco := $(BUILD_DIR)/5_2_route.odb
odb_before_5_4_fill := $(BUILD_DIR)/5_3_eco.odb
odb_before_6_final := $(BUILD_DIR)/5_4_fill.odb

define pnr_stage
$(STAMPS)/$(1): $$(stage_before_$(1)) FORCE
	$$(call stamp,$(1),$$(stage_before_$(1)) $$(stage_script_$(1)) $(CONFIG) $(CONSTRAINTS) $(PNR_OPTIONS))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1) | $$(odb_before_$(1))
	$$(PNR_RUN) $$(PNR_LOG) $(LOGS)/$(1).log $$(firstword $$(stage_script_$(1))) > /dev/null 2>&1 \
	  || { grep -h "ERROR\|^Error" $(LOGS)/$(1).log | tail -5; exit 1; }
	@grep -h "^$(1): " $(LOGS)/$(1).log || true
endef

$(foreach stage,$(FLOORPLAN_STAGES) $(PLACE_STAGES) $(CTS_STAGES) $(ROUTE_STAGES) $(FINAL_STAGES),$(eval $(call pnr_stage,$(stage))))

# The final stage also writes the netlist and the parasitics.
$(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final_slow.spef $(BUILD_DIR)/6_final_fast.spef: $(BUILD_DIR)/6_final.odb ;

# GDS: the routed DEF with the cells' and SRAMs' own layouts merged in
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(call design_field,["macros"])
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1)) $(SRAM_DIR)/$(1)/$(2).$(1))
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(call sram_view,lef,$(macro)))
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call sram_view,gds,$(macro)))
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# The kit's rule values, for the N-well fills beside the SRAMs' pin edges (scripts/nwell_bridge.py)
DRC_RULES_JSON := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb scripts/merge_gds.py scripts/nwell_bridge.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final_merging.gds cavern_dwa $(PLATFORM_DIR)/sg13g2.lyt \
	  $(GDS_LEFS) -- $(GDS_LAYOUTS) > $(LOGS)/6_gds.log 2>&1 || { tail -5 $(LOGS)/6_gds.log; exit 1; }
	$(PYTHON_KLAYOUT) scripts/nwell_bridge.py $(BUILD_DIR)/6_final_merging.gds $(BUILD_DIR)/6_final_bridged.gds cavern_dwa \
	  $(DRC_RULES_JSON) $(MACROS) > $(LOGS)/6_nwell_bridge.log 2>&1 || { tail -5 $(LOGS)/6_nwell_bridge.log; exit 1; }
	rm $(BUILD_DIR)/6_final_merging.gds
	mv $(BUILD_DIR)/6_final_bridged.gds $@
	@tail -1 $(LOGS)/6_gds.log
	@tail -1 $(LOGS)/6_nwell_bridge.log

.PHONY: nwell-bridge-selftest
nwell-bridge-selftest:
	$(PYTHON_KLAYOUT) scripts/nwell_bridge.py --selftest

# Checks

PLACED_DEF := $(BUILD_DIR)/3_3_place.def
SIGNOFF_CONFIG ?= signoff/cavern_dwa.toml

check-floorplan: place
	tclsh scripts/check_floorplan.tcl $(PLACED_DEF) $(BUILD_DIR)/2_5_pdn.def

# Gate after routing, and the clock skew report
ROUTED_DB ?= $(BUILD_DIR)/6_final.odb
# Parasitics of each corner, with sign-off's capacitance scale
ROUTED_SPEF_SLOW ?= $(BUILD_DIR)/6_final_slow.spef
ROUTED_SPEF_FAST ?= $(BUILD_DIR)/6_final_fast.spef
ROUTE_DRC ?= $(BUILD_DIR)/reports/route_drc.rpt
CHECK_MODES := func=constraints/func.sdc shift=constraints/shift.sdc
SKEW_DB ?= $(BUILD_DIR)/6_final.odb
# The final database is read with its own parasitics. Any other is estimated or extracted by the
# script, for example make skew SKEW_DB=build/cavern_dwa/4_2_cts_repair.odb
SKEW_PARASITICS = $(if $(filter $(BUILD_DIR)/6_final.odb,$(SKEW_DB)),SPEF_SLOW=$(ROUTED_SPEF_SLOW) \
  SPEF_FAST=$(ROUTED_SPEF_FAST) SPEF_TYP=$(BUILD_DIR)/6_final.spef)

.PHONY: check-route check-route-selftest skew
check-route: $(ROUTED_DB)
	DB=$(ROUTED_DB) DRC_REPORT=$(ROUTE_DRC) MODES="$(CHECK_MODES)" SPEF_SLOW=$(ROUTED_SPEF_SLOW) SPEF_FAST=$(ROUTED_SPEF_FAST) \
	  $(CHECK_RUN) scripts/check_route.tcl > $(LOGS)/check_route.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|NOTE|ROUTE CHECK)|^        ' $(LOGS)/check_route.log; exit $$status

# Passes only when each planted fault turns its check from pass to fail; the faults are in tests/cases/check_route
check-route-selftest: $(ROUTED_DB)
	SELF_TEST=1 DB=$(ROUTED_DB) DRC_REPORT=$(ROUTE_DRC) \
	  $(CHECK_RUN) scripts/check_route.tcl > $(LOGS)/check_route_selftest.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)|SELF-TEST' $(LOGS)/check_route_selftest.log; exit $$status

skew: $(SKEW_DB)
	DB=$(SKEW_DB) $(SKEW_PARASITICS) $(CHECK_RUN) scripts/clock_skew.tcl > $(LOGS)/clock_skew.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|CLOCK SKEW)|^(clock|core_clk|fab_clk) ' $(LOGS)/clock_skew.log; exit $$status

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The bench, its coverage and its mutants need only the sources.
SIGNOFF_CORES := 4
signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

# CI: the front-end sign-off checks, the whole flow to GDS at full size, the early sign-off on the
# placed DEF, the floorplan and routed gates, the gate-level checks of the routed netlist, and its
# equivalence proof with the proof's self-test, and the RTL runs for the clock-gate mutant, the streaks,
# the row cost cases, the units and the fixed defects
ci: signoff-front final nwell-bridge-selftest early check-floorplan check-route check-route-selftest gatesim equiv equiv-selftest scan-window-sim streaks-sim rowcost-sim rowcost-sim-selftest units-sim defect-runs orphan-probe

# Gate-level simulation of a netlist from the layout: scan shift, and reset from X
# NETLIST above is the synthesized netlist, so these targets take a netlist from the command line
# only and check the final one otherwise. None of them builds its netlist.
GATE_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD_DIR)/6_final.v)
CHAIN_LIST ?= $(BUILD_DIR)/reports/scan_chains.txt
GATESIM_DIR ?= build/gatesim
GATESIM = $(PYTHON) scripts/gatesim.py --simulator '$(GATESIM_RUN)'
GATE_BUILT := $(if $(filter command line,$(origin NETLIST)),,$(BUILD_DIR)/6_final.v)

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest gatesim

scan-sim: $(GATE_BUILT)
	$(GATESIM) scan --netlist $(GATE_NETLIST) --chains $(CHAIN_LIST) --work $(GATESIM_DIR)/scan

scan-sim-selftest: $(GATE_BUILT)
	$(GATESIM) scan-selftest --netlist $(GATE_NETLIST) --chains $(CHAIN_LIST) --work $(GATESIM_DIR)/scan_selftest

reset-sim: $(GATE_BUILT)
	$(GATESIM) reset --netlist $(GATE_NETLIST) --work $(GATESIM_DIR)/reset

reset-sim-selftest: $(GATE_BUILT)
	$(GATESIM) reset-selftest --netlist $(GATE_NETLIST) --work $(GATESIM_DIR)/reset_selftest

gatesim: scan-sim scan-sim-selftest reset-sim reset-sim-selftest

# The testbench's scan_window run on the RTL, with a checker bound into every SRAM clock gate:
# no macro clock may pulse while scan_en is high. It needs only the sources.
SCAN_WINDOW_DIR ?= build/scan_window
.PHONY: scan-window-sim
scan-window-sim:
	$(PYTHON) scripts/scan_window_sim.py --design $(DESIGN) --work $(SCAN_WINDOW_DIR)

# The testbench's streaks run on the RTL: rows of 128 one-pixel streaks must take 128 cycles each.
# A miss listed in signoff/pending under streak_row_cycles is reported open.
STREAKS_DIR ?= build/streaks
.PHONY: streaks-sim
streaks-sim:
	$(PYTHON) scripts/streaks_sim.py --design $(DESIGN) --work $(STREAKS_DIR)

# The testbench's row cost cases on the RTL, each window held to max(128, runs) cycles a row.
# ROWCOST_RTL may name a folder whose files replace the RTL files of the same names. The self-test
# plants faults into copies of the last run's logs and passes only when each fails the check.
# Misses listed in signoff/pending under row_cost_cases or row_rule_cases are reported open.
ROWCOST_DIR ?= build/row_cost
ROWCOST_RTL ?=
.PHONY: rowcost-sim rowcost-sim-selftest
rowcost-sim:
	$(PYTHON) scripts/row_cost_sim.py --design $(DESIGN) --work $(ROWCOST_DIR) $(if $(ROWCOST_RTL),--rtl $(ROWCOST_RTL))

rowcost-sim-selftest: rowcost-sim
	$(PYTHON) scripts/row_cost_sim.py --selftest --work $(ROWCOST_DIR)

# Host port on the RTL, outside CI: wait states over every phase of fab_clk against core_clk, with
# every kind of transfer before the measured one, and in random traffic at random periods and
# phases, held cell by cell to the interface specification's table; the release from a fabric
# reset and the length of a fit. The self-test reads that run's logs again and passes only if a
# copy of the table with every cell changed fails in every cell.
HOST_WAIT_DIR ?= build/host_wait
HOST_WAIT_JOBS ?= 12
HOST_WAIT_SEED ?= 1
.PHONY: host-wait-table host-wait-table-selftest
host-wait-table:
	$(PYTHON) tests/host_wait/host_wait.py --design $(DESIGN) --work $(HOST_WAIT_DIR) --jobs $(HOST_WAIT_JOBS) \
	  --sweep-runs 14 --random-runs 48 --random-transfers 2000 --seed $(HOST_WAIT_SEED) --doc doc/interface.rst

host-wait-table-selftest:
	$(PYTHON) tests/host_wait/host_wait.py --work $(HOST_WAIT_DIR) --reuse --doc doc/interface.rst --selftest

# Fabric resets in the middle of memory window reads on the RTL, and on a copy whose orphan flag
# is never set: at the specification's clocks neither answers a read of ID wrongly, and with
# core_clk slowed to 30 ns the copy must and the RTL must not
ORPHAN_DIR ?= build/orphan_probe
.PHONY: orphan-probe
orphan-probe:
	$(PYTHON) tests/host_wait/orphan_probe.py --design $(DESIGN) --work $(ORPHAN_DIR)

# Unit testbenches of the run builder and the labeler on the RTL
UNITS_DIR ?= build/units
.PHONY: units-sim
units-sim:
	$(PYTHON) scripts/unit_sim.py --work $(UNITS_DIR)

# The testbench's runs of fixed defects on the RTL, each of which must end in BENCH PASS. The old
# target writes the RTL of commit 4b4bd05, release 2.0's freeze, into the build folder and passes
# only if every run fails on it, so that each run is seen to catch its defect.
DEFECT_DIR ?= build/defect_runs
DEFECT_OLD_COMMIT := 4b4bd05
DEFECT_OLD_RTL := $(DEFECT_DIR)/rtl_$(DEFECT_OLD_COMMIT)
.PHONY: defect-runs defect-runs-old
defect-runs:
	$(PYTHON) scripts/defect_runs.py --design $(DESIGN) --work $(DEFECT_DIR)/current

defect-runs-old:
	rm -rf $(DEFECT_OLD_RTL)
	mkdir -p $(DEFECT_OLD_RTL)
	for file in $$(git ls-tree --name-only $(DEFECT_OLD_COMMIT) rtl/); do \
	  git show $(DEFECT_OLD_COMMIT):$$file > $(DEFECT_OLD_RTL)/$$(basename $$file) || exit 1; \
	done
	$(PYTHON) scripts/defect_runs.py --design $(DESIGN) --work $(DEFECT_DIR)/old --rtl $(DEFECT_OLD_RTL) --expect fail

# Equivalence of the last netlist with the RTL. EQUIV_NETLIST may also name a database (.odb),
# from which the netlist is written first.
EQUIV_NETLIST ?= $(BUILD_DIR)/6_final.v
EQUIV_DIR ?= build/equiv
# The proof of release 2.0's routed netlist took 2,389 s at two threads in CI (217 s before the
# labeling's stage registers and predecoded labels); it starts after the flow, when the cores are free.
EQUIV_THREADS ?= 6
EQUIV_ARGS = --work $(EQUIV_DIR) --synth-netlist $(NETLIST) --rtl-list $(BUILD_DIR)/rtl.f --sdc $(SDC_FILE) \
  --threads $(EQUIV_THREADS)

.PHONY: equiv equiv-hints equiv-selftest
equiv-hints: $(NETLIST)
	$(EQUIV) prepare $(EQUIV_ARGS)

equiv: equiv-hints $(EQUIV_NETLIST)
	$(EQUIV) prove $(EQUIV_ARGS) --netlist $(EQUIV_NETLIST)

# Passes only when the proof ends in a counterexample for a copy in which the AND giving the
# bridge's cmd_done is made an OR (about five minutes on the synthesized netlist, six on the routed).
equiv-selftest: equiv-hints $(EQUIV_NETLIST)
	$(EQUIV) prove --selftest $(EQUIV_ARGS) --netlist $(EQUIV_NETLIST)

# Power of the sustained and power-virus runs on one netlist
POWER_DB ?= $(BUILD_DIR)/6_final.odb
POWER_NETLIST ?= $(BUILD_DIR)/6_final.v
POWER_SPEF ?= $(BUILD_DIR)/6_final.spef
POWER_DIR ?= build/power
POWER_ARGS = --db $(POWER_DB) --out $(POWER_DIR) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

.PHONY: power power-selftest
power: $(POWER_DB)
	$(PYTHON) scripts/power_runs.py $(POWER_ARGS)

# Passes only when the check refuses each bad input of the last power run
power-selftest:
	$(PYTHON) scripts/power_runs.py --selftest $(POWER_ARGS)

# Hand-off views of the routed block for chip integration: GDS, LEF abstract, netlists with and
# without supplies, timing models and parasitics of the slow and fast corners, constraints by mode.
# Each corner's model is written by a router run of its own, so its delays are that corner's alone.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF_DIR)/cavern_dwa.gds $(HANDOFF_DIR)/cavern_dwa.lef $(HANDOFF_DIR)/cavern_dwa.v \
  $(HANDOFF_DIR)/cavern_dwa.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cavern_dwa_$(corner).lib $(HANDOFF_DIR)/cavern_dwa_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/cavern_dwa.$(mode).sdc)
HANDOFF_RUN = HANDOFF_DB=$(ROUTED_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) $(PNR_LOG)
HANDOFF_INPUTS := $(ROUTED_DB) scripts/handoff.tcl flow/cavern_dwa/config.tcl flow/lib/extraction.tcl

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/cavern_dwa.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/cavern_dwa.lef $(HANDOFF_DIR)/cavern_dwa.v $(HANDOFF_DIR)/cavern_dwa.pg.v &: $(HANDOFF_INPUTS)
	@mkdir -p $(LOGS)
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) $(LOGS)/handoff_abstract.log scripts/handoff.tcl > /dev/null 2>&1 \
	  || { grep -h "ERROR\|^Error" $(LOGS)/handoff_abstract.log | tail -5; exit 1; }

$(HANDOFF_DIR)/cavern_dwa_%.lib $(HANDOFF_DIR)/cavern_dwa_%.spef: $(HANDOFF_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(LOGS)
	HANDOFF_VIEW=corner HANDOFF_CORNER=$* $(HANDOFF_RUN) $(LOGS)/handoff_$*.log scripts/handoff.tcl > /dev/null 2>&1 \
	  || { grep -h "ERROR\|^Error" $(LOGS)/handoff_$*.log | tail -5; exit 1; }

$(HANDOFF_DIR)/cavern_dwa.%.sdc: $(HANDOFF_INPUTS) $(CONSTRAINTS) $(HANDOFF_DIR)/cavern_dwa_slow.spef
	@mkdir -p $(LOGS)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(HANDOFF_RUN) $(LOGS)/handoff_sdc_$*.log scripts/handoff.tcl > /dev/null 2>&1 \
	  || { grep -h "ERROR\|^Error" $(LOGS)/handoff_sdc_$*.log | tail -5; exit 1; }

# The views read back and held against the routed database; the self-test passes only when each
# planted fault in a copy of the views turns its check from pass to fail
.PHONY: check-handoff check-handoff-selftest
check-handoff: $(HANDOFF_VIEWS)
	HANDOFF_DB=$(ROUTED_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(CHECK_RUN) scripts/check_handoff.tcl > $(LOGS)/check_handoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|HANDOFF CHECK)' $(LOGS)/check_handoff.log; exit $$status

check-handoff-selftest: $(HANDOFF_VIEWS)
	SELF_TEST=$(BUILD_DIR)/check_handoff_selftest HANDOFF_DB=$(ROUTED_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(CHECK_RUN) scripts/check_handoff.tcl > $(LOGS)/check_handoff_selftest.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|SELF-TEST' $(LOGS)/check_handoff_selftest.log; exit $$status

# Pin and supply tap tables of the integration notes, from the routed block
.PHONY: pin-table
pin-table: $(BUILD_DIR)/6_final.odb
	$(PYTHON) scripts/pin_table.py $(BUILD_DIR)/6_final.def > doc/pins.rst.new
	mv doc/pins.rst.new doc/pins.rst

# Sign-off from a clean checkout: the flow to GDS and the hand-off views, the project's own checks
# and the check of the views, then every check of the sign-off. Each check runs even after another
# has failed, and the target fails at the end if any did. Lines that call make run under make -n
# too, with -n passed on.
SIGNOFF_FAILED := $(BUILD_DIR)/signoff_failed.txt

.PHONY: signoff
# The whole sign-off at eight jobs: at the machine's fifteen, its DRC, LVS and drop runs together
# outgrew 47 GB of memory and were ended by the out-of-memory killer.
SIGNOFF_JOBS ?= 8
signoff: final handoff
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-sim || echo scan-sim >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory reset-sim || echo reset-sim >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory skew || echo skew >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory power || echo power >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-handoff || echo check-handoff >> $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# Static drop estimate: the grid stage reruns on a copy of the routed layout stripped of its grid,
# and every instance draws its power from sign-off's table. Sign-off's own IR run is the judge.
IR_LAYOUT ?= $(BUILD_DIR)/6_final.odb
IR_POWER ?= build/signoff/cavern_dwa/power/instances.tsv
IR_DIR ?= build/ir_estimate

.PHONY: ir-estimate
ir-estimate: $(IR_LAYOUT)
	@mkdir -p $(IR_DIR)
	IR_FROM=$(IR_LAYOUT) IR_TO=$(IR_DIR)/2_4_scan.odb $(CHECK_RUN) scripts/ir_prepare.tcl > $(IR_DIR)/prepare.log 2>&1 \
	  || { tail -5 $(IR_DIR)/prepare.log; exit 1; }
	BUILD_DIR=$(IR_DIR) $(CHECK_RUN) $(stage_script_2_5_pdn) > $(IR_DIR)/pdn.log 2>&1 || { tail -5 $(IR_DIR)/pdn.log; exit 1; }
	IR_DB=$(IR_DIR)/2_5_pdn.odb IR_OUT=$(IR_DIR) IR_POWER=$(IR_POWER) $(CHECK_RUN) scripts/ir_estimate.tcl \
	  > $(IR_DIR)/estimate.log 2>&1 || { tail -5 $(IR_DIR)/estimate.log; exit 1; }
	@grep -E "^power:|^Net |^Worstcase IR|^Average IR|^Percentage" $(IR_DIR)/estimate.log
	$(PYTHON) scripts/drop_map.py $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VDD.png
	$(PYTHON) scripts/drop_map.py $(IR_DIR)/VSS.voltage.csv $(IR_DIR)/VSS.png --supply 0

# Pictures of the floorplan, the placement and the routed block
pictures: place $(BUILD_DIR)/6_final.odb
	for stage in 2_5_pdn 3_3_place 6_final; do \
	  PICTURE_STAGE=$$stage $(PICTURE_RUN) flow/cavern_dwa/picture.tcl > $(LOGS)/picture_$$stage.log 2>&1 \
	    || { tail -5 $(LOGS)/picture_$$stage.log; exit 1; }; \
	done

clean:
	rm -rf $(BUILD_DIR)

FORCE:
