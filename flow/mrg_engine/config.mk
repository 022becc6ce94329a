# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for the merge engine partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW  := $(PROJECT_ROOT)/flow/mrg_engine
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/asap7.mk

# Eight threads, as the top's runs take.
export NUM_CORES = 8
include $(ENGINE_FLOW)/sources.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = mrg_engine
export DESIGN_NICKNAME = mrg_engine

export VERILOG_FILES       = $(foreach module,$(ENGINE_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND  = slang

ENGINE_SDC   ?= $(PROJECT_ROOT)/constraints/mrg_engine_func.sdc
FALLBACK_SDC ?= $(PROJECT_ROOT)/build/mrg_engine/fallback_func.sdc
export SDC_FILE = $(if $(wildcard $(ENGINE_SDC)),$(ENGINE_SDC),$(FALLBACK_SDC))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

include $(ENGINE_FLOW)/floorplan.mk
include $(ENGINE_FLOW)/place.mk
include $(ENGINE_FLOW)/route.mk
