# release 1.3, the 1.5 GHz grade: release 1.2's patched RTL through every stage of the flow, in a build folder of
# its own, with clk_core at 667 ps and the outline, pins and grid of the 1.41 GHz part
GRADE_BUILD ?= build/1500
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_FUNC_SDC = constraints/bse_1500_func.sdc
GRADE_SHIFT_SDC = constraints/bse_1500_shift.sdc
GRADE_FLOW = FLOW_BUILD=$(GRADE_BUILD) FLOW_NETLIST=$(GRADE_SYNTH_DIR)/bse.v FLOW_SDC=$(GRADE_FUNC_SDC) \
  FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_CONFIG=flow/config_1500.mk \
  FLOW_PLACE_INPUTS="flow/port_registers.tcl flow/port_release.tcl" FLOW_ECO_SETTINGS="$(GRADE_ECO_SETTINGS)"
# one round of repair on the routed database even with nothing below zero, to lift hold to its margin
GRADE_ECO_SETTINGS = ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8 ECO_ROUNDS=2 ECO_FORCE=1
GRADE_FINAL = $(abspath $(GRADE_BUILD))/final

.PHONY: grade-1500 grade-1500-synth

grade-1500-synth: $(GRADE_SYNTH_DIR)/bse.v

$(GRADE_SYNTH_DIR)/bse.v: $(ECO1_DESIGN) $(GRADE_FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(GRADE_SYNTH_DIR)
	mkdir -p $(GRADE_SYNTH_DIR)
	printf '%s\n' $(ECO1_RTL_FILES) > $(GRADE_SYNTH_DIR)/files.f
	$(SYNTH_EXE) tools/synth.tcl $(GRADE_SYNTH_DIR) $(SYNTH_THREADS) $(GRADE_FUNC_SDC) "$(GRADE_SYNTH_RULES)" > $(GRADE_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -n 30 $(GRADE_SYNTH_DIR)/synth.log; exit 1)
	grep -h -E 'FLOW-040|SEQ-011' $(GRADE_SYNTH_DIR)/synth.log

# any stage of the flow on the grade: make grade-1500-place, grade-1500-grt, grade-1500-layout
grade-1500-%: $(GRADE_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory $* $(GRADE_FLOW)

grade-1500: grade-1500-layout

# the grade's design description: release 1.2's patched sources, with clk_core's period and target at 667 ps
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_PERIOD_NS = 0.667

$(GRADE_DESIGN): $(ECO1_DESIGN) flow/grade.mk
	mkdir -p $(GRADE_BUILD)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  clock = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	  d["flow"]["config"] = "flow/config_1500.mk"; d["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $< $(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC) $@

# hand-off views, whose abstract must keep release 1.2's outline and pins
GRADE_VIEWS = VIEW_DIR=build/views_1500 VIEW_LAYOUT=$(GRADE_FINAL) VIEW_COMMIT_DIR=views/1500 \
  VIEW_RTL_FILES="$(ECO1_RTL_FILES)" VIEW_HINTS=$(GRADE_SYNTH_DIR)/hints VIEW_REFERENCE=views/1.2/bse.lef

.PHONY: views-1500 views-commit-1500 own-checks-1500 signoff-1500 route-check-1500 equiv-1500 early-1500

views-1500: $(GRADE_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory views $(GRADE_FLOW) $(GRADE_VIEWS)

views-commit-1500: $(GRADE_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory views-commit $(GRADE_FLOW) $(GRADE_VIEWS)

# the own checks on the grade's layout: power over one 0.5 ms slot at 667 ps, the scan shift watching the three reset
# registers that release 1.1 added, now stitched by the flow, and the cut on the writer's
GRADE_CHECKS = $(GRADE_FLOW) $(GRADE_VIEWS) CLOCK_LAYOUT=$(GRADE_FINAL) METRICS_LAYOUT=$(GRADE_BUILD)/final \
  METRICS_START_DEF=$(GRADE_BUILD)/floorplan/bse.def METRICS_SYNTH_NETLIST=$(GRADE_SYNTH_DIR)/bse.v \
  METRICS_DIR=build/metrics_1500 POWER_DIR=build/power_1500 POWER_SDC=$(GRADE_FUNC_SDC) POWER_SLOT_CYCLES=749625 \
  POWER_PERIOD_PS=667 SCAN_SHIFT_DIR=build/scan_shift_1500 SCAN_CHAINS=$(GRADE_CHAINS) SCAN_WATCH='$(ECO2_WATCH)' \
  SCAN_BREAK='u_writer.port_rst_q$$$$_DFF_P_' RESET_X_NETLIST=$(GRADE_BUILD)/final/bse.v \
  RESET_X_RTL_FILES="$(ECO1_RTL_FILES)" RESET_X_DIR=build/reset_x_1500 PORT_LAYOUT=$(GRADE_FINAL) \
  PORT_SDC=$(GRADE_FUNC_SDC) PORT_BAD_LAYOUT=$(abspath build/bse/final)
GRADE_OWN_CHECKS = clock-check clock-check-fails metrics metrics-fails power power-fails scan-shift scan-shift-fails \
  reset-x reset-x-fails reset-x-r3-fails views-check views-check-fails port-check port-check-fails

# the chains as stitched in the final database, traced from the scan ports, with every flop's position
GRADE_CHAINS = $(GRADE_BUILD)/final/scan_chains.txt

$(GRADE_CHAINS): $(GRADE_FINAL)/bse.gds scripts/scan_chain_list.tcl
	ODB_FILE=$(GRADE_FINAL)/bse.odb CHAIN_FILE=$@ $(PNR_EXE) -exit scripts/scan_chain_list.tcl

own-checks-1500: $(GRADE_SYNTH_DIR)/bse.v $(GRADE_CHAINS)
	$(MAKE) --no-print-directory -k $(GRADE_OWN_CHECKS) $(GRADE_CHECKS)

# the grade's sign-off configuration on its layout
signoff-1500: grade-1500-layout views-1500 $(GRADE_DESIGN)
	signoff run signoff/bse_1500.toml -j $(SIGNOFF_CORES) --out build/signoff_1500

# negative slack and router violations of the grade's layout, and the equivalence of its routed netlist
route-check-1500: grade-1500-layout
	$(MAKE) --no-print-directory route-check $(GRADE_FLOW)

equiv-1500: EQUIV_DIR = $(GRADE_SYNTH_DIR)/equiv_layout
equiv-1500: grade-1500-layout
	mkdir -p $(GRADE_SYNTH_DIR)/layout_netlist
	$(call NETLIST_FROM_DB,$(GRADE_FINAL)/bse.odb,$(GRADE_SYNTH_DIR)/layout_netlist/bse.v)
	$(call STRIP_SCAN_OUT,$(GRADE_SYNTH_DIR)/layout_netlist/bse.v,$(GRADE_SYNTH_DIR)/layout_netlist/bse_without_scan_out.v)
	$(call EQUIV_RUN,$(ECO1_RTL_FILES),$(GRADE_SYNTH_DIR)/layout_netlist/bse_without_scan_out.v,$(GRADE_SYNTH_DIR)/hints,$(EQUIV_JOB),$(EQUIV_LAYOUT_REF_OPTIONS))

# the grade's constraints and taps on its placed design
early-1500: grade-1500-place $(GRADE_DESIGN)
	signoff run signoff/bse_1500.toml --early $(abspath $(GRADE_BUILD))/place/bse.def --out build/signoff_early_1500

# the small picture of the README: the grade's final layout picture at half its size
.PHONY: picture-1500
picture-1500: grade-1500-layout
	convert $(GRADE_FINAL)/bse.png -resize 50% doc/images/bse_layout_1500.png
