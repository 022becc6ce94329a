# ============================================================================
# route_fix.tcl : router faults left by a route, mended on the routed database
# ============================================================================

# The router can end a route with a few faults that it kept for tens of
# passes, such as a short at a partition pin. This stage loads the routed
# database (FIX_INPUT, with its .sdc beside it), removes the wires of every
# net that the fault report (FIX_REPORT) names and of every net on a cell
# within FIX_RADIUS um (3 unless set) of a fault, and of the nets with a
# non-default rule, and routes the design again. No cell is added, moved or
# resized. The result is the variant's 5_route.odb, which the finish step
# takes.

source $::env(SCRIPTS_DIR)/load.tcl

set start_time [clock seconds]
set results    $::env(RESULTS_DIR)
foreach name {5_route.tmp.odb 5_route.tmp.sdc} {
  file delete -force $results/$name
}

foreach name {FIX_INPUT FIX_REPORT} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 1201 "route_fix: $name is not set"
  }
}
set input     [file normalize $::env(FIX_INPUT)]
set input_sdc [file rootname $input].sdc
set report    [file normalize $::env(FIX_REPORT)]
foreach path [list $input $input_sdc $report] {
  if { ![file exists $path] } {
    utl::error FLW 1202 "route_fix: $path does not exist"
  }
}
set radius 3.0
if { [env_var_exists_and_non_empty FIX_RADIUS] } {
  set radius $::env(FIX_RADIUS)
}

# load_design reads from RESULTS_DIR, which is pointed at the input's folder for the load.
set ::env(RESULTS_DIR) [file dirname $input]
load_design [file tail $input] [file tail $input_sdc]
set ::env(RESULTS_DIR) $results

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fix_unroute { net } {
  if { $net == "NULL" || [$net isSpecial] } {
    return 0
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault is a 'violation type' line, a 'srcs' line and a 'bbox' line in
# microns. A fault whose box cannot be read stops the stage.
set stream [open $report]
set text   [read $stream]
close $stream
set faults {}
foreach chunk [lrange [regexp -all -inline -indices {violation type:} $text] 0 end] {
  lappend faults [lindex $chunk 0]
}
set boxes {}
set names {}
for { set i 0 } { $i < [llength $faults] } { incr i } {
  set from [lindex $faults $i]
  set to   [expr { $i + 1 < [llength $faults] ? [lindex $faults [expr { $i + 1 }]] - 1 : [string length $text] }]
  set entry [string range $text $from $to]
  if { ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
           $entry match x0 y0 x1 y1 layer] } {
    utl::error FLW 1203 "route_fix: a fault in [file tail $report] has no box: [string trim $entry]"
  }
  lappend boxes [list $x0 $y0 $x1 $y1 $layer]
  foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
    lappend names $name
  }
}
if { [llength $boxes] == 0 } {
  utl::error FLW 1204 "route_fix: [file tail $report] names no fault"
}
utl::info FLW 1205 "route_fix: [llength $boxes] faults in [file tail $report]"

set cleared 0
foreach name [lsort -unique $names] {
  if { $name == "VDD" || $name == "VSS" } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1206 "route_fix: net $name of [file tail $report] is not in the design"
  }
  incr cleared [fix_unroute $net]
}

set reach [expr { round($radius * $dbu) }]
set near  0
foreach box $boxes {
  lassign $box x0 y0 x1 y1 layer
  set bx0 [expr { round($x0 * $dbu) - $reach }]
  set by0 [expr { round($y0 * $dbu) - $reach }]
  set bx1 [expr { round($x1 * $dbu) + $reach }]
  set by1 [expr { round($y1 * $dbu) + $reach }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set ibox [$inst getBBox]
    if { [$ibox xMax] < $bx0 || [$ibox xMin] > $bx1 || [$ibox yMax] < $by0 || [$ibox yMin] > $by1 } {
      continue
    }
    incr near
    foreach iterm [$inst getITerms] {
      incr cleared [fix_unroute [$iterm getNet]]
    }
  }
}
utl::info FLW 1207 "route_fix: [llength [lsort -unique $names]] nets named, $near cells within\
  $radius um of a fault, wires of $cleared nets removed"

# Nets with a non-default rule (the clock tree's roots) are routed again
# unless FIX_REROUTE_NDR=0: loaded with their wires, run R22's database read
# 119 of its 224 faults after the stage's second pass on them (run R28), as
# the ECO's rounds on run R21 did (flow/common/eco.tcl, ECO_REROUTE_NDR).
if { ![env_var_exists_and_non_empty FIX_REROUTE_NDR] || $::env(FIX_REROUTE_NDR) } {
  set ruled 0
  set ruled_cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getNonDefaultRule] != "NULL" } {
      incr ruled
      incr ruled_cleared [fix_unroute $net]
    }
  }
  utl::info FLW 1211 "route_fix: $ruled nets with a non-default rule, wires of $ruled_cleared removed"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

remove_fillers

set route_args [list -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt \
                  -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args ECO_DRC_REPORT_STEP -drc_report_iter_step 1
lappend route_args -verbose 1

detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/5_fix_antennas.log]
if { ![design_is_routed] } {
  utl::error FLW 1208 "route_fix: nets are left unrouted"
}
utl::info FLW 1209 "route_fix: $violations violations, $antennas antenna nets"

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

write_db  $results/5_route.tmp.odb
write_sdc -no_timestamp $results/5_route.tmp.sdc
file rename -force $results/5_route.tmp.odb $results/5_route.odb
file rename -force $results/5_route.tmp.sdc $results/5_route.sdc
utl::info FLW 1210 "route_fix: done in [expr { [clock seconds] - $start_time }] s"
