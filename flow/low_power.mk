# releases 1.6 and 1.7 carry release 1.2's RTL and testbench with every patch of eco/, copied and patched by make;
# the bench gains the test of the error event patch
PATCHED_BUILD = build/patched
PATCHED_SOURCES = $(PATCHED_BUILD)/src
PATCHED_PATCHES = $(ECO1_PATCHES) eco/error_events.patch eco/error_events_tb.patch
PATCHED_DESIGN = $(PATCHED_BUILD)/design.json
PATCHED_RTL_FILES = $(addprefix $(PATCHED_SOURCES)/,$(RTL_FILES))

$(PATCHED_DESIGN): design.json $(PATCHED_PATCHES) $(RTL_FILES) tb/bse_tb.sv
	rm -rf $(PATCHED_SOURCES)
	mkdir -p $(PATCHED_SOURCES)
	cp -r rtl tb $(PATCHED_SOURCES)/
	set -e; for patch in $(PATCHED_PATCHES); do patch -s -p1 -d $(PATCHED_SOURCES) < $$patch; done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"].append("+test=error_timing"); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(PATCHED_SOURCES) $@

# release 1.6, the 1.41 GHz part: release 1.2's patched RTL with the error event patch, from synthesis through every
# stage of the flow, in a build folder of its own, with clk_core at 709 ps and the outline, pins and grid of release 1.2
LOW_POWER_BUILD ?= build/low_power
LOW_POWER_CONFIG ?= flow/config_low_power.mk
LOW_POWER_SYNTH_DIR = $(LOW_POWER_BUILD)/synth
LOW_POWER_FUNC_SDC = constraints/bse_func.sdc
LOW_POWER_SHIFT_SDC = constraints/bse_shift.sdc
LOW_POWER_FLOW = FLOW_BUILD=$(LOW_POWER_BUILD) FLOW_NETLIST=$(LOW_POWER_SYNTH_DIR)/bse.v FLOW_SDC=$(LOW_POWER_FUNC_SDC) \
  FLOW_SHIFT_SDC=$(LOW_POWER_SHIFT_SDC) FLOW_CONFIG=$(LOW_POWER_CONFIG) \
  FLOW_PLACE_INPUTS="flow/port_registers.tcl flow/port_release.tcl" FLOW_ECO_SETTINGS="$(LOW_POWER_ECO_SETTINGS)"
# the repair margins of release 1.3
LOW_POWER_ECO_SETTINGS = ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8 ECO_ROUNDS=2 ECO_FORCE=1
LOW_POWER_FINAL = $(abspath $(LOW_POWER_BUILD))/final

.PHONY: low-power low-power-synth

low-power-synth: $(LOW_POWER_SYNTH_DIR)/bse.v

$(LOW_POWER_SYNTH_DIR)/bse.v: $(PATCHED_DESIGN) $(LOW_POWER_FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(LOW_POWER_SYNTH_DIR)
	mkdir -p $(LOW_POWER_SYNTH_DIR)
	printf '%s\n' $(PATCHED_RTL_FILES) > $(LOW_POWER_SYNTH_DIR)/files.f
	$(SYNTH_EXE) tools/synth.tcl $(LOW_POWER_SYNTH_DIR) $(SYNTH_THREADS) $(LOW_POWER_FUNC_SDC) "$(LOW_POWER_SYNTH_RULES)" \
	  "$(LOW_POWER_SYNTH_OPTIONS)" "$(LOW_POWER_GATING_OPTIONS)" \
	  > $(LOW_POWER_SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(LOW_POWER_SYNTH_DIR)/synth.log; exit 1)
	grep -h -E 'FLOW-040|SEQ-011' $(LOW_POWER_SYNTH_DIR)/synth.log

# any stage of the flow: make low-power-place, low-power-cts, low-power-grt, low-power-layout
low-power-%: $(LOW_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory $* $(LOW_POWER_FLOW)

low-power: low-power-layout

# the design description of release 1.6: the patched sources and release 1.2's clock, with the flow's own settings
LOW_POWER_DESIGN = $(LOW_POWER_BUILD)/design.json

$(LOW_POWER_DESIGN): $(PATCHED_DESIGN) flow/low_power.mk
	mkdir -p $(LOW_POWER_BUILD)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["flow"]["config"] = sys.argv[2]; d["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $< $(LOW_POWER_CONFIG) $(LOW_POWER_FUNC_SDC) $@

# hand-off views, whose abstract must keep release 1.2's outline and pins
LOW_POWER_VIEWS = VIEW_DIR=build/views_1.6 VIEW_LAYOUT=$(LOW_POWER_FINAL) VIEW_COMMIT_DIR=views/1.6 \
  VIEW_RTL_FILES="$(PATCHED_RTL_FILES)" VIEW_HINTS=$(LOW_POWER_SYNTH_DIR)/hints VIEW_REFERENCE=views/1.2/bse.lef

.PHONY: views-1.6 views-commit-1.6 own-checks-1.6 signoff-1.6 route-check-1.6 equiv-1.6 early-1.6 power-1.6

views-1.6: $(LOW_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory views $(LOW_POWER_FLOW) $(LOW_POWER_VIEWS)

views-commit-1.6: $(LOW_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory views-commit $(LOW_POWER_FLOW) $(LOW_POWER_VIEWS)

# the chains as stitched in the final database, traced from the scan ports, with every flop's position
LOW_POWER_CHAINS = $(LOW_POWER_BUILD)/final/scan_chains.txt

$(LOW_POWER_CHAINS): $(LOW_POWER_FINAL)/bse.gds scripts/scan_chain_list.tcl
	ODB_FILE=$(LOW_POWER_FINAL)/bse.odb CHAIN_FILE=$@ $(PNR_EXE) -exit scripts/scan_chain_list.tcl

# the own checks on the layout of release 1.6, with power over one 0.5 ms slot at 709 ps and its breakdown by cause
LOW_POWER_STAGE ?= final
LOW_POWER_POWER = METRICS_LAYOUT=$(LOW_POWER_BUILD)/$(LOW_POWER_STAGE) POWER_DIR=build/power_1.6$(if $(filter-out final,$(LOW_POWER_STAGE)),_$(LOW_POWER_STAGE)) \
  $(if $(filter-out final,$(LOW_POWER_STAGE)),POWER_WIRES=estimate) POWER_COMPARE=build/power_1.2
LOW_POWER_CHECKS = $(LOW_POWER_FLOW) $(LOW_POWER_VIEWS) CLOCK_LAYOUT=$(LOW_POWER_FINAL) METRICS_LAYOUT=$(LOW_POWER_BUILD)/final \
  METRICS_START_DEF=$(LOW_POWER_BUILD)/floorplan/bse.def METRICS_SYNTH_NETLIST=$(LOW_POWER_SYNTH_DIR)/bse.v \
  METRICS_DIR=build/metrics_1.6 POWER_DIR=build/power_1.6 \
  SCAN_SHIFT_DIR=build/scan_shift_1.6 SCAN_CHAINS=$(LOW_POWER_CHAINS) SCAN_WATCH='$(ECO2_WATCH)' \
  SCAN_BREAK='u_writer.port_rst_q$$$$_DFF_P_' RESET_X_NETLIST=$(LOW_POWER_BUILD)/final/bse.v \
  RESET_X_RTL_FILES="$(PATCHED_RTL_FILES)" RESET_X_DIR=build/reset_x_1.6 PORT_LAYOUT=$(LOW_POWER_FINAL) \
  PORT_SDC=$(LOW_POWER_FUNC_SDC) PORT_BAD_LAYOUT=$(abspath build/bse/final)
LOW_POWER_OWN_CHECKS = clock-check clock-check-fails metrics metrics-fails power power-fails power-breakdown \
  power-breakdown-fails scan-shift scan-shift-fails reset-x reset-x-fails reset-x-r3-fails views-check views-check-fails \
  port-check port-check-fails

own-checks-1.6: $(LOW_POWER_SYNTH_DIR)/bse.v $(LOW_POWER_CHAINS)
	$(MAKE) --no-print-directory -k $(LOW_POWER_OWN_CHECKS) $(LOW_POWER_CHECKS)

# power alone, on the final layout or, with LOW_POWER_STAGE=cts or grt, on an earlier stage with estimated wires,
# beside release 1.2's, which is measured first
power-1.6: $(LOW_POWER_SYNTH_DIR)/bse.v
	$(MAKE) --no-print-directory power $(ECO2_CHECKS)
	$(if $(filter-out final,$(LOW_POWER_STAGE)),$(MAKE) --no-print-directory $(LOW_POWER_STAGE)-netlist $(LOW_POWER_FLOW))
	$(MAKE) --no-print-directory power power-breakdown $(LOW_POWER_POWER)

# the sign-off configuration of release 1.6 on its layout
signoff-1.6: low-power-layout views-1.6 $(LOW_POWER_DESIGN)
	signoff run signoff/bse_low_power.toml -j $(SIGNOFF_CORES) --out build/signoff_1.6

# negative slack and router violations of the layout, with the check's negative case, and the equivalence of its
# routed netlist
route-check-1.6: low-power-layout
	$(MAKE) --no-print-directory route-check route-check-fails $(LOW_POWER_FLOW)

# the placed design against the floorplan and scan targets, and the layout items of the sign-off command
.PHONY: place-check-1.6 layout-checks-1.6 crossings-1.6

place-check-1.6: low-power-place
	$(MAKE) --no-print-directory place-check place-check-fails $(LOW_POWER_FLOW)

layout-checks-1.6: low-power-layout $(LOW_POWER_DESIGN)
	signoff run signoff/bse_low_power.toml --only placement,macros,grid,routing --out build/signoff_layout_1.6

crossings-1.6: low-power-layout $(LOW_POWER_DESIGN)
	signoff run signoff/bse_low_power.toml --only crossings --out build/signoff_crossings_1.6

equiv-1.6: EQUIV_DIR = $(LOW_POWER_SYNTH_DIR)/equiv_layout
equiv-1.6: low-power-layout
	mkdir -p $(LOW_POWER_SYNTH_DIR)/layout_netlist
	$(call NETLIST_FROM_DB,$(LOW_POWER_FINAL)/bse.odb,$(LOW_POWER_SYNTH_DIR)/layout_netlist/bse.v)
	$(call STRIP_SCAN_OUT,$(LOW_POWER_SYNTH_DIR)/layout_netlist/bse.v,$(LOW_POWER_SYNTH_DIR)/layout_netlist/bse_without_scan_out.v)
	$(call EQUIV_RUN,$(PATCHED_RTL_FILES),$(LOW_POWER_SYNTH_DIR)/layout_netlist/bse_without_scan_out.v,$(LOW_POWER_SYNTH_DIR)/hints,$(EQUIV_JOB),$(EQUIV_LAYOUT_REF_OPTIONS))

# constraints and taps on the placed design
early-1.6: low-power-place $(LOW_POWER_DESIGN)
	signoff run signoff/bse_low_power.toml --early $(abspath $(LOW_POWER_BUILD))/place/bse.def --out build/signoff_early_1.6

.PHONY: picture-1.6
picture-1.6: low-power-layout
	convert $(LOW_POWER_FINAL)/bse.png -resize 50% doc/images/bse_layout_1.6.png

# the power table of release 1.6 in the integration notes; LAYOUT_RUN names the run that made the layout
.PHONY: power-table-1.6
power-table-1.6:
	rm -f build/power_1.6/power.txt build/power_1.6/power.rst
	$(MAKE) --no-print-directory power power-table $(LOW_POWER_CHECKS) POWER_TABLE=doc/power_table.rst POWER_RUN="$(LAYOUT_RUN)"
