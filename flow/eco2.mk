# ECO 1.2: the three reset registers that release 1.1 added join the clk_core scan chains, in metal alone, on release
# 1.1's final database, which make rebuilds first
ECO2_BUILD ?= build/eco2
ECO2_DIR = $(abspath $(ECO2_BUILD))
ECO2_STAGE = $(ECO2_DIR)/scan
ECO2_FINAL = $(ECO2_DIR)/final
ECO2_WORK = $(ECO2_DIR)/orfs
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/bse/base
ECO2_CHAINS = $(ECO2_STAGE)/scan_chains.txt
ECO2_FLOW_MAKE = $(subst WORK_HOME=$(FLOW_WORK),WORK_HOME=$(ECO2_WORK),$(FLOW_MAKE))

# neighbours up to 80 um of detour away are tried, and a join must hold 15 ps of shift hold on trial; the routing
# layers are the flow's
ECO2_SETTINGS = ECO_SCAN_REACH=80 ECO_SCAN_HOLD_MARGIN=15 ECO_SCAN_TRIES=1000 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7
ECO2_REGISTERS = rst_stage_q$$_DFF_P_ u_ingest.port_rst_q$$_DFF_P_ u_writer.port_rst_q$$_DFF_P_

.PHONY: eco2 eco2-picture route-check-eco2

eco2: $(ECO2_FINAL)/bse.gds
	$(MAKE) --no-print-directory eco2-picture

$(ECO2_STAGE)/bse.def: $(ECO1_FINAL)/bse.gds flow/eco_scan.tcl flow/eco2.mk constraints/bse_shift.sdc scripts/route_changes.py
	rm -rf $(ECO2_STAGE)
	mkdir -p $(ECO2_STAGE)
	PLATFORM_DIR=$(FLOW_PLATFORM) $(ECO2_SETTINGS) ECO_INPUT=$(ECO1_FINAL)/bse.odb \
	  ECO_SHIFT_SDC=$(abspath constraints/bse_shift.sdc) ECO_OUTPUT=$(ECO2_STAGE)/bse.odb \
	  ECO_REPORT=$(ECO2_STAGE)/eco_report.txt ECO_DRC_REPORT=$(ECO2_STAGE)/drc.rpt ECO_CHAINS=$(ECO2_CHAINS) \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/eco_scan.tcl > $(ECO2_STAGE)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO2_STAGE)/eco.log; exit 1; }
	cp $(ECO1_FINAL)/bse.sdc $(ECO2_STAGE)/bse.sdc
	$(call FLOW_WRITE_DEF,$(ECO2_STAGE)/bse.odb,$@)
	$(PYTHON) scripts/route_changes.py $(ECO1_FINAL)/bse.def $@ > $(ECO2_STAGE)/route_changes.txt
	grep -E '^(chains|flops|join|nets|shift)' $(ECO2_STAGE)/eco_report.txt
	grep -E '^(nets|layers|via)' $(ECO2_STAGE)/route_changes.txt

# final report, netlist and GDS of the ECO, by the same flow steps as the earlier releases'
$(ECO2_FINAL)/bse.gds: $(ECO2_STAGE)/bse.def flow/route.mk
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_STAGE)/bse.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_STAGE)/bse.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_FLOW_MAKE) do-finish
	$(ECO2_FLOW_MAKE) do-gds
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/bse.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/bse.sdc
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/bse.v
	$(call FLOW_WRITE_DEF,$(ECO2_FINAL)/bse.odb,$(ECO2_FINAL)/bse.def)
	cp $(ECO2_RESULTS)/6_final.gds $@
	-$(call FLOW_STAGE_REPORT,$(ECO2_FINAL)/bse.odb,$(ECO2_FINAL)/bse.sdc,1,$(ECO2_FINAL)/timing.txt)
	-$(call FLOW_CLOCK_REPORT,$(ECO2_FINAL)/bse.odb,$(ECO2_FINAL)/bse.sdc,$(ECO2_FINAL)/clock_tree.txt,1) > /dev/null
	-CLOCK_CORNER=FF $(call FLOW_CLOCK_REPORT,$(ECO2_FINAL)/bse.odb,$(abspath $(FLOW_SDC)),$(ECO2_FINAL)/clock_tree_ff.txt,1) > /dev/null

eco2-picture: $(ECO2_FINAL)/bse.gds
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO2_FINAL)/bse.def IMAGE_FILE=$(ECO2_FINAL)/bse.png \
	  LEF_FILES="$(FLOW_LEFS)" $(FLOW_PICTURE) scripts/layout_picture.tcl

# negative slack and router violations of the ECO's layout, unless signoff/pending lists them
route-check-eco2: $(ECO2_FINAL)/bse.gds
	$(PYTHON) scripts/check_slack.py --timing $(ECO2_FINAL)/timing.txt --drc $(ECO2_STAGE)/drc.rpt
