# release 1.7, the 1.5 GHz part: the patched RTL of release 1.6 from synthesis through every stage of
# the flow, in a build folder of its own, with clk_core at 667 ps and the outline, pins and grid of release 1.2
GRADE_POWER_BUILD ?= build/grade_power
GRADE_POWER_CONFIG ?= flow/config_grade_power.mk
GRADE_POWER_SYNTH_DIR = $(GRADE_POWER_BUILD)/synth
GRADE_POWER_FLOW = FLOW_BUILD=$(GRADE_POWER_BUILD) FLOW_NETLIST=$(GRADE_POWER_SYNTH_DIR)/bse.v \
  FLOW_SDC=$(GRADE_FUNC_SDC) FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_CONFIG=$(GRADE_POWER_CONFIG) \
  FLOW_PLACE_INPUTS="flow/port_registers.tcl flow/port_release.tcl" FLOW_ECO_SETTINGS="$(GRADE_ECO_SETTINGS)"
GRADE_POWER_FINAL = $(abspath $(GRADE_POWER_BUILD))/final

.PHONY: grade-power grade-power-synth

grade-power-synth: $(GRADE_POWER_SYNTH_DIR)/bse.v

$(GRADE_POWER_SYNTH_DIR)/bse.v: $(PATCHED_DESIGN) $(GRADE_FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(GRADE_POWER_SYNTH_DIR)
	mkdir -p $(GRADE_POWER_SYNTH_DIR)
	printf '%s\n' $(PATCHED_RTL_FILES) > $(GRADE_POWER_SYNTH_DIR)/files.f
	$(SYNTH_EXE) tools/synth.tcl $(GRADE_POWER_SYNTH_DIR) $(SYNTH_THREADS) $(GRADE_FUNC_SDC) "$(GRADE_POWER_SYNTH_RULES)" \
	  "$(GRADE_POWER_SYNTH_OPTIONS)" "$(GRADE_POWER_GATING_OPTIONS)" \
	  > $(GRADE_POWER_SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(GRADE_POWER_SYNTH_DIR)/synth.log; exit 1)
	grep -h -E 'FLOW-040|SEQ-011' $(GRADE_POWER_SYNTH_DIR)/synth.log

# any stage of the flow: make grade-power-place, grade-power-cts, grade-power-grt, grade-power-layout
grade-power-%: $(GRADE_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory $* $(GRADE_POWER_FLOW)

grade-power: grade-power-layout

# the design description of release 1.7: the patched sources at the grade's clock, with the flow's own settings
GRADE_POWER_DESIGN = $(GRADE_POWER_BUILD)/design.json

$(GRADE_POWER_DESIGN): $(PATCHED_DESIGN) flow/grade_low_power.mk
	mkdir -p $(GRADE_POWER_BUILD)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  clock = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	  d["flow"]["config"] = sys.argv[3]; d["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' $< $(GRADE_PERIOD_NS) $(GRADE_POWER_CONFIG) $(GRADE_FUNC_SDC) $@

# hand-off views, whose abstract must keep release 1.2's outline and pins
GRADE_POWER_VIEWS = VIEW_DIR=build/views_1.7 VIEW_LAYOUT=$(GRADE_POWER_FINAL) VIEW_COMMIT_DIR=views/1.7 \
  VIEW_RTL_FILES="$(PATCHED_RTL_FILES)" VIEW_HINTS=$(GRADE_POWER_SYNTH_DIR)/hints VIEW_REFERENCE=views/1.2/bse.lef

.PHONY: views-1.7 views-commit-1.7 own-checks-1.7 signoff-1.7 route-check-1.7 equiv-1.7 early-1.7 power-1.7

views-1.7: $(GRADE_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory views $(GRADE_POWER_FLOW) $(GRADE_POWER_VIEWS)

views-commit-1.7: $(GRADE_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory views-commit $(GRADE_POWER_FLOW) $(GRADE_POWER_VIEWS)

# the chains as stitched in the final database, traced from the scan ports, with every flop's position
GRADE_POWER_CHAINS = $(GRADE_POWER_BUILD)/final/scan_chains.txt

$(GRADE_POWER_CHAINS): $(GRADE_POWER_FINAL)/bse.gds scripts/scan_chain_list.tcl
	ODB_FILE=$(GRADE_POWER_FINAL)/bse.odb CHAIN_FILE=$@ $(PNR_EXE) -exit scripts/scan_chain_list.tcl

# the own checks on the layout of release 1.7, with power over one 0.5 ms slot at 667 ps and its breakdown by cause
GRADE_POWER_STAGE ?= final
GRADE_POWER_MEASURE = POWER_SDC=$(GRADE_FUNC_SDC) POWER_SLOT_CYCLES=749625 POWER_PERIOD_PS=667
GRADE_POWER_POWER = METRICS_LAYOUT=$(GRADE_POWER_BUILD)/$(GRADE_POWER_STAGE) $(GRADE_POWER_MEASURE) \
  POWER_DIR=build/power_1.7$(if $(filter-out final,$(GRADE_POWER_STAGE)),_$(GRADE_POWER_STAGE)) \
  $(if $(filter-out final,$(GRADE_POWER_STAGE)),POWER_WIRES=estimate) POWER_COMPARE=build/power_1500
GRADE_POWER_CHECKS = $(GRADE_POWER_FLOW) $(GRADE_POWER_VIEWS) CLOCK_LAYOUT=$(GRADE_POWER_FINAL) \
  METRICS_LAYOUT=$(GRADE_POWER_BUILD)/final METRICS_START_DEF=$(GRADE_POWER_BUILD)/floorplan/bse.def \
  METRICS_SYNTH_NETLIST=$(GRADE_POWER_SYNTH_DIR)/bse.v METRICS_DIR=build/metrics_1.7 POWER_DIR=build/power_1.7 \
  $(GRADE_POWER_MEASURE) SCAN_SHIFT_DIR=build/scan_shift_1.7 SCAN_CHAINS=$(GRADE_POWER_CHAINS) SCAN_WATCH='$(ECO2_WATCH)' \
  SCAN_BREAK='u_writer.port_rst_q$$$$_DFF_P_' RESET_X_NETLIST=$(GRADE_POWER_BUILD)/final/bse.v \
  RESET_X_RTL_FILES="$(PATCHED_RTL_FILES)" RESET_X_DIR=build/reset_x_1.7 PORT_LAYOUT=$(GRADE_POWER_FINAL) \
  PORT_SDC=$(GRADE_FUNC_SDC) PORT_BAD_LAYOUT=$(abspath build/bse/final)
GRADE_POWER_OWN_CHECKS = clock-check clock-check-fails metrics metrics-fails power power-fails power-breakdown \
  power-breakdown-fails scan-shift scan-shift-fails reset-x reset-x-fails reset-x-r3-fails views-check views-check-fails \
  port-check port-check-fails

own-checks-1.7: $(GRADE_POWER_SYNTH_DIR)/bse.v $(GRADE_POWER_CHAINS)
	$(MAKE) --no-print-directory -k $(GRADE_POWER_OWN_CHECKS) $(GRADE_POWER_CHECKS)

# power alone, on the final layout or, with GRADE_POWER_STAGE=cts or grt, on an earlier stage with estimated wires,
# beside release 1.3's, which is measured first
power-1.7: $(GRADE_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory power $(GRADE_CHECKS)
	$(if $(filter-out final,$(GRADE_POWER_STAGE)),$(MAKE) --no-print-directory $(GRADE_POWER_STAGE)-netlist $(GRADE_POWER_FLOW))
	$(MAKE) --no-print-directory power power-breakdown $(GRADE_POWER_POWER)

# the sign-off configuration of release 1.7 on its layout
signoff-1.7: grade-power-layout views-1.7 $(GRADE_POWER_DESIGN)
	signoff run signoff/bse_1500_low_power.toml -j $(SIGNOFF_CORES) --out build/signoff_1.7

# negative slack and router violations of the layout, with the check's negative case, and the equivalence of its
# routed netlist
route-check-1.7: grade-power-layout
	$(MAKE) --no-print-directory route-check route-check-fails $(GRADE_POWER_FLOW)

# the placed design against the floorplan and scan targets, and the layout items of the sign-off command
.PHONY: place-check-1.7 layout-checks-1.7 crossings-1.7

place-check-1.7: grade-power-place
	$(MAKE) --no-print-directory place-check place-check-fails $(GRADE_POWER_FLOW)

layout-checks-1.7: grade-power-layout $(GRADE_POWER_DESIGN)
	signoff run signoff/bse_1500_low_power.toml --only placement,macros,grid,routing --out build/signoff_layout_1.7

crossings-1.7: grade-power-layout $(GRADE_POWER_DESIGN)
	signoff run signoff/bse_1500_low_power.toml --only crossings --out build/signoff_crossings_1.7

equiv-1.7: EQUIV_DIR = $(GRADE_POWER_SYNTH_DIR)/equiv_layout
equiv-1.7: grade-power-layout
	mkdir -p $(GRADE_POWER_SYNTH_DIR)/layout_netlist
	$(call NETLIST_FROM_DB,$(GRADE_POWER_FINAL)/bse.odb,$(GRADE_POWER_SYNTH_DIR)/layout_netlist/bse.v)
	$(call STRIP_SCAN_OUT,$(GRADE_POWER_SYNTH_DIR)/layout_netlist/bse.v,$(GRADE_POWER_SYNTH_DIR)/layout_netlist/bse_without_scan_out.v)
	$(call EQUIV_RUN,$(PATCHED_RTL_FILES),$(GRADE_POWER_SYNTH_DIR)/layout_netlist/bse_without_scan_out.v,$(GRADE_POWER_SYNTH_DIR)/hints,$(EQUIV_JOB),$(EQUIV_LAYOUT_REF_OPTIONS))

# constraints and taps on the placed design
early-1.7: grade-power-place $(GRADE_POWER_DESIGN)
	signoff run signoff/bse_1500_low_power.toml --early $(abspath $(GRADE_POWER_BUILD))/place/bse.def --out build/signoff_early_1.7

.PHONY: picture-1.7
picture-1.7: grade-power-layout
	convert $(GRADE_POWER_FINAL)/bse.png -resize 50% doc/images/bse_layout_1.7.png

# release 1.3's power by cause, beside release 1.6's
.PHONY: power-breakdown-1.3
power-breakdown-1.3:
	$(MAKE) --no-print-directory power-breakdown $(GRADE_CHECKS) POWER_COMPARE=build/power_1.6

# the power table of release 1.7 in the integration notes; LAYOUT_RUN names the run that made the layout
.PHONY: power-table-1.7
power-table-1.7:
	rm -f build/power_1.7/power.txt build/power_1.7/power.rst
	$(MAKE) --no-print-directory power power-table $(GRADE_POWER_CHECKS) POWER_TABLE=doc/power_table_1.7.rst POWER_RUN="$(LAYOUT_RUN)"
