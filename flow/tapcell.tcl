# ============================================================================
# tapcell.tcl : well taps and end caps, short rows removed
# ============================================================================

# A row piece beside a macro that is shorter than the tap distance allows
# gets no tap, so such pieces are removed rather than left for cells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(SSBM_ROW_MIN_WIDTH)
