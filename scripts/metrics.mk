METRICS_LAYOUT ?= build/bse/final
METRICS_NETLIST ?= $(METRICS_LAYOUT)/bse.v
METRICS_DEF ?= $(METRICS_LAYOUT)/bse.def
POWER_PARASITICS ?= 1
METRICS_START_DEF ?= build/bse/floorplan/bse.def
METRICS_SYNTH_NETLIST ?= $(or $(SYNTH_NETLIST),build/bse/synth/bse.v)
METRICS_DIR ?= build/metrics
POWER_DIR ?= build/power
POWER_SDC ?= constraints/bse_func.sdc
POWER_THREADS ?= 4
POWER_SLOT_CYCLES ?= 705000
POWER_PERIOD_PS = 709

FLOW_HOME ?= /opt/orfs/flow
METRICS_PLATFORM = $(FLOW_HOME)/platforms/asap7
METRICS_LIB_DIR = $(METRICS_PLATFORM)/lib/NLDM
METRICS_TT_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(METRICS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(METRICS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(METRICS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(METRICS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(METRICS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
METRICS_MACRO_LIBS = $(METRICS_LIB_DIR)/fakeram_256x128.lib $(METRICS_LIB_DIR)/fakeram_256x64.lib
METRICS_LEFS = $(METRICS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(METRICS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(METRICS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(METRICS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(METRICS_PLATFORM)/lef/fakeram_256x128.lef \
  $(METRICS_PLATFORM)/lef/fakeram_256x64.lef

POWER_WORKLOADS = full quarter idle
POWER_SUBBANDS_full = 32
POWER_SUBBANDS_quarter = 8
POWER_SUBBANDS_idle = 0
POWER_CASES = tests/cases/power
POWER_BENCH = $(POWER_DIR)/sim/Vbse_power_tb
POWER_LIBERTY = $(foreach lib,$(METRICS_TT_LIBS) $(METRICS_MACRO_LIBS),--liberty $(lib))

.PHONY: power power-fails power-cases metrics metrics-fails unit-picture

# workload stimulus and the reference model's results
power-cases:
	$(PYTHON) tests/power/gen_power.py --out $(POWER_CASES)

# memory models: a write replaces the word, and the read port holds while disabled
$(POWER_DIR)/models/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	mkdir -p $(dir $@)
	sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' -e "s/rd_out <= 'x;/rd_out <= rd_out;/" $< > $@
	grep -q '<= wd_in;' $@
	grep -q 'rd_out <= rd_out;' $@

POWER_MODELS = $(POWER_DIR)/models/fakeram_256x128.v $(POWER_DIR)/models/fakeram_256x64.v

$(POWER_DIR)/bse.v: $(METRICS_NETLIST) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py prepare --netlist $(METRICS_NETLIST) --out $@

$(POWER_DIR)/cells.v: $(POWER_DIR)/bse.v $(POWER_MODELS) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py cells $(foreach lib,$(METRICS_TT_LIBS),--liberty $(lib)) \
	  --netlist $(POWER_DIR)/bse.v $(foreach model,$(POWER_MODELS),--model $(model)) --out $@

# gate-level bench; the activity file holds the nets of the netlist, not the cells' insides
$(POWER_DIR)/trace.vlt:
	mkdir -p $(dir $@)
	printf '`verilator_config\ntracing_off -file "*/cells.v"\ntracing_off -file "*/fakeram_*.v"\n' > $@

$(POWER_BENCH): $(POWER_DIR)/bse.v $(POWER_DIR)/cells.v $(POWER_MODELS) $(POWER_DIR)/trace.vlt tests/power/bse_power_tb.sv
	rm -rf $(POWER_DIR)/sim
	mkdir -p $(POWER_DIR)/sim
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -j $(POWER_THREADS) -MAKEFLAGS "OPT_SLOW=-O0" --top-module bse_power_tb -Mdir $(POWER_DIR)/sim \
	  $(POWER_DIR)/trace.vlt $(POWER_DIR)/cells.v $(POWER_MODELS) $(POWER_DIR)/bse.v tests/power/bse_power_tb.sv \
	  > $(POWER_DIR)/build.log 2>&1 || (tail -n 30 $(POWER_DIR)/build.log; exit 1)

$(POWER_DIR)/%.saif: $(POWER_BENCH) $(POWER_CASES)/estimates.hex $(POWER_CASES)/results.hex $(POWER_CASES)/config.hex
	rm -f $@ $(POWER_DIR)/$*.bench.log
	$(POWER_BENCH) +subbands=$(POWER_SUBBANDS_$*) +cycles=$(POWER_SLOT_CYCLES) +cases=$(POWER_CASES) \
	  +saif=$@.part > $(POWER_DIR)/$*.bench.log 2>&1 || (tail -n 20 $(POWER_DIR)/$*.bench.log; exit 1)
	grep -q 'POWER BENCH PASS' $(POWER_DIR)/$*.bench.log
	mv $@.part $@

.PRECIOUS: $(POWER_DIR)/%.saif

# parasitics of the routed layout at the typical corner; POWER_WIRES=estimate takes them from the placement of an
# earlier stage, to judge a change there
POWER_WIRES ?= extracted

$(POWER_DIR)/bse.spef: $(METRICS_DEF) scripts/power_ratios.tcl
	mkdir -p $(dir $@)
	POWER_LEFS="$(METRICS_LEFS)" POWER_DEF=$(METRICS_DEF) POWER_RCX_RULES=$(METRICS_PLATFORM)/rcx_patterns.rules \
	  POWER_WIRES=$(POWER_WIRES) POWER_PLATFORM=$(METRICS_PLATFORM) POWER_LIBERTY_FILES="$(METRICS_TT_LIBS) $(METRICS_MACRO_LIBS)" \
	  POWER_SPEF_FILE=$@.part openroad -no_init -no_splash -threads 1 -exit scripts/power_ratios.tcl \
	  > $(POWER_DIR)/parasitics.log 2>&1 || (tail -n 20 $(POWER_DIR)/parasitics.log; exit 1)
	mv $@.part $@

POWER_SPEF = $(if $(filter 1,$(POWER_PARASITICS)),$(POWER_DIR)/bse.spef)

$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif $(POWER_SDC) $(POWER_SPEF) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py analyze --workload $* --netlist $(POWER_DIR)/bse.v --saif $< \
	  --sdc $(POWER_SDC) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(POWER_LIBERTY) \
	  --cycles $(POWER_SLOT_CYCLES) --period-ps $(POWER_PERIOD_PS) --threads 1 --out $@

# unit of every cell, and the registers that each port meets
POWER_UNITS = $(POWER_DIR)/units.tsv

$(POWER_UNITS): $(POWER_DIR)/bse.v scripts/unit_map.py scripts/design_metrics.py
	$(PYTHON) scripts/unit_map.py --netlist $(POWER_DIR)/bse.v $(POWER_LIBERTY) --out $@ --ports $(POWER_DIR)/ports.tsv

POWER_RESULTS = $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).json)
POWER_CHECK = $(PYTHON) scripts/power_ratios.py check \
  $(foreach workload,$(POWER_WORKLOADS),--$(workload) $(POWER_DIR)/$(workload).json) \
  $(foreach workload,$(POWER_WORKLOADS),--log $(POWER_DIR)/$(workload).bench.log) \
  --slot-cycles $(POWER_SLOT_CYCLES)

# the run named in the table captions, such as "the final layout of commit 1234abc"
POWER_RUN ?= the final layout in $(METRICS_LAYOUT)

power: $(POWER_RESULTS) $(POWER_UNITS)
	$(POWER_CHECK) --units $(POWER_UNITS) --run "$(POWER_RUN)" --out $(POWER_DIR)/power.txt --rst $(POWER_DIR)/power.rst

# the check must fail once the limits sit below the measured ratios, and on a cell without a unit
power-fails: $(POWER_RESULTS) $(POWER_UNITS)
	! $(POWER_CHECK) --units $(POWER_UNITS) --idle-limit 0.01 --quarter-limit 0.01 > $(POWER_DIR)/fails.txt
	grep -q 'power_ratio_idle .* FAIL' $(POWER_DIR)/fails.txt
	grep -q 'power_ratio_quarter .* FAIL' $(POWER_DIR)/fails.txt
	sed -e '/\tlane 3\t/d' $(POWER_UNITS) > $(POWER_DIR)/units_without_lane_3.tsv
	! $(POWER_CHECK) --units $(POWER_DIR)/units_without_lane_3.tsv > $(POWER_DIR)/fails_units.txt
	grep -q 'power: FAIL .* instances of .* are missing from .*units_without_lane_3.tsv' $(POWER_DIR)/fails_units.txt

METRICS_CHECK = $(PYTHON) scripts/design_metrics.py $(foreach lib,$(METRICS_TT_LIBS) $(METRICS_MACRO_LIBS),--liberty $(lib)) \
  $(foreach lef,$(METRICS_LEFS),--lef $(lef))

metrics: $(METRICS_NETLIST) $(METRICS_DEF) $(METRICS_START_DEF) $(METRICS_SYNTH_NETLIST)
	mkdir -p $(METRICS_DIR)
	$(METRICS_CHECK) --netlist $(METRICS_NETLIST) --def $(METRICS_DEF) --start-def $(METRICS_START_DEF) \
	  --synth-netlist $(METRICS_SYNTH_NETLIST) --out $(METRICS_DIR)/metrics.txt

# each figure must fail on a bad input: every cell turned SLVT, and tightened limits
metrics-fails: $(METRICS_NETLIST) $(METRICS_DEF) $(METRICS_START_DEF) $(METRICS_SYNTH_NETLIST)
	mkdir -p $(METRICS_DIR)
	sed -e 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(METRICS_NETLIST) > $(METRICS_DIR)/slvt.v
	! $(METRICS_CHECK) --netlist $(METRICS_DIR)/slvt.v > $(METRICS_DIR)/fails_slvt.txt
	grep -q '^slvt_share .* FAIL' $(METRICS_DIR)/fails_slvt.txt
	! $(METRICS_CHECK) --netlist $(METRICS_NETLIST) --gated-min 0.999 > $(METRICS_DIR)/fails_gated.txt
	grep -q '^gated_flop_share .* FAIL' $(METRICS_DIR)/fails_gated.txt
	! $(METRICS_CHECK) --netlist $(METRICS_NETLIST) --start-def $(METRICS_START_DEF) \
	  --synth-netlist $(METRICS_SYNTH_NETLIST) --utilization-max 0.55 > $(METRICS_DIR)/fails_utilization.txt
	grep -q '^start_utilization .* FAIL' $(METRICS_DIR)/fails_utilization.txt

# placed cells coloured by unit, for the floorplan section of the specification
UNIT_PICTURE ?= doc/images/bse_units.png

unit-picture: $(POWER_UNITS) $(METRICS_DEF) scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(METRICS_DEF) --units $(POWER_UNITS) --ports $(POWER_DIR)/ports.tsv \
	  $(foreach lef,$(METRICS_LEFS),--lef $(lef)) --out $(UNIT_PICTURE) --summary $(POWER_DIR)/unit_placement.txt

# the power table of the integration notes, from the last make power
.PHONY: power-table
POWER_TABLE ?= doc/power_table.rst

power-table: $(POWER_DIR)/power.rst
	printf '%s\n\n' '.. generated by make power-table from the tables of make power (scripts/power_ratios.py), do not edit' > $(POWER_TABLE)
	cat $(POWER_DIR)/power.rst >> $(POWER_TABLE)

# standard-cell power by cause from the files of make power, optionally beside another power folder
.PHONY: power-breakdown power-breakdown-fails
POWER_COMPARE ?=
POWER_COMPARE_LABEL ?=
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --power-dir $(POWER_DIR) $(POWER_LIBERTY) --run "$(POWER_RUN)"

power-breakdown: $(POWER_RESULTS) $(POWER_UNITS)
	$(POWER_BREAKDOWN) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) \
	  $(if $(POWER_COMPARE_LABEL),--compare-label "$(POWER_COMPARE_LABEL)") \
	  --out $(POWER_DIR)/breakdown.txt --rst $(POWER_DIR)/breakdown.rst

# an instance left out of the power file or of the unit map, and a clock group that does not add up
power-breakdown-fails: $(POWER_RESULTS) $(POWER_UNITS)
	mkdir -p $(POWER_DIR)/bad
	sed -e '/ clock_memory_buffer_0$$/d' $(POWER_DIR)/full.sta.instances.txt > $(POWER_DIR)/bad/full.sta.instances.txt
	! $(POWER_BREAKDOWN) --full-instances $(POWER_DIR)/bad/full.sta.instances.txt > $(POWER_DIR)/bad/instances.txt
	grep -q 'power breakdown: FAIL 1 instances of .* are missing from .*bad/full.sta.instances.txt, such as clock_memory_buffer_0$$' \
	  $(POWER_DIR)/bad/instances.txt
	sed -e '/^clock_memory_buffer_0\t/d' $(POWER_UNITS) > $(POWER_DIR)/bad/units.tsv
	! $(POWER_BREAKDOWN) --units $(POWER_DIR)/bad/units.tsv > $(POWER_DIR)/bad/units.txt
	grep -q 'power breakdown: FAIL 1 instances of .* are missing from .*bad/units.tsv, such as clock_memory_buffer_0$$' \
	  $(POWER_DIR)/bad/units.txt
	sed -e 's/^Clock  *[-0-9.e]* /Clock 9.000000e-03 /' $(POWER_DIR)/full.sta.report.txt > $(POWER_DIR)/bad/full.sta.report.txt
	! $(POWER_BREAKDOWN) --full-report $(POWER_DIR)/bad/full.sta.report.txt > $(POWER_DIR)/bad/report.txt
	grep -q 'power breakdown: FAIL full: the standard cells add up to .* internal power, the sequential' $(POWER_DIR)/bad/report.txt
