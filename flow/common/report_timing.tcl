# ============================================================================
# report_timing.tcl : placed timing at the slow corner alone
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {REPORT_ODB TIMING_REPORT SDC_FILE SLOW_LIB_FILES} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 931 "report_timing: $name is not set"
  }
}

# Slow corner only, as sign-off reads one corner a session
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT).tmp
file delete $report
set commands {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_design_area}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1}
  {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1}
}
foreach command $commands {
  tee -file $report -append $command
}
file rename -force $report $::env(TIMING_REPORT)
