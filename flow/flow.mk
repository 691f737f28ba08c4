FLOW_BUILD ?= build/bse
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/bse_func.sdc
FLOW_SHIFT_SDC ?= constraints/bse_shift.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_THREADS ?= 8
FLOW_PYTHON ?= openroad -python -exit
FLOW_PICTURE ?= openroad -no_init -exit

FLOW_WORK = $(abspath $(FLOW_BUILD))/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bse/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_FLOORPLAN = $(abspath $(FLOW_BUILD))/floorplan
FLOW_PLACE = $(abspath $(FLOW_BUILD))/place
FLOW_CTS = $(abspath $(FLOW_BUILD))/cts
FLOW_GRT = $(abspath $(FLOW_BUILD))/grt
FLOW_ROUTE = $(abspath $(FLOW_BUILD))/route
FLOW_ECO = $(abspath $(FLOW_BUILD))/eco
FLOW_FINAL = $(abspath $(FLOW_BUILD))/final
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/bse/base

# DFFHQx4 has no scan twin, and flops stay in LVT; the platform sets this list, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
            $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  BSE_NETLIST=$(abspath $(FLOW_NETLIST)) \
  BSE_SDC=$(abspath $(FLOW_SDC)) \
  BSE_SCAN_FREE=1 \
  BSE_FLOORPLAN_DIR=$(FLOW_FLOORPLAN) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

# database to DEF, in the place-and-route tool that wrote it
FLOW_WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit flow/write_def.tcl

.PHONY: cts cts-report grt route eco final gds layout final-picture clock-check clock-check-fails
.PHONY: views views-check views-check-fails views-commit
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

# each stage is run whole, since its hooks are no dependencies of the flow's own rules; every stage reads the
# whole configuration, the clock and route settings included
FLOW_FLOORPLAN_INPUTS = $(FLOW_CONFIG) flow/config.mk flow/clock.mk flow/route.mk flow/dont_use.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl \
  flow/layer_rc.tcl scripts/scan_swap.tcl

$(FLOW_FLOORPLAN)/bse.def: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_INPUTS)
	$(FLOW_MAKE) clean_floorplan
	$(FLOW_MAKE) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_FLOORPLAN)/bse.odb
	$(call FLOW_WRITE_DEF,$(FLOW_FLOORPLAN)/bse.odb,$@)

$(FLOW_PLACE)/bse.def: $(FLOW_FLOORPLAN)/bse.def scripts/scan_stitch.tcl $(FLOW_PLACE_INPUTS)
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
	  --config $(FLOW_CONFIG) $(foreach lef,$(FLOW_LEFS),--lef $(lef))

# the check must fail on a turned memory, a port on the wrong edge and signals up to M9
place-check-fails: $(FLOW_PLACE)/bse.def
	sed -e '/u_fetch.g_channel.*0.*g_bank.*0.*fakeram_256x128/s/ FN ;/ N ;/' \
	  -e '/- est_tdata\[0\] /,/FIXED/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 120000 12 )/' \
	  $(FLOW_PLACE)/bse.def > $(FLOW_PLACE)/bad.def
	printf '%s\n' 'export MAX_ROUTING_LAYER = M9' > $(FLOW_PLACE)/bad_config.mk
	! $(FLOW_PYTHON) scripts/check_layout.py --def $(FLOW_PLACE)/bad.def --floorplan $(FLOW_FLOORPLAN)/floorplan.json \
	  --config $(FLOW_CONFIG) --config $(FLOW_PLACE)/bad_config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	  > $(FLOW_PLACE)/bad_check.txt 2>&1
	grep '^FAIL' $(FLOW_PLACE)/bad_check.txt

place-congestion: $(FLOW_PLACE)/bse.def
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 PLATFORM_DIR=$(FLOW_PLATFORM) \
	  ODB_FILE=$(FLOW_PLACE)/bse.odb REPORT_FILE=$(FLOW_PLACE)/congestion.rpt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/report_congestion.tcl > $(FLOW_PLACE)/congestion.txt

layout-picture: $(FLOW_PLACE)/bse.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_PLACE)/bse.def IMAGE_FILE=$(FLOW_PLACE)/bse.png \
	  LEF_FILES="$(FLOW_LEFS)" $(FLOW_PICTURE) scripts/layout_picture.tcl

clean-layout:
	rm -rf $(FLOW_WORK) $(FLOW_FLOORPLAN) $(FLOW_PLACE)

# clock tree, from the placed database; the hooks hang the memories on the tree and repair timing at both corners
cts: $(FLOW_CTS)/bse.def

FLOW_CTS_INPUTS = flow/clock.mk flow/cts_pre.tcl flow/cts_post.tcl scripts/scan_order.tcl

$(FLOW_CTS)/bse.def: $(FLOW_PLACE)/bse.def $(FLOW_CTS_INPUTS)
	$(FLOW_MAKE) clean_cts
	cp $(FLOW_PLACE)/bse.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_PLACE)/bse.sdc $(FLOW_RESULTS)/3_place.sdc
	$(FLOW_MAKE) do-cts
	mkdir -p $(FLOW_CTS)
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_CTS)/bse.odb
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_CTS)/bse.sdc
	cp $(FLOW_REPORTS)/scan_chains_cts.txt $(FLOW_CTS)/scan_chains.txt
	$(call FLOW_WRITE_DEF,$(FLOW_CTS)/bse.odb,$@)
	$(MAKE) --no-print-directory cts-report

# insertion delay and skew over every sink, memories included, at the slow corner: before the memories join the tree and after repair
FLOW_CLOCK_LIMITS = INSERTION_LIMIT=380 SKEW_LIMIT=60 GATE_LEVEL_LIMIT=2
FLOW_CLOCK_REPORT = PLATFORM_DIR=$(FLOW_PLATFORM) $(FLOW_CLOCK_LIMITS) ODB_FILE=$(1) SDC_FILE=$(2) REPORT_FILE=$(3) \
  ROUTED=$(4) $(PNR_EXE) -exit scripts/clock_skew.tcl

FLOW_STAGE_REPORT = PLATFORM_DIR=$(FLOW_PLATFORM) ODB_FILE=$(1) SDC_FILE=$(2) ROUTED=$(3) \
  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/report_stage.tcl > $(4)

cts-report:
	-$(call FLOW_CLOCK_REPORT,$(FLOW_RESULTS)/4_1_tree.odb,$(FLOW_RESULTS)/4_1_tree.sdc,$(FLOW_CTS)/clock_tree_before_repair.txt,0) > /dev/null
	-$(call FLOW_CLOCK_REPORT,$(FLOW_CTS)/bse.odb,$(FLOW_CTS)/bse.sdc,$(FLOW_CTS)/clock_tree.txt,0) > /dev/null
	-$(call FLOW_STAGE_REPORT,$(FLOW_CTS)/bse.odb,$(FLOW_CTS)/bse.sdc,0,$(FLOW_CTS)/timing.txt)
	cat $(FLOW_CTS)/clock_tree.txt

# global route, with repair on the routes' parasitics
grt: $(FLOW_GRT)/bse.def

$(FLOW_GRT)/bse.def: $(FLOW_CTS)/bse.def flow/route.mk flow/fastroute.tcl
	$(FLOW_MAKE) clean_route
	cp $(FLOW_CTS)/bse.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_CTS)/bse.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_MAKE) do-5_1_grt
	mkdir -p $(FLOW_GRT)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_GRT)/bse.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_GRT)/bse.sdc
	cp $(FLOW_REPORTS)/congestion*.rpt $(FLOW_GRT)/ 2>/dev/null || true
	$(call FLOW_WRITE_DEF,$(FLOW_GRT)/bse.odb,$@)

# netlists of the clock tree and global route stages, for a power estimate before routing
.PHONY: cts-netlist grt-netlist
FLOW_STAGE_NETLIST = LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(1) NETLIST_FILE=$(2) openroad -no_init -no_splash -exit flow/write_stage_netlist.tcl

cts-netlist: $(FLOW_CTS)/bse.v

grt-netlist: $(FLOW_GRT)/bse.v

$(FLOW_CTS)/bse.v $(FLOW_GRT)/bse.v: %/bse.v: %/bse.def flow/write_stage_netlist.tcl
	$(call FLOW_STAGE_NETLIST,$<,$@) > $(dir $@)netlist.log

# detailed route, antenna check and filler cells
route: $(FLOW_ROUTE)/bse.def

$(FLOW_ROUTE)/bse.def: $(FLOW_GRT)/bse.def
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_GRT)/bse.odb $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_GRT)/bse.sdc $(FLOW_RESULTS)/5_1_grt.sdc
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(FLOW_ROUTE)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ROUTE)/bse.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ROUTE)/bse.sdc
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_REPORTS)/drt_antennas.log $(FLOW_ROUTE)/ 2>/dev/null || true
	$(call FLOW_WRITE_DEF,$(FLOW_ROUTE)/bse.odb,$@)
	-$(call FLOW_STAGE_REPORT,$(FLOW_ROUTE)/bse.odb,$(FLOW_ROUTE)/bse.sdc,1,$(FLOW_ROUTE)/timing.txt)

# repair on the extracted routes, as rounds of incremental routing; it reports even where nothing is left to repair
FLOW_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
FLOW_ECO_SETTINGS = ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_ROUNDS=2

eco: $(FLOW_ECO)/bse.def

$(FLOW_ECO)/bse.def: $(FLOW_ROUTE)/bse.def flow/eco.tcl
	mkdir -p $(FLOW_ECO)
	PLATFORM_DIR=$(FLOW_PLATFORM) DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" $(FLOW_ECO_SETTINGS) \
	  ECO_INPUT=$(FLOW_ROUTE)/bse.odb ECO_SDC=$(FLOW_ROUTE)/bse.sdc \
	  ECO_OUTPUT=$(FLOW_ECO)/bse.odb ECO_OUTPUT_SDC=$(FLOW_ECO)/bse.sdc \
	  ECO_REPORT=$(FLOW_ECO)/eco_report.txt ECO_DRC_REPORT=$(FLOW_ECO)/drc.rpt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/eco.tcl > $(FLOW_ECO)/eco.log 2>&1
	$(call FLOW_WRITE_DEF,$(FLOW_ECO)/bse.odb,$@)
	head -n 5 $(FLOW_ECO)/eco_report.txt

# final report, netlist and GDS from the repaired database
final: $(FLOW_FINAL)/bse.gds

gds: final

$(FLOW_FINAL)/bse.gds: $(FLOW_ECO)/bse.def flow/route.mk
	rm -f $(FLOW_RESULTS)/6_*
	cp $(FLOW_ECO)/bse.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_ECO)/bse.sdc $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_FINAL)/bse.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_FINAL)/bse.sdc
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/bse.v
	$(call FLOW_WRITE_DEF,$(FLOW_FINAL)/bse.odb,$(FLOW_FINAL)/bse.def)
	cp $(FLOW_RESULTS)/6_final.gds $@
	-$(call FLOW_STAGE_REPORT,$(FLOW_FINAL)/bse.odb,$(FLOW_FINAL)/bse.sdc,1,$(FLOW_FINAL)/timing.txt)
	-$(call FLOW_CLOCK_REPORT,$(FLOW_FINAL)/bse.odb,$(FLOW_FINAL)/bse.sdc,$(FLOW_FINAL)/clock_tree.txt,1) > /dev/null
	-CLOCK_CORNER=FF $(call FLOW_CLOCK_REPORT,$(FLOW_FINAL)/bse.odb,$(abspath $(FLOW_SDC)),$(FLOW_FINAL)/clock_tree_ff.txt,1) > /dev/null

# the clock limits on the final layout at SS, and the same report at FF, where the written constraints name SS cells
CLOCK_LAYOUT ?= $(FLOW_FINAL)

clock-check: $(CLOCK_LAYOUT)/bse.gds
	$(call FLOW_CLOCK_REPORT,$(CLOCK_LAYOUT)/bse.odb,$(CLOCK_LAYOUT)/bse.sdc,$(CLOCK_LAYOUT)/clock_tree.txt,1) > /dev/null
	CLOCK_CORNER=FF $(call FLOW_CLOCK_REPORT,$(CLOCK_LAYOUT)/bse.odb,$(abspath $(FLOW_SDC)),$(CLOCK_LAYOUT)/clock_tree_ff.txt,1) > /dev/null
	grep -E '^corner|class' $(CLOCK_LAYOUT)/clock_tree.txt

# the check must fail once the insertion limit sits below the tree
clock-check-fails: $(CLOCK_LAYOUT)/bse.gds
	! $(subst INSERTION_LIMIT=380,INSERTION_LIMIT=200,$(call FLOW_CLOCK_REPORT,$(CLOCK_LAYOUT)/bse.odb,$(CLOCK_LAYOUT)/bse.sdc,$(CLOCK_LAYOUT)/clock_tree_bad.txt,1)) > /dev/null
	grep -q 'clk_core.* FAIL' $(CLOCK_LAYOUT)/clock_tree_bad.txt

# every stage from the netlist to the GDS, and its picture
layout: $(FLOW_FINAL)/bse.gds
	$(MAKE) --no-print-directory final-picture

final-picture: $(FLOW_FINAL)/bse.gds
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_FINAL)/bse.def IMAGE_FILE=$(FLOW_FINAL)/bse.png \
	  LEF_FILES="$(FLOW_LEFS)" $(FLOW_PICTURE) scripts/layout_picture.tcl

# hand-off views: GDS, LEF, netlists, SPEF, func and shift SDC, Liberty at SS, TT and FF, and the database
VIEW_DIR ?= build/views
VIEW_LAYOUT ?= $(FLOW_FINAL)
VIEW_RTL_FILES ?= $(RTL_FILES)
VIEW_HINTS ?= $(SYNTH_HINTS)
VIEW_CORNERS = SS TT FF
VIEW_SESSION = PLATFORM_DIR=$(FLOW_PLATFORM) ODB_FILE=$(VIEW_LAYOUT)/bse.odb VIEW_DIR=$(VIEW_DIR) \
  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/write_views.tcl > $(VIEW_DIR)/$(1).log 2>&1 \
  || { tail -n 20 $(VIEW_DIR)/$(1).log; exit 1; }

views: $(VIEW_DIR)/bse_SS.lib

$(VIEW_DIR)/bse_SS.lib: $(VIEW_LAYOUT)/bse.gds flow/write_views.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_LAYOUT)/bse.gds $(VIEW_LAYOUT)/bse.odb $(VIEW_DIR)/
	VIEW_STEP=layout VIEW_CORNERS=SS $(call VIEW_SESSION,layout)
	VIEW_STEP=sdc VIEW_CORNERS="SS FF" VIEW_MODE=func SDC_FILE=$(FLOW_SDC) $(call VIEW_SESSION,sdc_func)
	VIEW_STEP=sdc VIEW_CORNERS="SS FF" VIEW_MODE=shift SDC_FILE=$(FLOW_SHIFT_SDC) $(call VIEW_SESSION,sdc_shift)
	grep -v '^set_driving_cell' $(VIEW_DIR)/bse_func.sdc > $(VIEW_DIR)/model.sdc
	set -e; for corner in $(VIEW_CORNERS); do \
	  VIEW_STEP=model VIEW_CORNERS=$$corner SDC_FILE=$(VIEW_DIR)/model.sdc $(call VIEW_SESSION,model_$$corner); \
	done
	rm $(VIEW_DIR)/model.sdc
	ls $(VIEW_DIR)

# the committed views, from the last build
VIEW_COMMIT_DIR ?= views
VIEW_COMMITTED = $(addprefix $(VIEW_COMMIT_DIR)/,bse.lef bse_SS.lib bse_FF.lib)

views-commit: $(VIEW_DIR)/bse_SS.lib
	mkdir -p $(VIEW_COMMIT_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(notdir $(VIEW_COMMITTED))) $(VIEW_COMMIT_DIR)/

# abstract against the layout and the floorplan, models against the port budgets, netlists against each other and the RTL
VIEW_REFERENCE ?=
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(VIEW_LAYOUT)/bse.def --floorplan $(FLOW_FLOORPLAN)/floorplan.json \
  --floorplan-script flow/floorplan.py --sdc $(FLOW_SDC) $(if $(VIEW_REFERENCE),--reference-lef $(VIEW_REFERENCE))
VIEW_ABSTRACT = --lef $(VIEW_DIR)/bse.lef
VIEW_MODELS = --liberty SS=$(VIEW_DIR)/bse_SS.lib --liberty FF=$(VIEW_DIR)/bse_FF.lib
VIEW_LIMITS = --limits signoff/bse.limits.toml
VIEW_NETLISTS = --netlist $(VIEW_DIR)/bse.v --physical-netlist $(VIEW_DIR)/bse_physical.v

views-check: EQUIV_DIR = $(VIEW_DIR)/check/equiv
views-check: $(VIEW_DIR)/bse_SS.lib
	$(VIEW_CHECK) $(VIEW_ABSTRACT) $(VIEW_MODELS) $(VIEW_LIMITS) $(VIEW_NETLISTS)
	mkdir -p $(VIEW_DIR)/check
	$(call STRIP_SCAN_OUT,$(VIEW_DIR)/bse.v,$(VIEW_DIR)/check/bse_without_scan_out.v)
	$(call EQUIV_RUN,$(VIEW_RTL_FILES),$(VIEW_DIR)/check/bse_without_scan_out.v,$(VIEW_HINTS),$(EQUIV_JOB),$(EQUIV_LAYOUT_REF_OPTIONS))

# $(call VIEW_CHECK_FAILS,case,views,item that must fail)
VIEW_CHECK_FAILS = if $(VIEW_CHECK) $(2) > $(VIEW_DIR)/bad/$(1).txt; then echo "views check passed $(1)"; exit 1; fi; \
  grep '^$(strip $(3)): .*FAIL$$' $(VIEW_DIR)/bad/$(1).txt

# the check must fail on each bad copy: a wrong size, a pin on another side, M8 blocked off the straps, a port
# missing from a model, a clock not marked, a fast model with slow figures, a tighter output budget and a changed cell
views-check-fails: $(VIEW_DIR)/bse_SS.lib
	rm -rf $(VIEW_DIR)/bad
	mkdir -p $(VIEW_DIR)/bad
	sed -e 's/^  SIZE [0-9.]* BY/  SIZE 300 BY/' $(VIEW_DIR)/bse.lef > $(VIEW_DIR)/bad/size.lef
	sed -e '/^  PIN est_tdata\[0\]$$/,/^  END est_tdata\[0\]$$/{s/LAYER M4/LAYER M5/;s/RECT .*/RECT  100.008 0 100.032 0.084 ;/}' \
	  $(VIEW_DIR)/bse.lef > $(VIEW_DIR)/bad/side.lef
	sed -e 's/^    LAYER M8 ;$$/&\n     RECT  0 0 10 10 ;/' $(VIEW_DIR)/bse.lef > $(VIEW_DIR)/bad/straps.lef
	sed -e '/^    pin("res_tlast") {$$/,/^    }$$/d' $(VIEW_DIR)/bse_SS.lib > $(VIEW_DIR)/bad/port.lib
	sed -e '/^    pin("clk_core") {$$/,/clock : true/s/clock : true/clock : false/' $(VIEW_DIR)/bse_SS.lib > $(VIEW_DIR)/bad/clock.lib
	sed -e '/"est_\*"/,/output_ns/s/^output_ns = \[\([0-9.]*\), [0-9.]*\]/output_ns = [\1, 0.6]/' signoff/bse.limits.toml \
	  > $(VIEW_DIR)/bad/limits.toml
	sed -e '0,/^ \(SDF[A-Za-z0-9]*\)_ASAP7_75t_L /s//\1_ASAP7_75t_R /' $(VIEW_DIR)/bse_physical.v > $(VIEW_DIR)/bad/physical.v
	$(call VIEW_CHECK_FAILS,size,--lef $(VIEW_DIR)/bad/size.lef $(VIEW_MODELS) $(VIEW_LIMITS) $(VIEW_NETLISTS),lef size)
	$(call VIEW_CHECK_FAILS,side,--lef $(VIEW_DIR)/bad/side.lef $(VIEW_MODELS) $(VIEW_LIMITS) $(VIEW_NETLISTS),lef pins)
	$(call VIEW_CHECK_FAILS,straps,--lef $(VIEW_DIR)/bad/straps.lef $(VIEW_MODELS) $(VIEW_LIMITS) $(VIEW_NETLISTS),lef M8)
	$(call VIEW_CHECK_FAILS,port,$(VIEW_ABSTRACT) --liberty SS=$(VIEW_DIR)/bad/port.lib --liberty FF=$(VIEW_DIR)/bse_FF.lib \
	  $(VIEW_LIMITS) $(VIEW_NETLISTS),liberty SS ports)
	$(call VIEW_CHECK_FAILS,clock,$(VIEW_ABSTRACT) --liberty SS=$(VIEW_DIR)/bad/clock.lib --liberty FF=$(VIEW_DIR)/bse_FF.lib \
	  $(VIEW_LIMITS) $(VIEW_NETLISTS),liberty SS ports)
	$(call VIEW_CHECK_FAILS,corner,$(VIEW_ABSTRACT) --liberty SS=$(VIEW_DIR)/bse_SS.lib --liberty FF=$(VIEW_DIR)/bse_SS.lib \
	  $(VIEW_LIMITS) $(VIEW_NETLISTS),liberty FF against SS)
	$(call VIEW_CHECK_FAILS,budget,$(VIEW_ABSTRACT) $(VIEW_MODELS) --limits $(VIEW_DIR)/bad/limits.toml $(VIEW_NETLISTS),\
	  liberty SS est_\* res_\* clock-to-output)
	$(call VIEW_CHECK_FAILS,netlist,$(VIEW_ABSTRACT) $(VIEW_MODELS) $(VIEW_LIMITS) \
	  --netlist $(VIEW_DIR)/bse.v --physical-netlist $(VIEW_DIR)/bad/physical.v,netlists)
	$(if $(VIEW_REFERENCE),$(MAKE) --no-print-directory view-reference-fails)

# with a reference abstract, the check must fail once a pin of the reference has moved
.PHONY: view-reference-fails
view-reference-fails: $(VIEW_DIR)/bse_SS.lib
	sed -e '/^  PIN est_tdata\[0\]$$/,/^  END est_tdata\[0\]$$/{s/LAYER M4/LAYER M5/;s/RECT .*/RECT  100.008 0 100.032 0.084 ;/}' \
	  $(VIEW_REFERENCE) > $(VIEW_DIR)/bad/reference.lef
	$(call VIEW_CHECK_FAILS,reference,$(VIEW_ABSTRACT) $(VIEW_MODELS) $(VIEW_LIMITS) $(VIEW_NETLISTS) \
	  --reference-lef $(VIEW_DIR)/bad/reference.lef,lef against reference)
