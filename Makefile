# ============================================================================
# Makefile : Tolima-MRG technology set-up and implementation flows
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build

.PHONY: platform check-withdrawn
.PHONY: engine-synth engine-floorplan engine-gpl engine-place

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

PLATFORM_STAMP := $(BUILD)/platform/asap7.done

# The platform's config.mk assigns DONT_USE_CELLS, so only the command line can extend it.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): flow/setup_platform.sh
	flow/setup_platform.sh $(BUILD)/platform/asap7
	touch $@

check-withdrawn: $(PLATFORM_STAMP)
	scripts/check_withdrawn.sh $(BUILD)/platform $(wildcard $(BUILD)/mrg_engine)

# ----------------------------------------------------------------------------
# Merge engine partition
# ----------------------------------------------------------------------------

include flow/mrg_engine/sources.mk

ENGINE_VARIANT ?= base
ENGINE_WORK    := $(BUILD)/mrg_engine
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/mrg_engine/$(ENGINE_VARIANT)
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/mrg_engine/$(ENGINE_VARIANT)
ENGINE_RTL     := $(foreach module,$(ENGINE_MODULES),rtl/$(module).sv)
ENGINE_SDC     := $(wildcard constraints/mrg_engine_func.sdc)
ENGINE_SETUP   := flow/mrg_engine/config.mk flow/mrg_engine/sources.mk flow/common/asap7.mk
ENGINE_FP      := flow/mrg_engine/floorplan.mk flow/mrg_engine/macro_place.tcl flow/common/scan_replace.tcl \
                  flow/mrg_engine/pdn.tcl
ENGINE_PLACE   := flow/mrg_engine/place.mk flow/mrg_engine/pins.tcl flow/mrg_engine/pin_order.csv \
                  flow/common/pin_order.tcl flow/common/global_connect.tcl \
                  flow/common/repair_placed.tcl flow/common/scan_stitch.tcl
ENGINE_CTS     := flow/mrg_engine/route.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl \
                  flow/common/clock_balance.tcl flow/common/clock_gate_clone.tcl flow/common/scan_restitch.tcl \
                  flow/common/pre_route.tcl

ENGINE_ORFS = $(MAKE) -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/mrg_engine/config.mk \
              WORK_HOME=$(ENGINE_WORK) \
              FLOW_VARIANT=$(ENGINE_VARIANT) \
              DONT_USE_CELLS="$(ASAP7_DONT_USE)"

engine-synth:     $(ENGINE_RESULTS)/1_synth.odb
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-gpl:       $(ENGINE_REPORTS)/3_3_check_placed.rpt
engine-place:     $(ENGINE_REPORTS)/3_5_timing.rpt $(ENGINE_WORK)/place.png

# Stages rerun when their inputs' content changes, not their dates
.PHONY: content-stamps
content-stamps:

$(ENGINE_WORK)/stamps/synth: content-stamps
	scripts/content_stamp.sh $@ $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_SETUP)

$(ENGINE_WORK)/stamps/floorplan: content-stamps
	scripts/content_stamp.sh $@ $(ENGINE_FP)

$(ENGINE_WORK)/stamps/place: content-stamps
	scripts/content_stamp.sh $@ $(ENGINE_PLACE)

$(ENGINE_WORK)/stamps/cts: content-stamps
	scripts/content_stamp.sh $@ $(ENGINE_CTS)

# Synthesis
$(ENGINE_RESULTS)/1_synth.odb: $(PLATFORM_STAMP) $(ENGINE_WORK)/stamps/synth
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth

# Floorplan, scan flops, memories and power grid
$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_WORK)/stamps/floorplan
	$(ENGINE_ORFS) do-floorplan

# Global placement and pins
$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_WORK)/stamps/place
	$(ENGINE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(ENGINE_REPORTS)/3_3_check_placed.rpt: $(ENGINE_RESULTS)/3_3_place_gp.odb flow/common/check_placed.tcl
	CHECK_ODB=$< CHECK_REPORT=$@ $(ENGINE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_placed

# Repair and detailed placement
$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_REPORTS)/3_3_check_placed.rpt
	$(ENGINE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ENGINE_REPORTS)/3_5_timing.rpt: $(ENGINE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	REPORT_ODB=$< TIMING_REPORT=$@ $(ENGINE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_5_timing

# Clock tree, routing and GDS
.PHONY: engine-cts engine-grt engine-route engine-final
engine-cts:   $(ENGINE_RESULTS)/4_cts.odb
engine-grt:   $(ENGINE_RESULTS)/5_1_grt.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb
engine-final: $(ENGINE_RESULTS)/6_final.gds

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_WORK)/stamps/cts
	$(ENGINE_ORFS) do-cts

$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb
	$(ENGINE_ORFS) do-5_1_grt

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb
	$(ENGINE_ORFS) do-finish

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb
	$(ENGINE_ORFS) do-gds

# Timing ECO on the routed partition, finished as a variant of its own
ENGINE_ECO := $(ENGINE_WORK)/results/asap7/mrg_engine/eco

.PHONY: engine-eco
engine-eco: $(ENGINE_ECO)/6_final.gds

$(ENGINE_WORK)/stamps/eco: content-stamps
	scripts/content_stamp.sh $@ flow/common/eco.tcl

# The routed partition is repaired against sign-off's own extraction (the
# parasitics check's SS, FF and TT files) to a hold margin of 8 ps. The
# session holds three corners, so its ports' budgets take a mean-arrival
# register other than the one that sign-off takes in each corner's session:
# on run R13 the port paths read hold 4.9 ps at FF in the ECO session against
# -1.3 ps at sign-off. Clock leaves are upsized up to BUFx24 and not split,
# since a split leaf moved its sinks early enough to need more hold buffers.
# Seven threads leave room for the top's detailed route alongside.
ENGINE_ECO_SPEF := $(BUILD)/signoff/mrg_engine_parasitics
# Its route keeps the clean wires and routes only the nets that the round
# changed: the incremental route had stopped three times on shift-enable pins
# without access point (run R15), which eco.tcl now answers by routing the
# nets round such a pin again. Run R33's base partition failed sign-off only
# on slew at FF (0.321 ns against 0.32 ns on 5 pins), so repair_design keeps
# a 10 % slew margin.
ENGINE_ECO_SETTINGS = HOLD_SLACK_MARGIN=8 SLEW_MARGIN=10 ECO_CLOCK_SPLIT=0 NUM_CORES=8 ECO_REROUTE_ALL=0 \
  ECO_SPEF_DIR=$(ENGINE_ECO_SPEF)/parasitics \
  'ECO_CLOCK_BUFFERS=BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L'

# Sign-off's extraction of the flow's routed partition; an --only run is no
# sign-off and may end with a failure, so the files themselves are checked.
$(ENGINE_ECO_SPEF)/parasitics/SS.spef: $(ENGINE_RESULTS)/6_final.odb
	-signoff run signoff/mrg_engine.toml --only parasitics --out $(ENGINE_ECO_SPEF)
	test -s $(ENGINE_ECO_SPEF)/parasitics/SS.spef -a -s $(ENGINE_ECO_SPEF)/parasitics/FF.spef \
	  -a -s $(ENGINE_ECO_SPEF)/parasitics/TT.spef

$(ENGINE_ECO)/5_route.odb: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_WORK)/stamps/eco $(ENGINE_ECO_SPEF)/parasitics/SS.spef
	ECO_INPUT=$< $(ENGINE_ORFS) FLOW_VARIANT=eco $(ENGINE_ECO_SETTINGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco

$(ENGINE_ECO)/6_final.gds: $(ENGINE_ECO)/5_route.odb
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-finish do-gds

# Abstract views for the top, one corner a session
.PHONY: engine-abstract engine-views
engine-abstract: $(ENGINE_RESULTS)/mrg_engine_slow.lib $(ENGINE_RESULTS)/mrg_engine_fast.lib \
                 $(ENGINE_RESULTS)/mrg_engine_typical.lib $(ENGINE_RESULTS)/mrg_engine_clock_latency.txt

# The top is built against the routed partition's views, which sign-off and
# hand-off read too. Its early runs may take the placed partition's views
# (ENGINE_VIEW_STAGE=place) or the tree's (cts, with an estimated clock
# window). The ECO's own views (engine-views) serve a partition that has been
# through make engine-eco.
ENGINE_VIEW_STAGE ?= routed
ENGINE_VIEW_ODB   := $(ENGINE_RESULTS)/$(if $(filter place,$(ENGINE_VIEW_STAGE)),3_place,$(if $(filter cts,$(ENGINE_VIEW_STAGE)),4_cts,6_final)).odb
ENGINE_VIEW_SPEF  := $(if $(filter routed,$(ENGINE_VIEW_STAGE)),$(ENGINE_RESULTS)/6_final.spef,)
ENGINE_VIEW_TREE  := $(if $(filter place,$(ENGINE_VIEW_STAGE)),0,1)
ENGINE_VIEW_DEPS  := $(ENGINE_VIEW_ODB) flow/common/abstract.tcl $(ENGINE_WORK)/stamps/views \
                     scripts/notch_abstract.py scripts/check_notches.py
ENGINE_VIEW        = VIEW_ODB=$(ENGINE_VIEW_ODB) VIEW_SPEF=$(ENGINE_VIEW_SPEF) VIEW_TREE=$(ENGINE_VIEW_TREE) \
                     VIEW_SDC=$(CURDIR)/constraints/mrg_engine_func.sdc VIEW_DIR=$(ENGINE_RESULTS) VIEW_NAME=mrg_engine

$(ENGINE_WORK)/stamps/views: content-stamps
	@mkdir -p $(dir $@)
	@[ -f $@ ] && [ "$$(cat $@)" = "$(ENGINE_VIEW_STAGE) $(ENGINE_PIN_NOTCH)" ] || echo "$(ENGINE_VIEW_STAGE) $(ENGINE_PIN_NOTCH)" > $@

# The routed partition's abstract gets a notch at each edge pin, and is then
# held to its GDS (every shape on M1 to M6 under the obstruction or a pin).
# The clearance is the M4 and M6 spacing to metal wider than the minimum
# (0.072 um in the technology LEF's spacing table): at 0.048 the top's pin
# access found no access point on b_wr_credit, the highest M4 pin, whose
# neighbour is the 0.149 um wide cover along the block's top edge (run R33).
KLAYOUT_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ENGINE_PIN_NOTCH := 0.072
define engine_notch
	$(KLAYOUT_PYTHON) scripts/notch_abstract.py --gds $(1)/6_final.gds --lef $(1)/mrg_engine.lef \
	  --clearance $(ENGINE_PIN_NOTCH)
	$(KLAYOUT_PYTHON) scripts/check_notches.py --gds $(1)/6_final.gds --lef $(1)/mrg_engine.lef
endef

$(ENGINE_RESULTS)/mrg_engine_slow.lib $(ENGINE_RESULTS)/mrg_engine.lef: $(ENGINE_VIEW_DEPS) \
  $(if $(filter routed,$(ENGINE_VIEW_STAGE)),$(ENGINE_RESULTS)/6_final.gds)
	VIEW_CORNER=slow $(ENGINE_VIEW) \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow
	$(if $(filter routed,$(ENGINE_VIEW_STAGE)),$(call engine_notch,$(ENGINE_RESULTS)))

# Written with the slow view of the routed partition only
$(ENGINE_RESULTS)/mrg_engine_clock_latency.txt: $(ENGINE_RESULTS)/mrg_engine_slow.lib
	test -f $@

$(ENGINE_RESULTS)/mrg_engine_fast.lib: $(ENGINE_VIEW_DEPS)
	VIEW_CORNER=fast $(ENGINE_VIEW) \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast

$(ENGINE_RESULTS)/mrg_engine_typical.lib: $(ENGINE_VIEW_DEPS)
	VIEW_CORNER=typical $(ENGINE_VIEW) \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical

# The ECO's views, for sign-off and hand-off
engine-views: $(ENGINE_ECO)/mrg_engine_slow.lib $(ENGINE_ECO)/mrg_engine_fast.lib \
              $(ENGINE_ECO)/mrg_engine_typical.lib

ENGINE_ECO_VIEW = VIEW_ODB=$(ENGINE_ECO)/6_final.odb VIEW_SPEF=$(ENGINE_ECO)/6_final.spef VIEW_TREE=1 \
                  VIEW_SDC=$(CURDIR)/constraints/mrg_engine_func.sdc VIEW_DIR=$(ENGINE_ECO) VIEW_NAME=mrg_engine

$(ENGINE_ECO)/mrg_engine_slow.lib $(ENGINE_ECO)/mrg_engine.lef: $(ENGINE_ECO)/6_final.gds flow/common/abstract.tcl \
  scripts/notch_abstract.py scripts/check_notches.py
	VIEW_CORNER=slow $(ENGINE_ECO_VIEW) $(ENGINE_ORFS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow
	$(call engine_notch,$(ENGINE_ECO))

$(ENGINE_ECO)/mrg_engine_fast.lib: $(ENGINE_ECO)/6_final.gds flow/common/abstract.tcl
	VIEW_CORNER=fast $(ENGINE_ECO_VIEW) $(ENGINE_ORFS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast

$(ENGINE_ECO)/mrg_engine_typical.lib: $(ENGINE_ECO)/6_final.gds flow/common/abstract.tcl
	VIEW_CORNER=typical $(ENGINE_ECO_VIEW) $(ENGINE_ORFS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical

$(ENGINE_WORK)/place.png: $(ENGINE_RESULTS)/3_place.odb flow/common/save_picture.tcl
	PICTURE_ODB=$< PICTURE=$@ $(ENGINE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl RUN_LOG_NAME_STEM=3_5_picture

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

include flow/tolima_mrg/targets.mk

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

# Run names that the manifest gives each level's views
HANDOFF_RUN ?= mrg_engine=eco tolima_mrg=$(TOP_FINAL_VARIANT)

.PHONY: handoff signoff own-checks

# Sign-off's extraction of each level's final database, one SPEF per corner.
# An --only run is no sign-off and may end with a failure, so the files
# themselves are checked.
HANDOFF_ENGINE_SPEF := $(BUILD)/signoff/mrg_engine_eco_parasitics
HANDOFF_TOP_SPEF    := $(BUILD)/signoff/tolima_mrg_$(TOP_FINAL_VARIANT)_parasitics

$(HANDOFF_ENGINE_SPEF)/parasitics/SS.spef: $(ENGINE_ECO)/6_final.gds
	-signoff run signoff/mrg_engine.toml -D variant=eco --only parasitics --out $(HANDOFF_ENGINE_SPEF)
	test -s $(HANDOFF_ENGINE_SPEF)/parasitics/SS.spef -a -s $(HANDOFF_ENGINE_SPEF)/parasitics/FF.spef \
	  -a -s $(HANDOFF_ENGINE_SPEF)/parasitics/TT.spef

$(HANDOFF_TOP_SPEF)/parasitics/SS.spef: $(TOP_FINAL)/6_final.gds \
                                       $(foreach corner,slow typical fast,$(ENGINE_ECO)/mrg_engine_$(corner).lib)
	-signoff run signoff/tolima_mrg.toml -D variant=$(TOP_FINAL_VARIANT) -D engine=eco --only parasitics \
	  --out $(HANDOFF_TOP_SPEF)
	test -s $(HANDOFF_TOP_SPEF)/parasitics/SS.spef -a -s $(HANDOFF_TOP_SPEF)/parasitics/FF.spef \
	  -a -s $(HANDOFF_TOP_SPEF)/parasitics/TT.spef

# The partition handed off and signed off is the ECO's, whose pins and LEF
# are those of the flow's routed partition that the top was built against.
# The top handed off and signed off is its own ECO's (make top-eco), which
# keeps the placement and the scan chains of the routed top it starts from.
# The folder is laid anew, since the manifest lists every file in it.
handoff: engine-abstract engine-views top-eco-views \
         $(HANDOFF_ENGINE_SPEF)/parasitics/SS.spef $(HANDOFF_TOP_SPEF)/parasitics/SS.spef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mrg_engine $(HANDOFF)/tolima_mrg

	# Partition
	cp $(ENGINE_ECO)/6_final.gds $(HANDOFF)/mrg_engine/mrg_engine.gds
	cp $(ENGINE_ECO)/6_final.v $(HANDOFF)/mrg_engine/mrg_engine.v
	cp $(ENGINE_ECO)/mrg_engine.lef $(HANDOFF)/mrg_engine/
	cp $(foreach corner,slow typical fast,$(ENGINE_ECO)/mrg_engine_$(corner).lib) $(HANDOFF)/mrg_engine/
	for corner in SS TT FF; do \
	  cp $(HANDOFF_ENGINE_SPEF)/parasitics/$$corner.spef $(HANDOFF)/mrg_engine/mrg_engine_$$corner.spef; \
	done
	cp constraints/mrg_engine_func.sdc constraints/mrg_engine_shift.sdc $(HANDOFF)/mrg_engine/
	cp flow/mrg_engine/pin_order.csv $(HANDOFF)/mrg_engine/mrg_engine_pin_order.csv

	# Top
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/tolima_mrg/tolima_mrg.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/tolima_mrg/tolima_mrg.v
	cp $(TOP_FINAL)/tolima_mrg.lef $(HANDOFF)/tolima_mrg/
	cp $(foreach corner,slow typical fast,$(TOP_FINAL)/tolima_mrg_$(corner).lib) $(HANDOFF)/tolima_mrg/
	for corner in SS TT FF; do \
	  cp $(HANDOFF_TOP_SPEF)/parasitics/$$corner.spef $(HANDOFF)/tolima_mrg/tolima_mrg_$$corner.spef; \
	done
	cp constraints/tolima_mrg_func.sdc constraints/tolima_mrg_shift.sdc $(HANDOFF)/tolima_mrg/
	cp flow/tolima_mrg/pin_order.csv $(HANDOFF)/tolima_mrg/tolima_mrg_pin_order.csv

	# Manifest
	scripts/handoff_manifest.py $(foreach run,$(HANDOFF_RUN),--run $(run)) $(HANDOFF) mrg_engine tolima_mrg

# Every level to GDS, sign-off of each level, then the project's own checks
signoff: handoff
	status=0; \
	signoff run signoff/mrg_engine.toml -D variant=eco --out build/signoff/mrg_engine || status=1; \
	signoff run signoff/tolima_mrg.toml -D variant=$(TOP_FINAL_VARIANT) -D engine=eco --out build/signoff/tolima_mrg || status=1; \
	ENGINE_VARIANT=eco TOP_VARIANT=$(TOP_FINAL_VARIANT) TOP_PLACE_VARIANT=$(TOP_VARIANT) scripts/own_checks.sh || status=1; \
	exit $$status

own-checks:
	scripts/own_checks.sh

# Placement tables of the memory map, from the final databases of both levels
.PHONY: memory-map
memory-map: $(ENGINE_ECO)/6_final.gds $(TOP_FINAL)/6_final.odb
	openroad -no_init -no_splash -exit -python scripts/memory_map.py \
	  --engine $(ENGINE_ECO)/6_final.odb --top $(TOP_FINAL)/6_final.odb doc/memory_map.rst

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: ci engine-check-floorplan

ci:
	scripts/ci.sh

# A flow setting as its file exports it
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(2))

engine-check-floorplan: $(ENGINE_RESULTS)/3_3_place_gp.odb scripts/check_floorplan.tcl
	LEVEL=mrg_engine DATABASE=$< MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER,flow/mrg_engine/floorplan.mk) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
