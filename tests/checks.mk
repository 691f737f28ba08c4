RESET_X_DIR ?= build/reset_x
RESET_X_ORDERS = core_first apb_first together
RESET_X_FILES = $(RTL_FILES) tb/cells/ICGx2_ASAP7_75t_L.v \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
  tests/reset_x/reset_x_tb.sv

.PHONY: reset-x

# four-state run from an unknown start: each reset at its minimum length, no control output unknown after it
reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_FILES) > $(RESET_X_DIR)/rtl.f
	for order in $(RESET_X_ORDERS); do \
	  $(SIM) -f $(RESET_X_DIR)/rtl.f --top reset_x_tb --seed 1 +order=$$order > $(RESET_X_DIR)/rtl_$$order.log 2>&1 || exit 1; \
	  grep -q "RESET-X PASS $$order" $(RESET_X_DIR)/rtl_$$order.log || exit 1; \
	done
	grep -h "RESET-X PASS" $(RESET_X_DIR)/rtl_*.log
