FLOW_BUILD ?= build/bse
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/bse_func.sdc
FLOW_THREADS ?= 8
FLOW_PYTHON ?= openroad -python -exit
FLOW_PICTURE ?= openroad -no_init -exit

FLOW_WORK = $(abspath $(FLOW_BUILD))/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bse/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_FLOORPLAN = $(abspath $(FLOW_BUILD))/floorplan
FLOW_PLACE = $(abspath $(FLOW_BUILD))/place

# DFFHQx4 has no scan twin, and flops stay in LVT; the platform sets this list, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
            $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  BSE_NETLIST=$(abspath $(FLOW_NETLIST)) \
  BSE_SDC=$(abspath $(FLOW_SDC)) \
  BSE_FLOORPLAN_DIR=$(FLOW_FLOORPLAN) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

# database to DEF, in the place-and-route tool that wrote it
FLOW_WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit flow/write_def.tcl

.PHONY: floorplan floorplan-check power-sources place place-check place-check-fails place-timing place-congestion layout-picture clean-layout

floorplan: $(FLOW_FLOORPLAN)/bse.def

place: $(FLOW_PLACE)/bse.def

$(FLOW_FLOORPLAN)/floorplan.mk: $(FLOW_NETLIST) flow/floorplan.py
	mkdir -p $(FLOW_FLOORPLAN)
	$(FLOW_PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --out $(FLOW_FLOORPLAN) \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef))

# the netlist enters the flow as its synthesis result
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_FLOORPLAN)/floorplan.mk
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

# each stage is run whole, since its hooks are no dependencies of the flow's own rules
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/dont_use.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl \
  flow/layer_rc.tcl scripts/scan_swap.tcl

$(FLOW_FLOORPLAN)/bse.def: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_INPUTS)
	$(FLOW_MAKE) clean_floorplan
	$(FLOW_MAKE) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_FLOORPLAN)/bse.odb
	$(call FLOW_WRITE_DEF,$(FLOW_FLOORPLAN)/bse.odb,$@)

$(FLOW_PLACE)/bse.def: $(FLOW_FLOORPLAN)/bse.def scripts/scan_stitch.tcl
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) place place_repair_timing
	mkdir -p $(FLOW_PLACE)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_PLACE)/bse.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_PLACE)/bse.sdc
	cp $(FLOW_WORK)/reports/asap7/bse/base/scan_chains.txt $(FLOW_PLACE)/
	$(call FLOW_WRITE_DEF,$(FLOW_PLACE)/bse.odb,$@)

# feed points for the static drop, on the M9 straps, for the sign-off configuration
power-sources: $(FLOW_FLOORPLAN)/bse.def
	$(FLOW_PYTHON) flow/power_sources.py --def $(FLOW_FLOORPLAN)/bse.def --out $(FLOW_FLOORPLAN)/power_sources.toml \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef))

place-timing: $(FLOW_PLACE)/bse.def
	PLATFORM_DIR=$(FLOW_PLATFORM) ODB_FILE=$(FLOW_PLACE)/bse.odb SDC_FILE=$(FLOW_PLACE)/bse.sdc \
	  $(PNR_EXE) -exit flow/report_timing.tcl > $(FLOW_PLACE)/timing.txt

floorplan-check: $(FLOW_FLOORPLAN)/bse.def
	$(FLOW_PYTHON) scripts/check_layout.py --def $(FLOW_FLOORPLAN)/bse.def --floorplan $(FLOW_FLOORPLAN)/floorplan.json \
	  --config flow/config.mk --no-scan $(foreach lef,$(FLOW_LEFS),--lef $(lef))

place-check: $(FLOW_PLACE)/bse.def
	$(FLOW_PYTHON) scripts/check_layout.py --def $(FLOW_PLACE)/bse.def --floorplan $(FLOW_FLOORPLAN)/floorplan.json \
	  --config flow/config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef))

# the check must fail on a turned memory, a port on the wrong edge and signals up to M9
place-check-fails: $(FLOW_PLACE)/bse.def
	sed -e '/u_fetch.g_channel.*0.*g_bank.*0.*fakeram_256x128/s/ FN ;/ N ;/' \
	  -e '/- est_tdata\[0\] /,/FIXED/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 120000 12 )/' \
	  $(FLOW_PLACE)/bse.def > $(FLOW_PLACE)/bad.def
	sed -e 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M9/' flow/config.mk > $(FLOW_PLACE)/bad_config.mk
	! $(FLOW_PYTHON) scripts/check_layout.py --def $(FLOW_PLACE)/bad.def --floorplan $(FLOW_FLOORPLAN)/floorplan.json \
	  --config $(FLOW_PLACE)/bad_config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef))

place-congestion: $(FLOW_PLACE)/bse.def
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 PLATFORM_DIR=$(FLOW_PLATFORM) \
	  ODB_FILE=$(FLOW_PLACE)/bse.odb REPORT_FILE=$(FLOW_PLACE)/congestion.rpt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/report_congestion.tcl > $(FLOW_PLACE)/congestion.txt

layout-picture: $(FLOW_PLACE)/bse.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_PLACE)/bse.def IMAGE_FILE=$(FLOW_PLACE)/bse.png \
	  LEF_FILES="$(FLOW_LEFS)" $(FLOW_PICTURE) scripts/layout_picture.tcl

clean-layout:
	rm -rf $(FLOW_WORK) $(FLOW_FLOORPLAN) $(FLOW_PLACE)
