# ============================================================================
# clock_trunk.tcl : partition clock trunk and balance of the top's tree
# ============================================================================

# The tree builder has clocked the top's own registers and memories. Here the
# partitions' clock pins, held out by cts_pre.tcl, get a trunk of their own up
# the west strip, split in two at each level so every partition sees the same
# number of stages and the same wire. The top's tree then gets delay stages at
# its root until its registers are clocked with the partitions' registers,
# whose internal latency comes from the routed partition.

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set db          [ord::get_db]
set root_bterm  [$block findBTerm clk]
set root_net    [$root_bterm getNet]

set ::trunk_master      [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::trunk_leaf_master [$db findMaster $::env(CLOCK_TRUNK_LEAF_BUFFER)]
set delay_master        [$db findMaster BUFx4_ASAP7_75t_L]
set ::trunk_count       0
set ::trunk_nets        {}

proc trunk_buffer { master x y input_net } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set name  "clock_trunk_$::trunk_count"
  incr ::trunk_count

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

set trunk_pins {}
foreach held $::cts_held_pins {
  lassign $held inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { [[$inst getMaster] getName] ni $::env(CLOCK_TRUNK_MASTERS) } {
    continue
  }
  if { $net_name != [$root_net getName] } {
    utl::error FLW 951 "clock_trunk: $inst_name/$pin_name was on $net_name, not on the clock port"
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend trunk_pins [list $iterm [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]]
}
if { [llength $trunk_pins] == 0 } {
  utl::error FLW 952 "clock_trunk: no partition clock pin"
}
set trunk_pins [lsort -real -index 2 $trunk_pins]

# Trunk column a few microns west of the partitions' pins
set pin_x   [lindex $trunk_pins 0 1]
set trunk_x [expr { $pin_x - $::env(CLOCK_TRUNK_OFFSET) }]

# ----------------------------------------------------------------------------
# Split points
# ----------------------------------------------------------------------------

# A group's split point lies midway between its two halves' split points, so
# the wire from it to either half is the same. With the partitions on one
# pitch every pin then sees the same wire from the centre.
proc trunk_tap { pins } {
  if { [llength $pins] == 1 } {
    return [lindex $pins 0 2]
  }
  set half [expr { [llength $pins] / 2 }]
  set low  [trunk_tap [lrange $pins 0 [expr { $half - 1 }]]]
  set high [trunk_tap [lrange $pins $half end]]
  return [expr { ($low + $high) / 2.0 }]
}

# ----------------------------------------------------------------------------
# Spine from the port to the centre
# ----------------------------------------------------------------------------

set port_y       [expr { [[$root_bterm getBBox] yMax] / double($dbu) }]
set centre_y     [trunk_tap $trunk_pins]
set spine_stages [expr { int(ceil(($centre_y - $port_y) / $::env(CLOCK_TRUNK_SPAN))) }]

set spine_root [trunk_buffer $::trunk_master $trunk_x [expr { $port_y + 2.0 }] $root_net]
set spine_head [$spine_root findITerm A]
set spine_net  [output_net $spine_root]
lappend ::trunk_nets $spine_net
for { set stage 1 } { $stage <= $spine_stages } { incr stage } {
  set y [expr { $port_y + ($centre_y - $port_y) * $stage / $spine_stages }]
  set spine_net [output_net [trunk_buffer $::trunk_master $trunk_x $y $spine_net]]
  lappend ::trunk_nets $spine_net
}

# ----------------------------------------------------------------------------
# Binary split to the pins
# ----------------------------------------------------------------------------

# Each pin gets a leaf buffer of its own at its height, so that the long
# wires of the trunk drive buffer inputs only. The nets into the partitions'
# pins stay short and keep the default rule at those small pins.
proc trunk_split { pins input_net x } {
  if { [llength $pins] == 1 } {
    lassign [lindex $pins 0] iterm pin_x pin_y
    set leaf [trunk_buffer $::trunk_leaf_master $x $pin_y $input_net]
    $iterm connect [output_net $leaf]
    return
  }
  set half [expr { [llength $pins] / 2 }]
  foreach group [list [lrange $pins 0 [expr { $half - 1 }]] [lrange $pins $half end]] {
    if { [llength $group] == 1 } {
      trunk_split $group $input_net $x
      continue
    }
    set branch [trunk_buffer $::trunk_leaf_master $x [trunk_tap $group] $input_net]
    lappend ::trunk_nets [output_net $branch]
    trunk_split $group [output_net $branch] $x
  }
}
trunk_split $trunk_pins $spine_net $trunk_x

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# Triple width and double spacing between the trunk's buffers, on the clock's
# own layers only (CLOCK_WIRE_LAYERS); the other routing layers keep their
# default width and spacing in the rule. The deck forbids an even multiple of
# the minimum width on M6 and M7 (24 markers of M6.W.3 and M7.W.3 on run
# R35's doubled trunk), so the width is three times the minimum. With the
# rule doubled on every layer (create_ndr -width *2), the router's last 42
# faults on run R33's trial were all RECTONLY on M4 and M5, where the trunk's
# double-width wires drop to its buffers' pins. A rule without the lower
# layers stopped the global route's parasitic estimate (signal 11 in
# layerRC), so every routing layer has one.
if { [$block findNonDefaultRule clock_trunk] == "NULL" } {
  set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
  set tech       [ord::get_db_tech]
  foreach name $::env(CLOCK_WIRE_LAYERS) {
    if { [$tech findLayer $name] == "NULL" } {
      utl::error FLW 1405 "clock_trunk: no layer $name in CLOCK_WIRE_LAYERS"
    }
  }
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set clock_layer [expr { [$layer getName] in $::env(CLOCK_WIRE_LAYERS) }]
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $layer_rule setWidth   [expr { ($clock_layer ? 3 : 1) * [$layer getWidth] }]
    $layer_rule setSpacing [expr { ($clock_layer ? 2 : 1) * [$layer getSpacing] }]
  }
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $::trunk_nets {
  $net setNonDefaultRule $trunk_rule
}

# Stages from the port and wire from the centre to a pin, along the trunk
proc trunk_path { iterm centre_net } {
  set wire   0
  set stages 0
  set below  1
  lassign [$iterm getAvgXY] found x y
  while { 1 } {
    set net    [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" || ![string match "clock_trunk_*" [[$driver getInst] getName]] } {
      break
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { $below } {
      set wire [expr { $wire + abs($x - $driver_x) + abs($y - $driver_y) }]
    }
    if { $net == $centre_net } {
      set below 0
    }
    incr stages
    set x $driver_x
    set y $driver_y
    set iterm [[$driver getInst] findITerm A]
  }
  return [list $stages [expr { $wire / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

foreach pin $trunk_pins {
  set iterm [lindex $pin 0]
  lassign [trunk_path $iterm $spine_net] stages wire
  utl::info FLW 957 [format "clock_trunk: %s/%s, %d stages from the port, %.1f um of wire from the centre" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $stages $wire]
}
utl::info FLW 958 "clock_trunk: $::trunk_count buffers, [llength $::trunk_nets] nets with the rule clock_trunk"

# ----------------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------------

# A leaf in the west strip can run along it: the dispatcher's job registers
# spanned 132 um on one BUFx24 and met 103 ps of clock slew at SS. A leaf
# whose sinks span more than CLOCK_LEAF_SPAN is cut at its median along the
# longer side, and a copy of its driver takes the second half. Only leaves
# that drive registers alone are cut.
proc leaf_split { net count } {
  set block  [ord::get_db_block]
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match "SDF*" [[[$iterm getInst] getMaster] getName]] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    } else {
      return {}
    }
  }
  if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $sinks] < 2 } {
    return {}
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { max($width, $height) <= $::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron] } {
    return {}
  }
  set axis   [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr { [llength $sorted] / 2 }]
  set groups [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]

  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$count"]
  set clone_net [odb::dbNet_create $block "[$net getName]_split_$count"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach entry [lindex $groups 1] {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $clone_net
  }
  foreach inst [list $driver $clone] group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr { $sum_x + [lindex $entry 1] }]
      set sum_y [expr { $sum_y + [lindex $entry 2] }]
    }
    $inst setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $inst setPlacementStatus PLACED
  }
  return [list $net $clone_net]
}

set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" } {
    lappend leaves $net
  }
}
set split_count 0
while { [llength $leaves] > 0 } {
  set next {}
  foreach net $leaves {
    set halves [leaf_split $net $split_count]
    if { [llength $halves] > 0 } {
      incr split_count
      lappend next {*}$halves
    }
  }
  set leaves $next
}
utl::info FLW 955 "clock_trunk: $split_count leaves split to span at most $::env(CLOCK_LEAF_SPAN) um"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The partition's own latency, measured on its routed database at SS
set latency_file [open $::env(ENGINE_CLOCK_LATENCY) r]
lassign [split [string trim [read $latency_file]]] partition_min partition_max
close $latency_file

proc sink_window { pins } {
  set low  1e30
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  return [list $low $high]
}

proc top_sinks { } {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
    }
  }
  foreach held $::cts_held_pins {
    lassign $held inst_name pin_name net_name
    if { $net_name == "clk" && [[[[ord::get_db_block] findInst $inst_name] getMaster] getName] ni $::env(CLOCK_TRUNK_MASTERS) } {
      lappend sinks [get_pins "$inst_name/$pin_name"]
    }
  }
  return $sinks
}

proc clk_domain_sinks { sinks } {
  set kept {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if { [lsearch -exact [lmap clock $clocks { get_name $clock }] clk] >= 0 } {
      lappend kept $pin
    }
  }
  return $kept
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_pins [lmap pin $trunk_pins { get_pins "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]" }]
set top_pins       [clk_domain_sinks [top_sinks]]

foreach pin $partition_pins {
  utl::info FLW 959 [format "clock_trunk: %s at %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
lassign [sink_window $partition_pins] pin_low pin_high
set partition_centre [expr { ($pin_low + $pin_high) / 2.0 + ($partition_min + $partition_max) / 2.0 }]
lassign [sink_window $top_pins] top_low top_high
set top_extra 0.0
if { [info exists ::env(CLOCK_TRUNK_TOP_EXTRA)] } {
  set top_extra $::env(CLOCK_TRUNK_TOP_EXTRA)
}
set top_low    [expr { $top_low + $top_extra }]
set top_high   [expr { $top_high + $top_extra }]
set top_centre [expr { ($top_low + $top_high) / 2.0 }]
utl::info FLW 953 [format "clock_trunk: partition pins %.1f to %.1f ps, partition registers about %.1f ps, top registers %.1f to %.1f ps" \
  $pin_low $pin_high $partition_centre $top_low $top_high]

# Delay stages at the root of whichever side is early
set early_loads {}
if { $top_centre < $partition_centre } {
  foreach iterm [$root_net getITerms] {
    if { [$iterm getInst] != $spine_root } {
      lappend early_loads $iterm
    }
  }
  set side top
} else {
  set early_loads [list $spine_head]
  set side partition
}

set delay_x [expr { [[$root_bterm getBBox] xMin] / double($dbu) }]
set delay_y [expr { $port_y + 4.0 }]
set stages  0

# How far the early side is ahead of the late one: positive while it is early
proc trunk_lead { side partition_centre top_centre } {
  if { $side == "top" } {
    return [expr { $partition_centre - $top_centre }]
  }
  return [expr { $top_centre - $partition_centre }]
}

# Stages are added while the early side is still early by more than the
# tolerance. A stage that takes it past the late side is kept only if it
# leaves a smaller gap than the one before it; a loop on the gap's size alone
# went on past the crossing to its stage cap when no stage could land within
# the tolerance (40 stages and top registers at 1,409 ps in the first try).
proc trunk_window { } {
  upvar partition_pins partition_pins top_pins top_pins partition_min partition_min partition_max partition_max
  upvar partition_centre partition_centre top_centre top_centre pin_low pin_low pin_high pin_high top_low top_low top_high top_high
  estimate_parasitics -placement
  lassign [sink_window $partition_pins] pin_low pin_high
  set partition_centre [expr { ($pin_low + $pin_high) / 2.0 + ($partition_min + $partition_max) / 2.0 }]
  lassign [sink_window $top_pins] top_low top_high
  # CLOCK_TRUNK_TOP_EXTRA (ps) is what routing adds to the top's registers
  # beyond what it adds to the partitions' (route.mk); the figures printed
  # for the top include it
  upvar top_extra top_extra
  set top_low  [expr { $top_low + $top_extra }]
  set top_high [expr { $top_high + $top_extra }]
  set top_centre [expr { ($top_low + $top_high) / 2.0 }]
}

while { 1 } {
  set lead [trunk_lead $side $partition_centre $top_centre]
  if { $lead < $::env(CLOCK_TRUNK_TOLERANCE) || $stages >= 40 } {
    break
  }
  # Each new stage goes in at the root, ahead of the ones before it
  set stage [trunk_buffer $delay_master $delay_x $delay_y $root_net]
  foreach iterm $early_loads {
    $iterm disconnect
    $iterm connect [output_net $stage]
  }
  set early_loads [list [$stage findITerm A]]
  set delay_y [expr { $delay_y + 1.0 }]
  incr stages

  trunk_window
  set new_lead [trunk_lead $side $partition_centre $top_centre]
  utl::info FLW 956 [format "clock_trunk: stage %d, lead of the %s side %.1f -> %.1f ps" $stages $side $lead $new_lead]
  if { $new_lead < 0 } {
    if { -$new_lead > $lead } {
      # Undo the stage that overshot by more than the gap it closed
      set input_net [[$stage findITerm A] getNet]
      set stage_net [output_net $stage]
      foreach iterm [$stage_net getITerms] {
        if { [$iterm getInst] != $stage } {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      incr stages -1
      trunk_window
    }
    break
  }
}
utl::info FLW 954 [format "clock_trunk: %d delay stages on the %s side, partition registers about %.1f ps, top registers %.1f to %.1f ps" \
  $stages $side $partition_centre $top_low $top_high]

# ----------------------------------------------------------------------------
# Delay cells for hold
# ----------------------------------------------------------------------------

# The west inputs have 0 ps of minimum input delay and registers clocked
# after the mean arrival, so each needs tens of ps of hold delay. With buffers
# alone the repair added 8,449 cells to the west strip and global routing
# overflowed. The kit's delay cells give the same delay with fewer cells.
unset_dont_use [get_lib_cells */HB*xp67*]
