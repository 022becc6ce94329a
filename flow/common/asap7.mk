# ============================================================================
# asap7.mk : kit, corner and library settings shared by every design
# ============================================================================

export PLATFORM     = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export NUM_CORES    = 4

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 0
