# ============================================================================
# buffer_scan_enable.tcl : buffer tree on the scan enable
# ============================================================================

# The functional constraints hold scan_en at 0, so the repair steps leave its
# net alone, and it reaches every scan flop and clock gate as one net. With
# the case analysis lifted for a moment, repair_design buffers it to the
# Liberty limits that sign-off's electrical check reads in both modes.
set scan_enable [get_ports -quiet scan_en]
if { [llength $scan_enable] == 0 } {
  utl::error FLW 991 "buffer_scan_enable: no scan_en port"
}

# The chain ends' port buffers are kept for the placer and freed here, since a
# chain can end far from its port, and repair_design stops (RSZ-3006) when it
# must buffer ahead of a kept cell.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "scan_out_buffer_*" [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend port_buffers $inst
  }
}

unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 $scan_enable

foreach inst $port_buffers {
  $inst setDoNotTouch 1
}

detailed_placement
global_connect

set loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
utl::info FLW 992 "buffer_scan_enable: scan_en drives $loads pins after buffering"
