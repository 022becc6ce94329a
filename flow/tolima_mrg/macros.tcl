# ============================================================================
# macros.tcl : partitions, sample memories, halos and channel blockages
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

plan_geometry
set block [ord::get_db_block]

proc to_dbu { value } {
  return [expr { round($value * [plan_dbu]) }]
}

# Halo widths west, south, east, north
proc set_halo { inst west south east north } {
  odb::dbBox_create $inst [to_dbu $west] [to_dbu $south] [to_dbu $east] [to_dbu $north]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set engines  [dict create]
set memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if { $master == $plan(engine_master) } {
    if { ![regexp {^u_engine_([0-3])$} $name -> p] } {
      utl::error FLW 971 "macros: unexpected partition $name"
    }
    dict set engines $p $inst
  } elseif { $master == $plan(memory_master) } {
    if { ![regexp {^u_sample_([ab])[./]u_sram_fields(01|23)[./]u_macro$} $name -> side fields] } {
      utl::error FLW 972 "macros: unexpected memory $name"
    }
    dict set memories $side$fields $inst
  }
}
if { [dict size $engines] != 4 || [dict size $memories] != 4 } {
  utl::error FLW 973 "macros: [dict size $engines] partitions and [dict size $memories] memories, not 4 and 4"
}

# ----------------------------------------------------------------------------
# Partitions, south to north
# ----------------------------------------------------------------------------

set half_channel [expr { $plan(channel) / 2.0 }]
for { set p 0 } { $p < 4 } { incr p } {
  set inst [dict get $engines $p]
  place_macro -macro_name [$inst getName] -location [plan_engine_origin $p] -orientation R0
  $inst setPlacementStatus FIRM
  set_halo $inst $plan(engine_halo) $half_channel $plan(engine_halo) $half_channel
}

# ----------------------------------------------------------------------------
# Sample memories against the west edge
# ----------------------------------------------------------------------------

# Mirrored so that the pins, on the master's west edge, face the strip's logic column.
# The halo is the same on both sides, since odb mirrors it with the memory.
set index 0
foreach key {a01 a23 b01 b23} {
  set inst [dict get $memories $key]
  place_macro -macro_name [$inst getName] -location [plan_memory_origin $index] -orientation MY
  $inst setPlacementStatus FIRM
  set_halo $inst $plan(memory_halo) $plan(memory_gap) $plan(memory_halo) $plan(memory_gap)
  incr index
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Channels carry power only, so no standard cell may land between partitions.
for { set p 0 } { $p < 3 } { incr p } {
  set below [[dict get $engines $p] getBBox]
  set above [[dict get $engines [expr { $p + 1 }]] getBBox]
  odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]
  utl::info FLW 974 [format "macros: channel %d blocked, %.3f um wide" $p \
    [plan_microns [expr { [$above yMin] - [$below yMax] }]]]
}

utl::info FLW 975 "macros: 4 partitions and 4 sample memories fixed"
