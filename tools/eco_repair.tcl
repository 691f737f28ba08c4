# repair inside an ECO: the logic stays as it is, cells that met stay where they are, and only the failing paths change
set_opt_config -keep_logic 1
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells -skip_cell_moves -skip_last_gasp -copy_registers off
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
