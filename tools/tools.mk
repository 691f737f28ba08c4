# executables
SYNTH_EXE = /usr/local/bin/gatesyn
PNR_EXE = /usr/local/bin/laypnr
SIM_EXE = /usr/local/bin/poppy
EQUIV_EXE = /usr/local/bin/eqcheck

# synthesis: netlist, reports and hints in SYNTH_DIR, from the file list SYNTH_DIR/files.f
SYNTH_DIR ?= build/bse/synth
SYNTH_THREADS ?= 8
SYNTH = $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS)
SYNTH_NETLIST = $(SYNTH_DIR)/bse.v
SYNTH_HINTS = $(SYNTH_DIR)/hints
SYNTH_SUMMARY = grep -h -E 'FLOW-040|SEQ-011' $(SYNTH_DIR)/synth.log

# the 1.5 GHz grade: its synthesis also builds a choice whose select may be unknown after a reset from the bits on
# which its arms agree, where a four-state run of the cells needs it; without that, a control flag of the APB
# registers stayed unknown in the gate-level reset run that starts the APB reset first
GRADE_SYNTH_RULES = -needed_arms

# releases 1.4 and 1.6: the grade's design rule, and up to 32 register bits behind one clock gate. Left to the gate's drive,
# synthesis splits each enable into sets of at most 7 bits. With 589 gates in place of 2,154 the clock tree fell from
# 3.3 to 1.9 mW at full load.
LOW_POWER_SYNTH_RULES = -needed_arms
LOW_POWER_GATING_OPTIONS = -max_bits 32

# releases 1.5 and 1.7: release 1.4's synthesis at the grade's clock
GRADE_POWER_SYNTH_RULES = $(GRADE_SYNTH_RULES)
GRADE_POWER_GATING_OPTIONS = $(LOW_POWER_GATING_OPTIONS)

# four-state simulation: a file list, then --top and --seed
SIM = $(SIM_EXE) sim

# equivalence: the checker refuses linked paths and inputs in its own folder
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_WORK = $(shell readlink -f $(dir $(EQUIV_DIR)))/$(notdir $(EQUIV_DIR))
FLOW_HOME ?= /opt/orfs/flow
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(EQUIV_LIB_DIR)/fakeram_256x128.lib \
             $(EQUIV_LIB_DIR)/fakeram_256x64.lib
EQUIV = $(EQUIV_EXE) --config job.yaml

# netlist of a layout database, with the scan outputs turned into inner wires and the
# cells that connect nothing left out
NETLIST_FROM_DB = NETLIST_ODB=$(1) NETLIST_V=$(2) $(PNR_EXE) -exit tools/write_netlist.tcl
STRIP_SCAN_OUT = python3 tools/strip_ports.py $(1) $(2) --top bse --port scan_out

# $(call EQUIV_RUN,rtl files,netlist,hints folder,job file,reference options)
define EQUIV_RUN
rm -rf $(EQUIV_WORK)
mkdir -p $(EQUIV_WORK)/ref $(EQUIV_WORK)/net
$(SYNTH_EXE) ref --top bse $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(5) -o $(EQUIV_WORK)/ref/bse_ref.v --findings $(EQUIV_WORK)/ref/findings.txt $(1) 2> $(EQUIV_WORK)/ref/ref.log
cp $(2) $(EQUIV_WORK)/net/bse.v
cp -r $(3) $(EQUIV_WORK)/hints
cp $(4) $(EQUIV_WORK)/job.yaml
cd $(EQUIV_WORK) && $(EQUIV) > eqcheck.out 2>&1; status=$$?; grep -h Verdict eqcheck.out; exit $$status
endef
EQUIV_JOB = tools/bse_equiv.yaml
EQUIV_LAYOUT_REF_OPTIONS = --remove-port scan_out
