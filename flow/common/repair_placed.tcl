# ============================================================================
# repair_placed.tcl : setup repair on the placed, buffered netlist
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
