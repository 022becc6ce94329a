# ============================================================================
# pins.tcl : top pins at their partitions' heights
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# Shared with the procedures below
global engine die_width pin_depth used placed

plan_geometry
set block  [ord::get_db_block]
set die    [$block getDieArea]
set engine [plan_master $plan(engine_master)]
set memory [plan_master $plan(memory_master)]

set die_width  [plan_microns [$die xMax]]
set die_height [plan_microns [$die yMax]]
set middle     [expr { $die_height / 2.0 }]
set pin_depth  0.3

# ----------------------------------------------------------------------------
# Track allocation
# ----------------------------------------------------------------------------

# Pins keep one free track between them on a layer, so each has room for a via.
set used [dict create]

proc tracks { layer_name axis } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { $grid == "NULL" } {
    utl::error FLW 981 "pins: no tracks on $layer_name"
  }
  set coordinates [expr { $axis == "y" ? [$grid getGridY] : [$grid getGridX] }]
  return [lmap value $coordinates { plan_microns $value }]
}

# Nearest free track to want on one of layers, outside the blocked spans of each layer.
proc take_track { layers axis want blocked } {
  global used track_cache
  set best ""
  foreach layer $layers {
    if { ![info exists track_cache($layer,$axis)] } {
      set track_cache($layer,$axis) [tracks $layer $axis]
    }
    set grid  $track_cache($layer,$axis)
    set count [llength $grid]
    set pitch [expr { [lindex $grid 1] - [lindex $grid 0] }]
    set start [expr { max(0, min($count - 1, round(($want - [lindex $grid 0]) / $pitch))) }]
    for { set step 0 } { $step < $count } { incr step } {
      set found ""
      foreach index [list [expr { $start + $step }] [expr { $start - $step }]] {
        if { $index < 1 || $index >= $count - 1 } continue
        if { [dict exists $used $layer,[expr { $index - 1 }]] || [dict exists $used $layer,$index] ||
             [dict exists $used $layer,[expr { $index + 1 }]] } continue
        set position [lindex $grid $index]
        set inside 0
        foreach span [dict get $blocked $layer] {
          lassign $span low high
          if { $position >= $low && $position <= $high } { set inside 1 }
        }
        if { $inside } continue
        set found $index
        break
      }
      if { $found != "" } break
    }
    if { $found == "" } continue
    set distance [expr { abs([lindex $grid $found] - $want) }]
    if { $best == "" || $distance < [lindex $best 2] } {
      set best [list $layer $found $distance [lindex $grid $found]]
    }
  }
  if { $best == "" } {
    utl::error FLW 982 "pins: no free track on $layers near $want"
  }
  dict set used [lindex $best 0],[lindex $best 1] 1
  return [list [lindex $best 0] [lindex $best 3]]
}

# Centre of a partition pin, in die coordinates, for partition p.
proc engine_pin_y { p pin } {
  global engine
  set mterm [$engine findMTerm $pin]
  if { $mterm == "NULL" } {
    utl::error FLW 983 "pins: $::plan(engine_master) has no pin $pin"
  }
  set box [$mterm getBBox]
  lassign [plan_engine_origin $p] x0 y0
  return [expr { $y0 + [plan_microns [expr { [$box yMin] + [$box yMax] }]] / 2.0 }]
}

# ----------------------------------------------------------------------------
# Wanted positions
# ----------------------------------------------------------------------------

# Each port faces the partition pin that its register or buffer feeds.
set west_wants {}
set east_wants {}
for { set p 0 } { $p < 4 } { incr p } {
  foreach side {a b} {
    for { set bit 0 } { $bit < 128 } { incr bit } {
      lappend west_wants ${side}_in_data\[[expr { 128 * $p + $bit }]\] \
        [engine_pin_y $p ${side}_wr_data\[$bit\]]
    }
    for { set bit 0 } { $bit < 2 } { incr bit } {
      lappend west_wants ${side}_in_elem_valid\[[expr { 2 * $p + $bit }]\] \
        [engine_pin_y $p ${side}_wr_elem_valid\[$bit\]]
    }
    lappend west_wants ${side}_in_last\[$p\]  [engine_pin_y $p ${side}_wr_last]
    lappend west_wants ${side}_in_ready\[$p\] [engine_pin_y $p ${side}_wr_credit]
  }
  for { set bit 0 } { $bit < 256 } { incr bit } {
    lappend east_wants out_data\[[expr { 256 * $p + $bit }]\] [engine_pin_y $p out_data\[$bit\]]
  }
  for { set bit 0 } { $bit < 4 } { incr bit } {
    lappend east_wants out_elem_valid\[[expr { 4 * $p + $bit }]\] \
      [engine_pin_y $p out_elem_valid\[$bit\]]
  }
  lappend east_wants out_last\[$p\] [engine_pin_y $p out_last]
}

# Beat controls fan out to all four partitions
foreach name {a_in_valid b_in_valid a_in_sample b_in_sample} {
  lappend west_wants $name $middle
}
foreach name {out_valid out_ready} {
  lappend east_wants $name $middle
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# M4 stops short of the sample memories, whose obstruction covers M4, and the
# west pins there come in on M6 over them.
set memory_spans {}
for { set index 0 } { $index < 4 } { incr index } {
  lassign [plan_memory_origin $index] x0 y0
  lappend memory_spans [list [expr { $y0 - 0.3 }] \
    [expr { $y0 + [plan_microns [$memory getHeight]] + 0.3 }]]
}

set placed [dict create]

proc place_edge { wants edge blocked } {
  global die_width pin_depth placed
  set order [lsort -real -stride 2 -index 1 $wants]
  foreach { name want } $order {
    lassign [take_track {M4 M6} y $want $blocked] layer y
    set width [expr { $layer == "M4" ? 0.024 : 0.032 }]
    set x [expr { $edge == "west" ? $pin_depth / 2.0 : $die_width - $pin_depth / 2.0 }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $pin_depth $width] -force_to_die_boundary
    dict set placed $name 1
  }
}

place_edge $west_wants west [dict create M4 $memory_spans M6 {}]
place_edge $east_wants east [dict create M4 {} M6 {}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The clock enters at the middle of the west strip, the ring to its west, and
# reset and scan to its east.
set ring_pins  [list ring_clk ring_rst_n ring_in_valid]
for { set bit 0 } { $bit < 8 } { incr bit } { lappend ring_pins ring_in_data\[$bit\] }
lappend ring_pins ring_out_valid
for { set bit 0 } { $bit < 8 } { incr bit } { lappend ring_pins ring_out_data\[$bit\] }

set core_pins [list rst_n scan_en]
for { set bit 0 } { $bit < 19 } { incr bit } { lappend core_pins scan_in\[$bit\] }
for { set bit 0 } { $bit < 19 } { incr bit } { lappend core_pins scan_out\[$bit\] }

set strip_x0   [expr { $plan(core_x0) + 1.0 }]
set strip_x1   [expr { $plan(engine_x0) - 1.0 }]
set clock_x    [expr { ($strip_x0 + $strip_x1) / 2.0 }]
set south_wants [list clk $clock_x]

set step  [expr { ($clock_x - 1.0 - $strip_x0) / ([llength $ring_pins] - 1) }]
set index 0
foreach name $ring_pins {
  lappend south_wants $name [expr { $strip_x0 + $index * $step }]
  incr index
}

set step  [expr { ($strip_x1 - $clock_x - 1.0) / ([llength $core_pins] - 1) }]
set index 0
foreach name $core_pins {
  lappend south_wants $name [expr { $clock_x + 1.0 + $index * $step }]
  incr index
}

foreach { name want } $south_wants {
  lassign [take_track {M5 M7} x $want [dict create M5 {} M7 {}]] layer x
  set width [expr { $layer == "M5" ? 0.024 : 0.032 }]
  place_pin -pin_name $name -layer $layer -location [list $x [expr { $pin_depth / 2.0 }]] \
    -pin_size [list $width $pin_depth] -force_to_die_boundary
  dict set placed $name 1
}

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  if { ![dict exists $placed [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 984 "pins: [llength $missing] ports without a place, [lrange $missing 0 4]"
}
utl::info FLW 985 "pins: [dict size $placed] ports placed on the west, east and south edges"
