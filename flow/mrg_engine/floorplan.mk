# ============================================================================
# floorplan.mk : engine outline, memories, scan flops and power grid
# ============================================================================

# Synthesis at LANES = 2: 4,548.7 um2 of cells and 5,617.9 um2 of memories
# at 52 % need 19,551 um2 of core. The height makes four stacked partitions,
# 5 um channels and 33.5 um of strips a block of aspect 1.2: 82.08 um, a
# multiple of the row height and the M4 and M6 pitches (4.32 um), leaves 296
# rows, and 4,531 sites give the width.
export DIE_AREA  = 0 0 246.834 82.08
export CORE_AREA = 1.08 1.08 245.754 81.0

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
