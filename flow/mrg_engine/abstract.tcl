# ============================================================================
# abstract.tcl : one corner's timing view and the partition LEF
# ============================================================================

# One corner a session, because with both loaded the fast view takes the slow
# clock-to-output and hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(VIEW_CORNER)
set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

set ::abstract_view 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Before the tree the clock is ideal, so the view carries no tree delay
set_ideal_network [get_ports clk]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mrg_engine_$corner $::env(VIEW_DIR)/mrg_engine_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mrg_engine.lef
}
