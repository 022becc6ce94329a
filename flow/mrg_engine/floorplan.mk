# ============================================================================
# floorplan.mk : engine outline, memories, scan flops and power grid
# ============================================================================

# First synthesis: 7,148.8 um2 of cells and 5,617.9 um2 of memories at 52 %
# need 24,551 um2 of core, 6,014 sites wide over 280 rows of 0.27 um.
export DIE_AREA  = 0 0 326.916 77.76
export CORE_AREA = 1.08 1.08 325.836 76.68

export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macro_place.tcl

# The memories' own halos, set with their placement, take precedence in tapcell.
export MACRO_ROWS_HALO_X   = 3.6
export MACRO_ROWS_HALO_Y   = 1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
