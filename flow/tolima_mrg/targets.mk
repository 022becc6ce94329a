# ============================================================================
# targets.mk : make targets for the top tolima_mrg
# ============================================================================

include flow/tolima_mrg/sources.mk

.PHONY: top-synth top-floorplan top-place

TOP_VARIANT     ?= base
TOP_WORK        ?= $(BUILD)/tolima_mrg
TOP_RESULTS     := $(TOP_WORK)/results/asap7/tolima_mrg/$(TOP_VARIANT)
TOP_REPORTS     := $(TOP_WORK)/reports/asap7/tolima_mrg/$(TOP_VARIANT)
TOP_ABSTRACT    ?= $(BUILD)/mrg_engine/results/asap7/mrg_engine/base

TOP_RTL         := $(foreach module,$(TOP_MODULES),rtl/$(module).sv)
TOP_CONSTRAINTS := $(wildcard constraints/tolima_mrg_func.sdc)
TOP_VIEWS       := $(TOP_ABSTRACT)/mrg_engine.lef $(TOP_ABSTRACT)/mrg_engine_slow.lib \
                   $(TOP_ABSTRACT)/mrg_engine_fast.lib $(TOP_ABSTRACT)/mrg_engine_typical.lib
TOP_SETUP       := flow/tolima_mrg/config.mk flow/tolima_mrg/sources.mk flow/common/asap7.mk
TOP_PLAN        := $(foreach script,plan outline pins macros tapcell pdn pins_clear,flow/tolima_mrg/$(script).tcl) \
                   flow/tolima_mrg/pin_order.csv flow/common/pin_order.tcl
TOP_PLACE       := flow/tolima_mrg/route.mk flow/common/scan_stitch.tcl flow/common/place_port_buffers.tcl \
                   flow/common/port_buffers.tcl
TOP_CTS         := flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/tolima_mrg/clock_trunk.tcl \
                   flow/common/cts_repair.tcl \
                   flow/common/clock_balance.tcl flow/common/clock_gate_clone.tcl \
                   $(TOP_ABSTRACT)/mrg_engine_clock_latency.txt

TOP_GRT         := flow/tolima_mrg/pre_route.tcl flow/tolima_mrg/fastroute.tcl flow/common/pre_route.tcl \
                   flow/common/remove_dangling.tcl flow/common/buffer_scan_enable.tcl

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/tolima_mrg/config.mk \
           WORK_HOME=$(TOP_WORK) \
           FLOW_VARIANT=$(TOP_VARIANT) \
           ENGINE_ABSTRACT=$(TOP_ABSTRACT) \
           DONT_USE_CELLS="$(ASAP7_DONT_USE)"

top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_REPORTS)/3_5_timing.rpt $(TOP_REPORTS)/3_5_strips.rpt $(TOP_WORK)/place.png

# Stages rerun when their inputs' content changes, not their dates
# Synthesis needs the partition's pins, not its timing, so a view written from
# a later stage of the partition leaves the top's netlist and placement alone.
$(TOP_WORK)/stamps/synth: content-stamps $(TOP_ABSTRACT)/mrg_engine.lef
	scripts/content_stamp.sh $@ $(TOP_ABSTRACT)/mrg_engine.lef $(TOP_RTL) $(TOP_CONSTRAINTS) $(TOP_SETUP)

$(TOP_WORK)/stamps/floorplan: content-stamps
	scripts/content_stamp.sh $@ $(TOP_PLAN) flow/common/scan_replace.tcl

$(TOP_WORK)/stamps/place: content-stamps
	scripts/content_stamp.sh $@ $(TOP_PLACE)

$(TOP_WORK)/stamps/grt: content-stamps
	scripts/content_stamp.sh $@ $(TOP_GRT)

$(TOP_WORK)/stamps/cts: content-stamps $(TOP_ABSTRACT)/mrg_engine_clock_latency.txt
	scripts/content_stamp.sh $@ $(TOP_CTS)

# Synthesis against the partition's abstract views
$(TOP_RESULTS)/1_synth.odb: $(PLATFORM_STAMP) $(TOP_WORK)/stamps/synth | $(TOP_VIEWS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

# Outline, pins, partitions, memories, scan flops and power grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/stamps/floorplan
	$(TOP_ORFS) do-floorplan

# Global placement, repair at both corners and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/stamps/place
	$(TOP_ORFS) do-place

# Clock tree and trunk, routing and GDS
.PHONY: top-cts top-grt top-route top-final
top-cts:   $(TOP_RESULTS)/4_cts.odb
top-grt:   $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# The tree stage, then its repair in a session of its own
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/stamps/cts
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/stamps/grt
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

# The GDS takes the partition after its timing ECO, whose LEF is the same
TOP_ENGINE_GDS ?= $(BUILD)/mrg_engine/results/asap7/mrg_engine/eco/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_ENGINE_GDS) $(dir $(TOP_ENGINE_GDS))mrg_engine.lef
	cmp $(TOP_ABSTRACT)/mrg_engine.lef $(dir $(TOP_ENGINE_GDS))mrg_engine.lef
	$(TOP_ORFS) ENGINE_GDS=$(TOP_ENGINE_GDS) do-gds

# Timing ECO on the routed top, finished as a variant of its own. The typical
# corner takes the partition's typical view. The round reads the flow's own
# extraction, whose names keep the escaped '/' of the gated clocks' tree nets;
# sign-off's extraction leaves them bare, and OpenROAD then finds no
# parasitics for 688 drivers of those trees (run R18).
TOP_ECO_VARIANT ?= eco
TOP_ECO := $(TOP_WORK)/results/asap7/tolima_mrg/$(TOP_ECO_VARIANT)

# The round times the top against the partition that its GDS takes.
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) \
               ENGINE_ABSTRACT=$(patsubst %/,%,$(dir $(TOP_ENGINE_GDS)))

# Margins of 10 ps: at 20 ps, 421 hold ends of R18 at FF would take delay
# cells, against 39 at 10. Hold into the partitions' pins takes 15 ps: run
# R22's flat timing read -1.1 ps at FF on paths that the top's session had
# met at 10 ps through the partition's fast view (42 ends of R22 short of
# 15 ps). Ports without a buffer get one. Only the nets that the round edits,
# and those that the route's faults name, are routed again: the partition
# pins' notches (0.072 um) give the router its access there, where runs R24
# to R26 had to route every net again. The core ports keep 50 ps of setup
# and 70 ps of hold in this session, because flat timing's port budgets take
# a reference 34 ps later at SS and 61 ps later at FF than this session's
# (run R35), plus the 10 ps margin. Paths from the partitions' outputs keep
# 40 ps of setup: flat timing read 28.2 ps less than this session on the
# worst of them (run R40), plus the 10 ps margin.
TOP_ECO_MARGINS = HOLD_SLACK_MARGIN=10 ECO_BLOCK_HOLD_MARGIN=15 SETUP_SLACK_MARGIN=10 NUM_CORES=7 \
  ECO_PORT_SETUP_MARGIN=50 ECO_PORT_HOLD_MARGIN=70 ECO_BLOCK_SETUP_MARGIN=40 \
  ECO_REROUTE_ALL=0 ECO_DRC_REPORT_STEP=5 \
  ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L 'ECO_PORT_BUFFER_PORTS=scan_out*' \
  'ECO_CLOCK_BUFFERS=BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L'
TOP_ECO_SETTINGS = $(TOP_ECO_MARGINS) ECO_FAULT_REPORT=$(TOP_REPORTS)/5_route_drc.rpt
TOP_ECO_TYPICAL  = 'ECO_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIB) $$(ENGINE_ABSTRACT)/mrg_engine_typical.lib'

.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.gds

$(TOP_WORK)/stamps/eco: content-stamps
	scripts/content_stamp.sh $@ flow/common/eco.tcl flow/common/port_buffers.tcl

# The variant keeps the synthesized netlist that the routed top came from,
# which sign-off compares with the layout.
$(TOP_ECO)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/stamps/eco
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO)/1_2_yosys.v
	ECO_INPUT=$< $(TOP_ECO_ORFS) $(TOP_ECO_SETTINGS) $(TOP_ECO_TYPICAL) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco

# Faults that the round's route kept are mended on its routed database
# (flow/common/route_fix.tcl): the nets round each fault are routed again.
# The round's own database stays as 5_route_eco.odb.
TOP_ECO_FAULTS = $(TOP_WORK)/reports/asap7/tolima_mrg/$(TOP_ECO_VARIANT)/5_eco_drc.rpt

$(TOP_WORK)/stamps/fix: content-stamps
	scripts/content_stamp.sh $@ flow/common/route_fix.tcl

$(TOP_ECO)/5_route_fixed.txt: $(TOP_ECO)/5_route.odb $(TOP_WORK)/stamps/fix
	rm -f $@
	test -f $(TOP_ECO_FAULTS)
	if grep -q 'violation type' $(TOP_ECO_FAULTS); then \
	  cp $(TOP_ECO)/5_route.odb $(TOP_ECO)/5_route_eco.odb; \
	  cp $(TOP_ECO)/5_route.sdc $(TOP_ECO)/5_route_eco.sdc; \
	  FIX_INPUT=$(TOP_ECO)/5_route_eco.odb FIX_REPORT=$(TOP_ECO_FAULTS) ECO_DRC_REPORT_STEP=5 NUM_CORES=7 \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_fix.tcl RUN_LOG_NAME_STEM=5_fix; \
	  echo "faults of the round mended by route_fix.tcl" > $@; \
	else \
	  echo "the round's route left no fault" > $@; \
	fi

# Last changes by hand on the routed top (flow/tolima_mrg/patch.tcl), each
# checked against the layout that it was written for. The route fix's
# database stays as 5_route_fix.odb, which the patch reads. The patch writes
# 5_route.odb, the name that the finish step reads and the route fix's rule
# also names, so the marks of the route fix are renewed after it: make would
# otherwise take the patched database for a new input of the route fix.
$(TOP_ECO)/5_route_fix.odb: $(TOP_ECO)/5_route_fixed.txt
	cp $(TOP_ECO)/5_route.odb $@
	cp $(TOP_ECO)/5_route.sdc $(TOP_ECO)/5_route_fix.sdc

$(TOP_WORK)/stamps/patch: content-stamps
	scripts/content_stamp.sh $@ flow/tolima_mrg/patch.tcl

$(TOP_ECO)/5_route_patched.txt: $(TOP_ECO)/5_route_fix.odb $(TOP_WORK)/stamps/patch
	rm -f $@
	PATCH_INPUT=$(TOP_ECO)/5_route_fix.odb ECO_DRC_REPORT_STEP=5 NUM_CORES=7 \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tolima_mrg/patch.tcl RUN_LOG_NAME_STEM=5_patch
	touch $(TOP_ECO)/5_route_fixed.txt $(TOP_ECO)/5_route_fix.odb
	echo "patched by flow/tolima_mrg/patch.tcl" > $@

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/5_route_patched.txt
	$(TOP_ECO_ORFS) do-finish

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(TOP_ENGINE_GDS) $(dir $(TOP_ENGINE_GDS))mrg_engine.lef
	cmp $(TOP_ABSTRACT)/mrg_engine.lef $(dir $(TOP_ENGINE_GDS))mrg_engine.lef
	rm -f $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_1_merged.gds
	$(TOP_ECO_ORFS) do-gds

# A second timing round on the patched top, finished as a variant of its own
# (eco2), which is the top that sign-off and hand-off take. The patch's route
# moved the clock arrivals of some of the dispatcher's word registers, and
# two of their shift paths then missed hold by 2.2 ps at FF (run R43). The
# round keeps the first round's margins. It routes again what it edits and
# the nets with a non-default rule, and reads no earlier fault report, since
# the patched route has none.
TOP_FINAL_VARIANT ?= eco2
TOP_FINAL := $(TOP_WORK)/results/asap7/tolima_mrg/$(TOP_FINAL_VARIANT)
TOP_FINAL_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) \
                 ENGINE_ABSTRACT=$(patsubst %/,%,$(dir $(TOP_ENGINE_GDS)))

.PHONY: top-eco2
top-eco2: $(TOP_FINAL)/6_final.gds

$(TOP_FINAL)/5_route.odb: $(TOP_ECO)/6_final.odb $(TOP_WORK)/stamps/eco
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_FINAL)/1_2_yosys.v
	ECO_INPUT=$< $(TOP_FINAL_ORFS) $(TOP_ECO_MARGINS) $(TOP_ECO_TYPICAL) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco

$(TOP_FINAL)/6_final.odb: $(TOP_FINAL)/5_route.odb
	$(TOP_FINAL_ORFS) do-finish

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(TOP_ENGINE_GDS) $(dir $(TOP_ENGINE_GDS))mrg_engine.lef
	cmp $(TOP_ABSTRACT)/mrg_engine.lef $(dir $(TOP_ENGINE_GDS))mrg_engine.lef
	rm -f $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_1_merged.gds
	$(TOP_FINAL_ORFS) do-gds

$(TOP_REPORTS)/3_5_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/common/report_timing.tcl
	REPORT_ODB=$< TIMING_REPORT=$@ $(TOP_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_5_timing

$(TOP_REPORTS)/3_5_strips.rpt: $(TOP_RESULTS)/3_place.odb flow/tolima_mrg/report_strips.tcl
	STRIPS_ODB=$< STRIPS_REPORT=$@ CONGESTION_PICTURE=$(TOP_WORK)/west_congestion.png $(TOP_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/tolima_mrg/report_strips.tcl RUN_LOG_NAME_STEM=3_5_strips

$(TOP_WORK)/place.png: $(TOP_RESULTS)/3_place.odb flow/common/save_picture.tcl
	PICTURE_ODB=$< PICTURE=$@ $(TOP_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl RUN_LOG_NAME_STEM=3_5_picture

# Views of the whole block, one corner a session
TOP_VIEW = VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
           VIEW_SDC=$(CURDIR)/constraints/tolima_mrg_func.sdc VIEW_DIR=$(TOP_RESULTS) VIEW_NAME=tolima_mrg

$(TOP_RESULTS)/tolima_mrg_slow.lib $(TOP_RESULTS)/tolima_mrg.lef: $(TOP_RESULTS)/6_final.odb flow/common/abstract.tcl
	VIEW_CORNER=slow $(TOP_VIEW) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow

$(TOP_RESULTS)/tolima_mrg_fast.lib: $(TOP_RESULTS)/6_final.odb flow/common/abstract.tcl
	VIEW_CORNER=fast $(TOP_VIEW) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast

# The typical view reads the kit's typical cells with ADDITIONAL_LIBS, which
# the top's settings fill with the partition's slow view, so the typical
# corner's targets name the partition's typical view in its place.
TOP_TYPICAL_LIBS = 'ADDITIONAL_LIBS=$$(MEMORY_LIB) $$(ENGINE_ABSTRACT)/mrg_engine_typical.lib'

$(TOP_RESULTS)/tolima_mrg_typical.lib: $(TOP_RESULTS)/6_final.odb flow/common/abstract.tcl
	VIEW_CORNER=typical $(TOP_VIEW) \
	  $(TOP_ORFS) $(TOP_TYPICAL_LIBS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical

# Views of the final block (the second round's), one corner a session
TOP_ECO_VIEW = VIEW_ODB=$(TOP_FINAL)/6_final.odb VIEW_SPEF=$(TOP_FINAL)/6_final.spef \
               VIEW_SDC=$(CURDIR)/constraints/tolima_mrg_func.sdc VIEW_DIR=$(TOP_FINAL) VIEW_NAME=tolima_mrg

.PHONY: top-eco-views
top-eco-views: $(TOP_FINAL)/tolima_mrg_slow.lib $(TOP_FINAL)/tolima_mrg_fast.lib $(TOP_FINAL)/tolima_mrg_typical.lib

$(TOP_FINAL)/tolima_mrg_slow.lib $(TOP_FINAL)/tolima_mrg.lef: $(TOP_FINAL)/6_final.gds flow/common/abstract.tcl
	VIEW_CORNER=slow $(TOP_ECO_VIEW) \
	  $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow

$(TOP_FINAL)/tolima_mrg_fast.lib: $(TOP_FINAL)/6_final.gds flow/common/abstract.tcl
	VIEW_CORNER=fast $(TOP_ECO_VIEW) \
	  $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast

$(TOP_FINAL)/tolima_mrg_typical.lib: $(TOP_FINAL)/6_final.gds flow/common/abstract.tcl
	VIEW_CORNER=typical $(TOP_ECO_VIEW) \
	  $(TOP_FINAL_ORFS) $(TOP_TYPICAL_LIBS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical
