# ============================================================================
# macro_place.tcl : stream buffer memories in mirrored pairs, south edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set site_width  [expr { [$site getWidth]  / double($dbu) }]
set row_height  [expr { [$site getHeight] / double($dbu) }]
set core_left   [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

# Memories by query
set memories [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  if { ![regexp {(u_[ab]_(keys|values))[./]u_sram_(low|high)[./]u_macro$} [$inst getName] \
         -> buffer kind half] } {
    utl::error FLW 911 "macro_place: unexpected memory [$inst getName]"
  }
  dict set memories $buffer $half $inst
}
foreach buffer {u_a_keys u_b_keys u_a_values u_b_values} {
  foreach half {low high} {
    if { ![dict exists $memories $buffer $half] } {
      utl::error FLW 912 "macro_place: no $half memory in $buffer"
    }
  }
}

# Row geometry, in sites from the core's west edge
set master        [[dict get $memories u_a_keys low] getMaster]
set memory_width  [expr { [$master getWidth]  / double($dbu) }]
set memory_height [expr { [$master getHeight] / double($dbu) }]
set west_margin   100
set pair_pitch    439
set pair_step     749
set row_y         [expr { $core_bottom + 4 * $row_height }]
set mouth_top     [expr { $row_y + $memory_height + 3.0 }]

# Tapcell cuts rows by these halos, so 3.6 um at each side empties the pin channel.
set halo_side     [expr { round(3.6 * $dbu) }]
set halo_end      [expr { round(1.08 * $dbu) }]

# The pin channel is 439 sites less one memory, 6.986 um. Pairs stand back to back 0.02 um
# apart, since a narrower gap than the grid pitch leaves M2 rails the grid cannot reach.

# Place pairs west to east
set pair 0
foreach buffer {u_a_keys u_b_keys u_a_values u_b_values} {
  set west_sites [expr { $west_margin + $pair * $pair_step }]
  set west_x     [expr { $core_left + $west_sites * $site_width }]
  set east_x     [expr { $core_left + ($west_sites + $pair_pitch) * $site_width }]

  set west_memory [dict get $memories $buffer low]
  set east_memory [dict get $memories $buffer high]

  place_macro -macro_name [$west_memory getName] -location [list $west_x $row_y] \
    -orientation MY -exact
  place_macro -macro_name [$east_memory getName] -location [list $east_x $row_y] \
    -orientation R0 -exact

  # Keep-out and channel
  foreach memory [list $west_memory $east_memory] {
    $memory setPlacementStatus LOCKED
    odb::dbBox_create $memory $halo_side $halo_end $halo_side $halo_end
  }

  # Soft, so the taps in the rows above the channel stay legal
  set channel [odb::dbBlockage_create $block \
    [expr { round(($west_x + $memory_width) * $dbu) }] [$core yMin] \
    [expr { round($east_x * $dbu) }]                   [expr { round($mouth_top * $dbu) }]]
  $channel setSoft

  incr pair
}

utl::info FLW 913 "macro_place: 8 memories placed at y $row_y"
