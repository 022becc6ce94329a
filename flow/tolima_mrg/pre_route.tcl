# ============================================================================
# pre_route.tcl : top clean-up, scan enable tree and routing capacity
# ============================================================================

source [file join [file dirname [info script]] .. common pre_route.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
