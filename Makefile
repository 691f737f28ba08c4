# the interpreter for the project's scripts and the model's self-test; it needs pytest
PYTHON ?= python3

include tools/tools.mk
-include flow/flow.mk
-include flow/eco1.mk
-include scripts/metrics.mk
-include tests/checks.mk

CONFIG = signoff/bse.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = constraints/bse_func.sdc constraints/bse_shift.sdc

.DELETE_ON_ERROR:
.PHONY: signoff-1.0 release synth early early-synth equiv equiv-layout crossings route-check route-check-fails layout-checks model-test bench ci ci-flow signoff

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

# testbench on the RTL
BENCH_CORES ?= 12

bench:
	signoff run $(CONFIG) -j $(BENCH_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# what CI runs on every landing
# the bench needs no layout, so it runs beside the flow, which keeps its own order, and its mutants take most
# cores once the flow has ended; the equivalence of the routed netlist stands for that of the synthesized one
CI_FLOW = synth place early place-check layout route-check route-check-fails eco1 route-check-eco1 layout-checks equiv-layout \
  crossings

ci: model-test
	$(MAKE) --no-print-directory -j 2 ci-flow bench

ci-flow:
	$(MAKE) --no-print-directory -j 1 $(CI_FLOW)

# the whole sign-off run: release 1.0 is rebuilt, then the ECO of release 1.1, and both the sign-off command and the
# own checks judge the ECO's layout
ECO_CONFIG = signoff/bse_eco1.toml
OWN_CHECKS = clock-check clock-check-fails metrics metrics-fails power power-fails scan-shift scan-shift-fails \
  reset-x reset-x-fails reset-x-r3-fails views-check views-check-fails port-check port-check-fails
ECO1_CHECKS = CLOCK_LAYOUT=$(ECO1_FINAL) METRICS_LAYOUT=$(ECO1_BUILD)/final METRICS_DIR=build/metrics_1.1 \
  POWER_DIR=build/power_1.1 SCAN_ODB=$(ECO1_FINAL)/bse.odb SCAN_SHIFT_DIR=build/scan_shift_1.1 \
  RESET_X_NETLIST=$(ECO1_BUILD)/final/bse.v RESET_X_RTL_FILES="$(ECO1_RTL_FILES)" RESET_X_DIR=build/reset_x_1.1 \
  $(ECO1_VIEWS) VIEW_RTL_FILES="$(ECO1_RTL_FILES)" VIEW_HINTS=$(ECO1_SYNTH_DIR)/hints PORT_LAYOUT=$(ECO1_FINAL)
ECO1_VIEWS = VIEW_DIR=build/views_1.1 VIEW_LAYOUT=$(ECO1_FINAL) VIEW_COMMIT_DIR=views/1.1

SIGNOFF_CORES ?= 8

.PHONY: views-1.1 views-commit-1.1 own-checks-1.1

signoff: layout eco1 views-1.1 $(ECO1_SYNTH_DIR)/bse.v
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff
	$(MAKE) --no-print-directory own-checks-1.1

own-checks-1.1:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(ECO1_CHECKS)

# hand-off views of release 1.1, from the ECO's layout
views-1.1: $(ECO1_FINAL)/bse.gds
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

views-commit-1.1: $(ECO1_FINAL)/bse.gds
	$(MAKE) --no-print-directory views-commit $(ECO1_VIEWS)

# release 1.0's own configuration on its rebuilt layout
signoff-1.0: layout views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_1.0

# the release bars on the same build: nothing may be open
release: layout eco1 views-1.1 $(ECO1_SYNTH_DIR)/bse.v
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff_release
	$(MAKE) --no-print-directory own-checks-1.1

# generated tables of the integration notes; LAYOUT_RUN names the run that made the layout
TABLE_BUILD ?= $(or $(FLOW_BUILD),build/bse)
LAYOUT_RUN ?=

.PHONY: pin-table chain-table integration-tables

pin-table:
	$(PYTHON) scripts/pin_table.py --def $(TABLE_BUILD)/final/bse.def --run "$(LAYOUT_RUN)" \
	  --table doc/pin_table.rst --list doc/pin_list.rst --config $(CONFIG) --feed doc/feed_points.rst

chain-table:
	$(PYTHON) scripts/chain_table.py --chains $(TABLE_BUILD)/cts/scan_chains.txt --run "$(LAYOUT_RUN)" \
	  --out doc/scan_chains.rst

integration-tables: pin-table chain-table
