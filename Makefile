# the interpreter for the project's scripts and the model's self-test; it needs pytest
PYTHON ?= python3

include tools/tools.mk
-include flow/flow.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/grade.mk
-include flow/low_power.mk
-include flow/grade_low_power.mk
-include scripts/metrics.mk
-include tests/checks.mk

CONFIG = signoff/bse.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = constraints/bse_func.sdc constraints/bse_shift.sdc

.DELETE_ON_ERROR:
.PHONY: signoff-1.0 release synth early early-synth equiv equiv-layout crossings route-check route-check-fails layout-checks model-test bench ci signoff
.PHONY: error-timing-fails ci-flow-1.6 ci-flow-1.7

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) design.json $(SDC_FILES) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY)

# constraints and taps before routing, on the placed design
PLACED_DEF ?= $(FLOW_PLACE)/bse.def

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out build/signoff_early_syn

# equivalence of the synthesized netlist and the RTL
equiv: $(SYNTH_NETLIST)
	$(call EQUIV_RUN,$(RTL_FILES),$(SYNTH_NETLIST),$(SYNTH_HINTS),$(EQUIV_JOB))

# equivalence of the last layout netlist and the RTL, scan outputs aside
LAYOUT_ODB ?= $(FLOW_ROUTE)/bse.odb
LAYOUT_NETLIST_DIR = $(SYNTH_DIR)/layout_netlist

equiv-layout: EQUIV_DIR = $(SYNTH_DIR)/equiv_layout
equiv-layout: $(FLOW_ROUTE)/bse.def
	mkdir -p $(LAYOUT_NETLIST_DIR)
	$(call NETLIST_FROM_DB,$(LAYOUT_ODB),$(LAYOUT_NETLIST_DIR)/bse.v)
	$(call STRIP_SCAN_OUT,$(LAYOUT_NETLIST_DIR)/bse.v,$(LAYOUT_NETLIST_DIR)/bse_without_scan_out.v)
	$(call EQUIV_RUN,$(RTL_FILES),$(LAYOUT_NETLIST_DIR)/bse_without_scan_out.v,$(SYNTH_HINTS),$(EQUIV_JOB),$(EQUIV_LAYOUT_REF_OPTIONS))

# clock-domain crossings of the placed design
crossings: $(PLACED_DEF)
	signoff run $(CONFIG) --only crossings --out build/signoff_crossings

# negative slack and router violations of the final layout, unless signoff/pending lists them
route-check: $(FLOW_FINAL)/bse.gds
	$(PYTHON) scripts/check_slack.py --timing $(FLOW_FINAL)/timing.txt --drc $(FLOW_ROUTE)/5_route_drc.rpt

# the check must fail on a negative slack
route-check-fails: $(FLOW_FINAL)/bse.gds
	sed -e 's/^worst slack max .*/worst slack max -3.0/' $(FLOW_FINAL)/timing.txt > $(FLOW_FINAL)/timing_bad.txt
	! $(PYTHON) scripts/check_slack.py --timing $(FLOW_FINAL)/timing_bad.txt --drc $(FLOW_ROUTE)/5_route_drc.rpt

# macros, supplies, taps and routing of the final layout
layout-checks: $(FLOW_FINAL)/bse.gds
	signoff run $(CONFIG) --only placement,macros,grid,routing --out build/signoff_layout

# reference model self-test
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# testbench on the RTL of the two current parts, releases 1.6 and 1.7, which share it; the bench runs at 709 ps
BENCH_CORES ?= 12
BENCH_CONFIG = signoff/bse_low_power.toml

bench: $(LOW_POWER_DESIGN)
	signoff run $(BENCH_CONFIG) -j $(BENCH_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# the error timing test must fail on the RTL without the error event patch, in each of its cases
ERROR_TIMING_DIR = build/error_timing_fails

error-timing-fails: $(PATCHED_DESIGN) $(SURVIVOR_MODELS)
	rm -rf $(ERROR_TIMING_DIR)
	mkdir -p $(ERROR_TIMING_DIR)
	cp -r rtl tb $(ERROR_TIMING_DIR)/
	set -e; for patch in $(filter-out eco/error_events.patch,$(PATCHED_PATCHES)); do \
	  patch -s -p1 -d $(ERROR_TIMING_DIR) < $$patch; done
	printf '%s\n' $(addprefix $(ERROR_TIMING_DIR)/,$(RTL_FILES)) $(SURVIVOR_MODELS) $(ERROR_TIMING_DIR)/tb/bse_tb.sv \
	  > $(ERROR_TIMING_DIR)/design.f
	if $(SIM) -f $(ERROR_TIMING_DIR)/design.f --top bse_tb --seed 1 +test=error_timing $(SURVIVOR_PERIOD) \
	  > $(ERROR_TIMING_DIR)/run.log 2>&1 && [ "$$(tail -n 1 $(ERROR_TIMING_DIR)/run.log)" = "BENCH PASS" ]; then \
	  echo "error timing test passed the RTL without the patch"; exit 1; fi
	grep 'BENCH FAIL' $(ERROR_TIMING_DIR)/run.log

# what CI runs on every landing
# the bench needs no layout, so it runs beside the flow of the two current parts, and its mutants take most cores
# once the flow has ended; the equivalence of the routed netlist stands for that of the synthesized one; releases 1.0
# to 1.3 are left to make signoff or to their own targets
CI_FLOW_1.6 = low-power-layout early-1.6 place-check-1.6 route-check-1.6 layout-checks-1.6 crossings-1.6 equiv-1.6
CI_FLOW_1.7 = grade-power-layout early-1.7 place-check-1.7 route-check-1.7 layout-checks-1.7 crossings-1.7 equiv-1.7

ci: model-test
	$(MAKE) --no-print-directory $(LOW_POWER_DESIGN) $(GRADE_POWER_DESIGN)
	$(MAKE) --no-print-directory error-timing-fails
	$(MAKE) --no-print-directory -j 3 ci-flow-1.6 ci-flow-1.7 bench

ci-flow-1.6:
	$(MAKE) --no-print-directory -j 1 $(CI_FLOW_1.6)

ci-flow-1.7:
	$(MAKE) --no-print-directory -j 1 $(CI_FLOW_1.7)

# the whole sign-off run: releases 1.6 and 1.7 are rebuilt, with release 1.0, whose layout is the negative case of the
# port check, and both the sign-off command and the own checks judge the two parts; releases 1.1 to 1.3 keep their own
# targets
ECO_CONFIG = signoff/bse_eco2.toml
OWN_CHECKS = clock-check clock-check-fails metrics metrics-fails power power-fails scan-shift scan-shift-fails \
  reset-x reset-x-fails reset-x-r3-fails views-check views-check-fails port-check port-check-fails \
  survivor-checks survivor-checks-fails
ECO1_CHECKS = CLOCK_LAYOUT=$(ECO1_FINAL) METRICS_LAYOUT=$(ECO1_BUILD)/final METRICS_DIR=build/metrics_1.1 \
  POWER_DIR=build/power_1.1 SCAN_ODB=$(ECO1_FINAL)/bse.odb SCAN_SHIFT_DIR=build/scan_shift_1.1 \
  RESET_X_NETLIST=$(ECO1_BUILD)/final/bse.v RESET_X_RTL_FILES="$(ECO1_RTL_FILES)" RESET_X_DIR=build/reset_x_1.1 \
  $(ECO1_VIEWS) VIEW_RTL_FILES="$(ECO1_RTL_FILES)" VIEW_HINTS=$(ECO1_SYNTH_DIR)/hints PORT_LAYOUT=$(ECO1_FINAL)
ECO1_VIEWS = VIEW_DIR=build/views_1.1 VIEW_LAYOUT=$(ECO1_FINAL) VIEW_COMMIT_DIR=views/1.1
# the scan shift of release 1.2 watches the three registers that it puts on the chains, and its negative case cuts
# the writer's; the names carry a dollar sign, doubled once for this make and once for the one that it calls
ECO2_WATCH = rst_stage_q$$$$_DFF_P_ u_ingest.port_rst_q$$$$_DFF_P_ u_writer.port_rst_q$$$$_DFF_P_
ECO2_CHECKS = CLOCK_LAYOUT=$(ECO2_FINAL) METRICS_LAYOUT=$(ECO2_BUILD)/final METRICS_DIR=build/metrics_1.2 \
  POWER_DIR=build/power_1.2 SCAN_ODB=$(ECO2_FINAL)/bse.odb SCAN_CHAINS=$(ECO2_CHAINS) SCAN_SHIFT_DIR=build/scan_shift_1.2 \
  SCAN_WATCH='$(ECO2_WATCH)' SCAN_BREAK='u_writer.port_rst_q$$$$_DFF_P_' \
  RESET_X_NETLIST=$(ECO2_BUILD)/final/bse.v RESET_X_RTL_FILES="$(ECO1_RTL_FILES)" RESET_X_DIR=build/reset_x_1.2 \
  $(ECO2_VIEWS) VIEW_RTL_FILES="$(ECO1_RTL_FILES)" VIEW_HINTS=$(ECO1_SYNTH_DIR)/hints PORT_LAYOUT=$(ECO2_FINAL)
ECO2_VIEWS = VIEW_DIR=build/views_1.2 VIEW_LAYOUT=$(ECO2_FINAL) VIEW_COMMIT_DIR=views/1.2

SIGNOFF_CORES ?= 8

.PHONY: views-1.1 views-commit-1.1 own-checks-1.1 views-1.2 views-commit-1.2 own-checks-1.2 signoff-1.1 signoff-1.2

SIGNOFF_SIDE_BY_SIDE ?= 1

.PHONY: signoff-runs signoff-run-1.6 signoff-run-1.7

signoff: layout low-power-layout views-1.6 $(LOW_POWER_DESIGN) grade-power-layout views-1.7 $(GRADE_POWER_DESIGN)
	$(MAKE) --no-print-directory -j $(if $(filter 1,$(SIGNOFF_SIDE_BY_SIDE)),2,1) signoff-runs
	$(MAKE) --no-print-directory -j $(if $(filter 1,$(SIGNOFF_SIDE_BY_SIDE)),2,1) own-checks-1.6 own-checks-1.7

signoff-runs: signoff-run-1.6 signoff-run-1.7

signoff-run-1.6:
	signoff run signoff/bse_low_power.toml -j $(SIGNOFF_CORES) --out build/signoff_1.6

signoff-run-1.7:
	signoff run signoff/bse_1500_low_power.toml -j $(SIGNOFF_CORES) --out build/signoff_1.7

own-checks-1.1:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(ECO1_CHECKS)

own-checks-1.2:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(ECO2_CHECKS)

# hand-off views of releases 1.1 and 1.2, from the ECOs' layouts
views-1.1: $(ECO1_FINAL)/bse.gds
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

views-commit-1.1: $(ECO1_FINAL)/bse.gds
	$(MAKE) --no-print-directory views-commit $(ECO1_VIEWS)

views-1.2: $(ECO2_FINAL)/bse.gds
	$(MAKE) --no-print-directory views $(ECO2_VIEWS)

views-commit-1.2: $(ECO2_FINAL)/bse.gds
	$(MAKE) --no-print-directory views-commit $(ECO2_VIEWS)

# release 1.0's and release 1.1's own configurations on their rebuilt layouts
signoff-1.0: layout views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_1.0

signoff-1.1: layout eco1 views-1.1 $(ECO1_SYNTH_DIR)/bse.v
	signoff run signoff/bse_eco1.toml -j $(SIGNOFF_CORES) --out build/signoff_1.1

signoff-1.2: layout eco1 eco2 views-1.2 $(ECO1_SYNTH_DIR)/bse.v $(ECO1_DESIGN)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff

# the release bars of the 1.41 GHz hand-off, release 1.6, and of the 1.5 GHz hand-off, release 1.7, on the same
# build: nothing may be open
.PHONY: release-1.7

release: low-power-layout views-1.6 $(LOW_POWER_DESIGN)
	signoff run signoff/bse_low_power.toml -j $(SIGNOFF_CORES) --release --out build/signoff_release
	$(MAKE) --no-print-directory own-checks-1.6

release-1.7: grade-power-layout views-1.7 $(GRADE_POWER_DESIGN)
	signoff run signoff/bse_1500_low_power.toml -j $(SIGNOFF_CORES) --release --out build/signoff_release_1.7
	$(MAKE) --no-print-directory own-checks-1.7

# generated tables of the integration notes; LAYOUT_RUN names the run that made the layout
TABLE_BUILD ?= $(or $(FLOW_BUILD),build/bse)
LAYOUT_RUN ?=

.PHONY: pin-table chain-table integration-tables

pin-table:
	$(PYTHON) scripts/pin_table.py --def $(TABLE_BUILD)/final/bse.def --run "$(LAYOUT_RUN)" \
	  --table doc/pin_table.rst --list doc/pin_list.rst --config $(CONFIG) --feed doc/feed_points.rst

# the chain list of release 1.2 is build/eco2/scan/scan_chains.txt
CHAIN_LIST ?= $(TABLE_BUILD)/cts/scan_chains.txt

chain-table:
	$(PYTHON) scripts/chain_table.py --chains $(CHAIN_LIST) --run "$(LAYOUT_RUN)" \
	  --out doc/scan_chains.rst

integration-tables: pin-table chain-table
