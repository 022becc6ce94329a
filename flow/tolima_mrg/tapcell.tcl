# ============================================================================
# tapcell.tcl : row cuts around macros, then taps and end caps
# ============================================================================

# Rows are cut to each macro's own halo, set in macros.tcl, so the channels
# between partitions lose all their rows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
