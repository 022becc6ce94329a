# ============================================================================
# route.mk : engine scan chains, clock tree and routing
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

export SCAN_CHAINS                   = clk:0 clk:1 clk:2 clk:3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair waits until the constraints are read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_post.tcl
export PROJECT_SDC            = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
