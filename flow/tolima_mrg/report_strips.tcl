# ============================================================================
# report_strips.tcl : strip use, channels and west congestion map
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] plan.tcl]

foreach name {STRIPS_ODB STRIPS_REPORT CONGESTION_PICTURE} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 991 "report_strips: $name is not set"
  }
}

read_db $::env(STRIPS_ODB)
plan_geometry
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strip use
# ----------------------------------------------------------------------------

# Cell and memory area with its lower left corner inside a box, taps left out.
proc area_inside { x0 y0 x1 y1 } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getName] == $::plan(engine_master) } continue
    if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } continue
    set box [$inst getBBox]
    set x   [plan_microns [$box xMin]]
    set y   [plan_microns [$box yMin]]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set area [expr { $area + [plan_microns [$master getWidth]] * [plan_microns [$master getHeight]] }]
    }
  }
  return $area
}

set height      [expr { $plan(core_y1) - $plan(core_y0) }]
set west_area   [expr { $plan(west) * $height }]
set east_area   [expr { $plan(east) * $height }]
set west_used   [area_inside $plan(core_x0) $plan(core_y0) $plan(engine_x0) $plan(core_y1)]
set east_used   [area_inside $plan(engine_x1) $plan(core_y0) $plan(core_x1) $plan(core_y1)]

set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $plan(engine_master) } {
    set box [$inst getBBox]
    lappend engines [list [$box yMin] [$box yMax]]
  }
}
set engines [lsort -integer -index 0 $engines]

set report $::env(STRIPS_REPORT).tmp
set lines [list \
  [format "%-12s %8s %10s %10s %6s" Region "Width" "Area" "Used" "Use"] \
  [format "%-12s %8.3f %10.1f %10.1f %5.1f%%" "West strip" $plan(west) $west_area $west_used \
    [expr { 100.0 * $west_used / $west_area }]] \
  [format "%-12s %8.3f %10.1f %10.1f %5.1f%%" "East strip" $plan(east) $east_area $east_used \
    [expr { 100.0 * $east_used / $east_area }]] \
  [format "%-12s %8s %10.1f %10.1f %5.1f%%" "Both strips" "" [expr { $west_area + $east_area }] \
    [expr { $west_used + $east_used }] \
    [expr { 100.0 * ($west_used + $east_used) / ($west_area + $east_area) }]]]
for { set p 0 } { $p < 3 } { incr p } {
  set gap [plan_microns [expr { [lindex $engines [expr { $p + 1 }] 0] - [lindex $engines $p 1] }]]
  lappend lines [format "%-12s %8.3f" "Channel $p" $gap]
}
set file [open $report w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

# ----------------------------------------------------------------------------
# West congestion map
# ----------------------------------------------------------------------------

# Global route for the map only, and the database is not written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose

# Display controls act only inside the GUI, which runs headless here.
set die_height [plan_microns [[$block getDieArea] yMax]]
set area       [list 0 0 [expr { $plan(engine_x0) + 4.0 }] $die_height]
gui::show [list apply {{area picture} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 0.1 -area $area $picture
}} $area $::env(CONGESTION_PICTURE)] false
if { ![file exists $::env(CONGESTION_PICTURE)] } {
  utl::error FLW 992 "report_strips: no congestion picture written"
}

file rename -force $report $::env(STRIPS_REPORT)
