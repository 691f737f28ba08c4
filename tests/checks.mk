.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-fails reset-x-r3-fails scan-shift scan-shift-fails

KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
KIT_MEMORIES = $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v
CHECK_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_DIR ?= build/reset_x
RESET_X_ORDERS = together core_first apb_first
RESET_X_SOURCES = tests/reset_x/reset_x_tb.sv tests/reset_x/flags.txt tests/reset_x/flag_probes.py
RESET_X_PROBES = $(PYTHON) tests/reset_x/flag_probes.py --flags tests/reset_x/flags.txt --package rtl/bse_pkg.sv
RESET_X_GATE = tests/reset_x/ICGx2_ASAP7_75t_L.v
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_CHAINS ?= $(FLOW_CTS)/scan_chains.txt
SCAN_ODB ?= $(FLOW_FINAL)/bse.odb
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_RTL_FILES ?= $(CHECK_RTL_FILES)

# four-state reset runs from an unknown start, on the RTL and on a netlist, the synthesized one unless told
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RESET_X_RTL_FILES) $(RESET_X_SOURCES) $(RESET_X_GATE)
	mkdir -p $(RESET_X_DIR)/rtl
	$(RESET_X_PROBES) --out $(RESET_X_DIR)/rtl/reset_x_flags.svh
	printf '%s\n' $(RESET_X_RTL_FILES) $(RESET_X_GATE) $(KIT_MEMORIES) +incdir+$(RESET_X_DIR)/rtl tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/rtl.f
	set -e; for order in $(RESET_X_ORDERS); do \
	  $(SIM) -f $(RESET_X_DIR)/rtl.f --top reset_x_tb --seed 1 +order=$$order > $(RESET_X_DIR)/rtl_$$order.log 2>&1 || { grep RESET-X $(RESET_X_DIR)/rtl_$$order.log; exit 1; }; \
	  grep -q 'RESET-X PASS' $(RESET_X_DIR)/rtl_$$order.log; grep RESET-X $(RESET_X_DIR)/rtl_$$order.log; done

reset-x-netlist: $(RESET_X_NETLIST) $(RESET_X_SOURCES) tests/scan_shift/cell_library.py
	mkdir -p $(RESET_X_DIR)/netlist
	$(PYTHON) tests/scan_shift/cell_library.py --kit $(KIT_VERILOG)/stdcell --netlist $(RESET_X_NETLIST) --out $(RESET_X_DIR)/netlist/cells.v
	$(RESET_X_PROBES) --netlist $(RESET_X_NETLIST) --out $(RESET_X_DIR)/netlist/reset_x_flags.svh
	printf '%s\n' $(RESET_X_DIR)/netlist/cells.v $(KIT_MEMORIES) $(RESET_X_NETLIST) +incdir+$(RESET_X_DIR)/netlist tests/reset_x/reset_x_tb.sv -nospecify > $(RESET_X_DIR)/netlist/netlist.f
	set -e; for order in $(RESET_X_ORDERS); do \
	  $(SIM) -f $(RESET_X_DIR)/netlist/netlist.f --top reset_x_tb --seed 1 +order=$$order > $(RESET_X_DIR)/netlist/$$order.log 2>&1 || { grep RESET-X $(RESET_X_DIR)/netlist/$$order.log; exit 1; }; \
	  grep -q 'RESET-X PASS' $(RESET_X_DIR)/netlist/$$order.log; grep RESET-X $(RESET_X_DIR)/netlist/$$order.log; done

# a reset synchroniser that never applies its reset must fail the check
reset-x-fails: $(CHECK_RTL_FILES) $(RESET_X_SOURCES) $(RESET_X_GATE)
	mkdir -p $(RESET_X_DIR)/broken
	grep -q 'assign rst_out = test_mode ? ~rst_n_in : hold_q;' rtl/bse_reset_sync.sv
	sed 's/assign rst_out = test_mode ? ~rst_n_in : hold_q;/assign rst_out = 1'"'"'b0;/' rtl/bse_reset_sync.sv > $(RESET_X_DIR)/broken/bse_reset_sync.sv
	$(RESET_X_PROBES) --out $(RESET_X_DIR)/broken/reset_x_flags.svh
	printf '%s\n' $(subst rtl/bse_reset_sync.sv,$(RESET_X_DIR)/broken/bse_reset_sync.sv,$(CHECK_RTL_FILES)) $(RESET_X_GATE) $(KIT_MEMORIES) +incdir+$(RESET_X_DIR)/broken tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/broken/rtl.f
	if $(SIM) -f $(RESET_X_DIR)/broken/rtl.f --top reset_x_tb --seed 1 +order=together > $(RESET_X_DIR)/broken/together.log 2>&1; then \
	  echo "reset check passed a design without reset"; exit 1; fi
	grep -q 'RESET-X MISS' $(RESET_X_DIR)/broken/together.log

# a lane clock gate that the reset leaves closed must fail the check in every order
RESET_X_R3_GATE = .en      (gate_en_q | lane_load | rst),

reset-x-r3-fails: $(CHECK_RTL_FILES) $(RESET_X_SOURCES) $(RESET_X_GATE)
	mkdir -p $(RESET_X_DIR)/r3
	grep -qF '$(RESET_X_R3_GATE)' rtl/bse_lane.sv
	sed 's/(gate_en_q | lane_load | rst),/(gate_en_q | lane_load),/' rtl/bse_lane.sv > $(RESET_X_DIR)/r3/bse_lane.sv
	! grep -qF '$(RESET_X_R3_GATE)' $(RESET_X_DIR)/r3/bse_lane.sv
	$(RESET_X_PROBES) --out $(RESET_X_DIR)/r3/reset_x_flags.svh
	printf '%s\n' $(subst rtl/bse_lane.sv,$(RESET_X_DIR)/r3/bse_lane.sv,$(CHECK_RTL_FILES)) $(RESET_X_GATE) $(KIT_MEMORIES) +incdir+$(RESET_X_DIR)/r3 tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/r3/rtl.f
	set -e; for order in $(RESET_X_ORDERS); do \
	  if $(SIM) -f $(RESET_X_DIR)/r3/rtl.f --top reset_x_tb --seed 1 +order=$$order > $(RESET_X_DIR)/r3/$$order.log 2>&1; then \
	    echo "reset check passed a lane gate that the reset leaves closed ($$order)"; exit 1; fi; \
	  grep -q 'RESET-X MISS g_lane' $(RESET_X_DIR)/r3/$$order.log; \
	  echo "$$order: $$(grep -c 'RESET-X MISS' $(RESET_X_DIR)/r3/$$order.log) misses, first: $$(grep -m 1 -o 'RESET-X MISS.*' $(RESET_X_DIR)/r3/$$order.log)"; done

# shift through every chain of the stitched netlist
$(SCAN_SHIFT_DIR)/bse.v: $(SCAN_ODB)
	mkdir -p $(SCAN_SHIFT_DIR)
	cp $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)/scan_chains.txt
	$(call NETLIST_FROM_DB,$(SCAN_ODB),$@)

$(SCAN_SHIFT_DIR)/cells.v: $(SCAN_SHIFT_DIR)/bse.v tests/scan_shift/cell_library.py
	$(PYTHON) tests/scan_shift/cell_library.py --kit $(KIT_VERILOG)/stdcell --netlist $< \
	  $(foreach memory,$(KIT_MEMORIES),--macro $(memory)) --out $@

# flops whose outputs are checked shift by shift, and the one whose scan input the negative case cuts (the middle
# scan flop of the netlist if none is named)
SCAN_WATCH ?=
SCAN_BREAK ?=
SCAN_SHIFT_RUN = $(PYTHON) tests/scan_shift/run_scan_shift.py --chains $(SCAN_SHIFT_DIR)/scan_chains.txt \
  --cells $(SCAN_SHIFT_DIR)/cells.v --bench tests/scan_shift/scan_shift_tb.sv $(foreach flop,$(SCAN_WATCH),--watch '$(flop)')

scan-shift: $(SCAN_SHIFT_DIR)/bse.v $(SCAN_SHIFT_DIR)/cells.v tests/scan_shift/scan_shift_tb.sv
	$(SCAN_SHIFT_RUN) --netlist $(SCAN_SHIFT_DIR)/bse.v --out $(SCAN_SHIFT_DIR)/run

# one scan input cut in a copy of the netlist must fail the check
scan-shift-fails: $(SCAN_SHIFT_DIR)/bse.v $(SCAN_SHIFT_DIR)/cells.v tests/scan_shift/scan_shift_tb.sv
	$(PYTHON) tests/scan_shift/break_chain.py $(SCAN_SHIFT_DIR)/bse.v $(SCAN_SHIFT_DIR)/broken.v \
	  $(if $(SCAN_BREAK),--instance '$(SCAN_BREAK)')
	if $(SCAN_SHIFT_RUN) --netlist $(SCAN_SHIFT_DIR)/broken.v --out $(SCAN_SHIFT_DIR)/broken; then \
	  echo "scan check passed a cut chain"; exit 1; fi
	grep -q 'MISS' $(SCAN_SHIFT_DIR)/broken/scan_shift.log
	$(if $(SCAN_BREAK),grep -F 'SCAN watch $(SCAN_BREAK) MISS' $(SCAN_SHIFT_DIR)/broken/scan_shift.log)

# checks of stated behaviour at the memories and clock gates, for the survivors of the sign-off mutant check; its bench
# may see the ports alone, so these run here, on the RTL with the testbench and the kit's macros by own models
SURVIVOR_DIR ?= build/survivors_check
SURVIVOR_RTL_FILES ?= $(ECO1_RTL_FILES)
SURVIVOR_BENCH ?= $(ECO1_SOURCES)/tb/bse_tb.sv
SURVIVOR_CHECKS = tb/bse_memory_checks.sv tb/bse_gate_checks.sv
SURVIVOR_MODELS = tb/cells/ICGx2_ASAP7_75t_L.v tests/survivors/fakeram_256x128.v tests/survivors/fakeram_256x64.v
SURVIVOR_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SURVIVOR_PERIOD = +period_ns=0.709
# each run passes when its last line is BENCH PASS and no line says BENCH FAIL
SURVIVOR_JUDGE = ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]

.PHONY: survivor-checks survivor-checks-fails

survivor-checks: $(ECO1_DESIGN) $(SURVIVOR_CHECKS) $(SURVIVOR_MODELS)
	mkdir -p $(SURVIVOR_DIR)
	printf '%s\n' $(SURVIVOR_RTL_FILES) $(SURVIVOR_MODELS) $(SURVIVOR_BENCH) $(SURVIVOR_CHECKS) > $(SURVIVOR_DIR)/design.f
	set -e; for run in $(SURVIVOR_RUNS); do \
	  log=$(SURVIVOR_DIR)/design_$$run.log; \
	  $(SIM) -f $(SURVIVOR_DIR)/design.f --top bse_tb --seed 1 $$(echo $$run | tr , ' ') $(SURVIVOR_PERIOD) > $$log 2>&1 || true; \
	  if $(SURVIVOR_JUDGE); then echo "$$run: BENCH PASS"; else grep -m 3 'BENCH FAIL' $$log; echo "$$run: failed"; exit 1; fi; done

# each survivor, written into a copy of the RTL, must pass the testbench alone and fail it with the new checks
survivor-checks-fails: $(ECO1_DESIGN) $(SURVIVOR_CHECKS) $(SURVIVOR_MODELS) tests/survivors/mutate.py
	set -e; for mutant in power_write lane_gate; do \
	  dir=$(SURVIVOR_DIR)/$$mutant; \
	  rm -rf $$dir; \
	  $(PYTHON) tests/survivors/mutate.py --rtl $(ECO1_SOURCES)/rtl --out $$dir --mutant $$mutant; \
	  for file in $(SURVIVOR_RTL_FILES); do \
	    if [ -f $$dir/$$(basename $$file) ]; then echo $$dir/$$(basename $$file); else echo $$file; fi; done > $$dir/rtl.f; \
	  ls $$dir/bse_lane_mutant.sv 2> /dev/null >> $$dir/rtl.f || true; \
	  printf '%s\n' $(SURVIVOR_MODELS) $(SURVIVOR_BENCH) >> $$dir/rtl.f; \
	  log=$$dir/bench.log; \
	  $(SIM) -f $$dir/rtl.f --top bse_tb --seed 1 +test=small $(SURVIVOR_PERIOD) > $$log 2>&1 || true; \
	  if $(SURVIVOR_JUDGE); then echo "$$mutant: the testbench alone passes"; else echo "$$mutant: the testbench alone failed"; exit 1; fi; \
	  printf '%s\n' $(SURVIVOR_CHECKS) > $$dir/checks.f; \
	  log=$$dir/checks.log; \
	  $(SIM) -f $$dir/rtl.f -f $$dir/checks.f --top bse_tb --seed 1 +test=small $(SURVIVOR_PERIOD) > $$log 2>&1 || true; \
	  if $(SURVIVOR_JUDGE); then echo "$$mutant: the new checks passed a survivor"; exit 1; fi; \
	  echo "$$mutant: caught, $$(grep -m 1 -o 'BENCH FAIL: .*' $$log)"; done
