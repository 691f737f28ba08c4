# ECO 1.1: the stream port registers at their pins, on release 1.0's final database, which make rebuilds first
ECO1_BUILD ?= build/eco1
ECO1_DIR = $(abspath $(ECO1_BUILD))
ECO1_STAGE = $(ECO1_DIR)/ports
ECO1_FINAL = $(ECO1_DIR)/final
ECO1_WORK = $(ECO1_DIR)/orfs
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/bse/base
ECO1_SOURCES = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_DESIGN = $(ECO1_BUILD)/design.json
# repair inside the ECO, a hook of its own since it carries the router's options
ECO_REPAIR_TCL ?= tools/eco_repair.tcl
ECO1_FLOW_MAKE = $(subst WORK_HOME=$(FLOW_WORK),WORK_HOME=$(ECO1_WORK),$(FLOW_MAKE))

# moves up to 16 um from a pin's point stay where they are; leaf buffers are copied for at most 12 clock pins each;
# the new reset stage and its copies take the names that synthesis gives them in the patched RTL
ECO1_SETTINGS = ECO_PORT_INSET=1.5 ECO_MOVE_THRESHOLD=16 ECO_CLOCK_REACH=20 ECO_COPY_REACH=60 ECO_LEAF_SINKS=12 \
  ECO_GATE_BUFFER=BUFx8_ASAP7_75t_L ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_ROUNDS=3 ECO_SETUP_FLOOR=5 \
  ECO_INVERTER=INVx1_ASAP7_75t_L ECO_CORE_STAGE='rst_stage_q$$_DFF_P_' \
  ECO_PORT_STAGES='est_tready u_ingest.port_rst_q$$_DFF_P_ res_tvalid u_writer.port_rst_q$$_DFF_P_'

.PHONY: eco1 eco1-picture port-check port-check-fails route-check-eco1

eco1: $(ECO1_FINAL)/bse.gds
	$(MAKE) --no-print-directory eco1-picture

$(ECO1_STAGE)/bse.def: $(FLOW_FINAL)/bse.gds flow/eco_ports.tcl flow/eco1.mk $(ECO_REPAIR_TCL) $(ECO1_PATCHES)
	rm -rf $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE)
	PLATFORM_DIR=$(FLOW_PLATFORM) DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" $(ECO1_SETTINGS) \
	  ECO_REPAIR_TCL=$(abspath $(ECO_REPAIR_TCL)) ECO_INPUT=$(FLOW_FINAL)/bse.odb ECO_SDC=$(FLOW_FINAL)/bse.sdc \
	  ECO_OUTPUT=$(ECO1_STAGE)/bse.odb ECO_OUTPUT_SDC=$(ECO1_STAGE)/bse.sdc \
	  ECO_REPORT=$(ECO1_STAGE)/eco_report.txt ECO_DRC_REPORT=$(ECO1_STAGE)/drc.rpt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/eco_ports.tcl > $(ECO1_STAGE)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO1_STAGE)/eco.log; exit 1; }
	$(call FLOW_WRITE_DEF,$(ECO1_STAGE)/bse.odb,$@)
	grep -E '^(before|moved|repaired|routed|round)' $(ECO1_STAGE)/eco_report.txt

# final report, netlist and GDS of the ECO, by the same flow steps as release 1.0's
$(ECO1_FINAL)/bse.gds: $(ECO1_STAGE)/bse.def flow/route.mk
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_STAGE)/bse.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_STAGE)/bse.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_FLOW_MAKE) do-finish
	$(ECO1_FLOW_MAKE) do-gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/bse.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FINAL)/bse.sdc
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/bse.v
	$(call FLOW_WRITE_DEF,$(ECO1_FINAL)/bse.odb,$(ECO1_FINAL)/bse.def)
	cp $(ECO1_RESULTS)/6_final.gds $@
	-$(call FLOW_STAGE_REPORT,$(ECO1_FINAL)/bse.odb,$(ECO1_FINAL)/bse.sdc,1,$(ECO1_FINAL)/timing.txt)
	-$(call FLOW_CLOCK_REPORT,$(ECO1_FINAL)/bse.odb,$(ECO1_FINAL)/bse.sdc,$(ECO1_FINAL)/clock_tree.txt,1) > /dev/null
	-CLOCK_CORNER=FF $(call FLOW_CLOCK_REPORT,$(ECO1_FINAL)/bse.odb,$(abspath $(FLOW_SDC)),$(ECO1_FINAL)/clock_tree_ff.txt,1) > /dev/null

eco1-picture: $(ECO1_FINAL)/bse.gds
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO1_FINAL)/bse.def IMAGE_FILE=$(ECO1_FINAL)/bse.png \
	  LEF_FILES="$(FLOW_LEFS)" $(FLOW_PICTURE) scripts/layout_picture.tcl

# the largest distance from each stream port's pin to the registers that it meets or that drive it, on a layout
PORT_LAYOUT ?= $(ECO1_FINAL)
PORT_DISTANCE_LIMIT = 20
PORT_SDC ?= constraints/bse_func.sdc
PORT_CHECK = PLATFORM_DIR=$(FLOW_PLATFORM) SDC_FILE=$(abspath $(PORT_SDC)) ROUTED=1 \
  DISTANCE_LIMIT=$(PORT_DISTANCE_LIMIT) $(PNR_EXE) -threads $(FLOW_THREADS) -exit scripts/port_distance.tcl

port-check: $(PORT_LAYOUT)/bse.gds
	ODB_FILE=$(PORT_LAYOUT)/bse.odb REPORT_FILE=$(PORT_LAYOUT)/port_distance.txt $(PORT_CHECK)

# the check must fail on release 1.0's layout, where the registers stand up to 158 um from their pins
PORT_BAD_LAYOUT ?= $(FLOW_FINAL)

port-check-fails: $(PORT_BAD_LAYOUT)/bse.gds
	! ODB_FILE=$(PORT_BAD_LAYOUT)/bse.odb REPORT_FILE=$(PORT_BAD_LAYOUT)/port_distance.txt $(PORT_CHECK)
	grep -q '^stream: .* FAIL$$' $(PORT_BAD_LAYOUT)/port_distance.txt

# negative slack and router violations of the ECO's layout, unless signoff/pending lists them
route-check-eco1: $(ECO1_FINAL)/bse.gds
	$(PYTHON) scripts/check_slack.py --timing $(ECO1_FINAL)/timing.txt --drc $(ECO1_STAGE)/drc.rpt

# the ECO's RTL and testbench: copies of the released ones with the patches of eco/ applied

$(ECO1_DESIGN): design.json $(ECO1_PATCHES) $(RTL_FILES) tb/bse_tb.sv
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	set -e; for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch; done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_BUILD)/src $@

# the patched RTL synthesized as release 1.0's was, for the equivalence of the ECO's netlist
ECO1_SYNTH_DIR = $(ECO1_BUILD)/synth
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCES)/,$(RTL_FILES))

$(ECO1_SYNTH_DIR)/bse.v: $(ECO1_DESIGN) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	printf '%s\n' $(ECO1_RTL_FILES) > $(ECO1_SYNTH_DIR)/files.f
	$(SYNTH_EXE) tools/synth.tcl $(ECO1_SYNTH_DIR) $(SYNTH_THREADS) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1)
