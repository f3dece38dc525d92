# SETUP REPAIR ON THE ROUTED TOP
# Cells are only sized in place, so the ECO has nothing to place but the cells that
# grew, and nothing to route but their nets. The clock tree stays as routed.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size,vt_swap \
  -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_gate_cloning -verbose
