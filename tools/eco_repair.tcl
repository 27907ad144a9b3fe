# Setup and hold repair of the ECO's new paths, by the router's own options.
# Its repair otherwise moves neighbouring cells to make room for new buffers,
# which the ECO must not do to the 1.0 cells.

repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_cell_moves -skip_placing_again
