# ============================================================================
# floorplan.mk : engine outline, memories, scan flops and power grid
# ============================================================================

# Synthesis at LANES = 2: 4,654.4 um2 of cells, 535.9 um2 more once the 7,351
# flops become SDFHx1, 110 um2 of repair buffers at the floorplan, and
# 5,617.9 um2 of memories. At 52 % the core needs 20,785 um2. The height makes
# four stacked partitions and strips about 33.5 um wide a block of aspect 1.2
# with channels under 12 um: 82.08 um, a multiple of the row height and the M4
# and M6 pitches (4.32 um), leaves 296 rows, and 4,816 sites give the width.
export DIE_AREA  = 0 0 262.224 82.08
export CORE_AREA = 1.08 1.08 261.144 81.0

export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macro_place.tcl

# The memories' own halos, set with their placement, take precedence in tapcell.
export MACRO_ROWS_HALO_X   = 3.6
export MACRO_ROWS_HALO_Y   = 1.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
