# ============================================================================
# eco.tcl : one timing ECO round on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set start_time [clock seconds]

# A failed round must leave no result behind for the finish step
set results $::env(RESULTS_DIR)
foreach name {5_route.odb 5_route.sdc 5_route.tmp.odb 5_route.tmp.sdc} {
  file delete -force $results/$name
}

foreach name {ECO_INPUT PROJECT_SDC CORNERS RCX_RULES TC_NLDM_LIB_FILES HOLD_SLACK_MARGIN} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 1001 "eco: $name is not set"
  }
}
set input      [file normalize $::env(ECO_INPUT)]
set input_sdc  [file rootname $input].sdc
set input_spef [file rootname $input].spef
foreach path [list $input $input_sdc $input_spef $::env(PROJECT_SDC)] {
  if { ![file exists $path] } {
    utl::error FLW 1002 "eco: $path does not exist"
  }
}

# ----------------------------------------------------------------------------
# Step summaries
# ----------------------------------------------------------------------------

# Worst setup/hold slack of each corner, in ps
proc eco_slack { } {
  set fields {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend fields [format "%s %.1f/%.1f" $corner $setup $hold]
  }
  return [join $fields ", "]
}

proc eco_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells added and resized since a call of eco_masters
proc eco_changes { before } {
  set added   0
  set resized 0
  dict for {name master} [eco_masters] {
    if { ![dict exists $before $name] } {
      incr added
    } elseif { [dict get $before $name] != $master } {
      incr resized
    }
  }
  return "$added added, $resized resized"
}

proc eco_step { id step before slack } {
  utl::info FLW $id "eco: $step, [eco_changes $before], worst setup/hold $slack -> [eco_slack]"
}

# ----------------------------------------------------------------------------
# Design, corners and constraints
# ----------------------------------------------------------------------------

# Sign-off limits clock slew at the typical corner, so it is loaded as a
# corner of its own.
if { [lsearch -exact $::env(CORNERS) typical] < 0 } {
  set ::env(CORNERS) [concat $::env(CORNERS) typical]
}
# ECO_TYPICAL_LIB_FILES replaces the default where ADDITIONAL_LIBS hold
# another corner's views of a block.
set ::env(TYPICAL_LIB_FILES) [env_var_or_empty ECO_TYPICAL_LIB_FILES]
if { $::env(TYPICAL_LIB_FILES) == "" } {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) [env_var_or_empty ADDITIONAL_LIBS]]
}

# load_design reads from RESULTS_DIR, which is pointed at the input's folder for the load.
set ::env(RESULTS_DIR) [file dirname $input]
load_design [file tail $input] [file tail $input_sdc]
set ::env(RESULTS_DIR) $results

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The finish step's extraction of the input is read, into every corner
# because read_spef without -corner fills one corner only. Extraction in
# this session would come before detailed routing, which then loses pins
# (DRT-0206).
# ECO_SPEF_DIR names a folder of sign-off's own extraction (SS.spef, FF.spef,
# TT.spef), which the round then repairs against in place of the flow's.
set corner_spef [dict create slow SS fast FF typical TT]
foreach corner $::env(CORNERS) {
  set spef $input_spef
  if { [env_var_exists_and_non_empty ECO_SPEF_DIR] } {
    if { ![dict exists $corner_spef $corner] } {
      utl::error FLW 1024 "eco: no sign-off extraction is named for corner $corner"
    }
    set spef [file join $::env(ECO_SPEF_DIR) [dict get $corner_spef $corner].spef]
    if { ![file exists $spef] } {
      utl::error FLW 1025 "eco: $spef does not exist"
    }
  }
  utl::info FLW 1026 "eco: corner $corner reads [file tail [file dirname $spef]]/[file tail $spef]"
  read_spef -corner $corner $spef
}

# Drivers without parasitics are counted: the gated trees' net names hold a
# '/', which sign-off's extraction leaves bare, and OpenROAD then finds no
# parasitics for those nets (688 drivers of run R18's top, against the
# 328 unloaded clkload cells with the flow's own extraction).
set annotation_log ""
tee -quiet -variable annotation_log report_parasitic_annotation
if { ![regexp {Found (\d+) unannotated drivers} $annotation_log match unannotated] } {
  utl::error FLW 1032 "eco: report_parasitic_annotation gave no count"
}
utl::info FLW 1033 "eco: $unannotated drivers without parasitics after the extraction is read"

# The constraints' port budgets take the register nearest the mean clock
# arrival when they are read, so they are read once the extraction is in.
# Read ahead of it (as up to commit a9d9f6f), they took a register whose
# arrival at FF was 30.8 ps before the mean that sign-off's FF session takes
# (run R18's ECO): hold into u_engine_1/out_ready then read -6.8 ps at FF in a
# new session, and +2.0 ps with the extraction read first.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set slack_input [eco_slack]
utl::info FLW 1003 "eco: [file tail $input] loaded, worst setup/hold $slack_input"

# Edited nets are estimated from their global routes, the rest keep the extraction.
est::set_parasitics_src detailed_routing

# ----------------------------------------------------------------------------
# Incremental start
# ----------------------------------------------------------------------------

remove_fillers

proc eco_place_key { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Masters, places and connections at the start of an edit window
proc eco_snapshot { } {
  set ::eco_placement   [dict create]
  set ::eco_connections [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_placement [$inst getName] [eco_place_key $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set ::eco_connections [$net getName] [eco_net_pins $net]
    }
  }
}

# The next name PREFIX_N, with its net NAME_out or NAME_in, that the design
# does not hold yet. A later round on a database that an earlier round
# edited would otherwise take the earlier round's names, and dbInst_create
# returns NULL for a name in use.
proc eco_free_name { prefix counter } {
  upvar #0 $counter count
  set block [ord::get_db_block]
  while { 1 } {
    set name "${prefix}_$count"
    incr count
    if { [$block findInst $name] == "NULL" && [$block findNet "${name}_out"] == "NULL"
         && [$block findNet "${name}_in"] == "NULL" } {
      return $name
    }
  }
}

proc eco_unroute { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Legalizes new and resized cells with every other cell locked, then removes
# the wires of nets whose pins changed or moved.
proc eco_settle { window } {
  set block [ord::get_db_block]
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  set locked  {}
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::eco_placement $name] && [dict get $::eco_placement $name] == [eco_place_key $inst] } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set changed $name 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $changed $name] || [dict get $::eco_placement $name] != [eco_place_key $inst] } {
      dict set changed $name 1
    }
  }
  utl::info FLW 1016 "eco: window $window, [dict size $changed] new or resized cells legalized,\
    [llength $locked] held in place"

  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name    [$net getName]
    set touched [expr { ![dict exists $::eco_connections $name]
                        || [dict get $::eco_connections $name] != [eco_net_pins $net] }]
    foreach iterm [$net getITerms] {
      if { [dict exists $changed [[$iterm getInst] getName]] } {
        set touched 1
      }
    }
    if { $touched } {
      incr unrouted [eco_unroute $net]
    }
  }
  set pending 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
      incr pending
    }
  }
  utl::info FLW 1017 "eco: window $window, $unrouted edited nets unrouted, $pending nets to route"
}

# ----------------------------------------------------------------------------
# First window: clock slew, electrical and timing repair
# ----------------------------------------------------------------------------

# On a routed block the incremental start leaves the router without global
# routes, and the resizer's buffer trees fail (RSZ-0074). grt::have_routes
# loads the guides saved with the database as those routes.
eco_snapshot
global_route -start_incremental
if { ![grt::have_routes] } {
  utl::error FLW 1004 "eco: the database holds no routing guides"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# ECO_PORT_BUFFER names the master that buffers the signal ports that match
# ECO_PORT_BUFFER_PORTS and have no buffer (port_buffers.tcl).
if { [env_var_exists_and_non_empty ECO_PORT_BUFFER] } {
  source [file join [file dirname [info script]] port_buffers.tcl]
  set before [eco_masters]
  set slack  [eco_slack]
  buffer_bare_ports $::env(ECO_PORT_BUFFER) $::env(ECO_PORT_BUFFER_PORTS)
  move_port_buffers $::env(ECO_PORT_BUFFER_PORTS)
  eco_step 1028 "port buffers" $before $slack
}

# ----------------------------------------------------------------------------
# Clock slew at the typical corner
# ----------------------------------------------------------------------------

set slew_limit 50
if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  set slew_limit $::env(ECO_CLOCK_SLEW)
}

# Tree buffers in ascending strength, the tree's own flavor
set ladder [env_var_or_empty ECO_CLOCK_BUFFERS]
if { $ladder == "" } {
  set ladder [env_var_or_empty CTS_BUF_LIST]
}

proc eco_clock_slew { pin } {
  set scenes [list [sta::find_scene typical]]
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
    }
  }
  return $slew
}

# Clock nets with a register clock pin above the limit, and the worst slew
proc eco_slow_clocks { limit } {
  set nets  {}
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew  [eco_clock_slew $pin]
    set worst [expr { max($worst, $slew) }]
    if { $slew > $limit } {
      lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName]
    }
  }
  return [list [lsort -unique $nets] $worst]
}

set before [eco_masters]
set slack  [eco_slack]
lassign [eco_slow_clocks $slew_limit] slow_nets slew_input
set upsized 0
while { [llength $slow_nets] > 0 } {
  if { [llength $ladder] == 0 } {
    utl::error FLW 1005 "eco: clock slew over $slew_limit ps and no clock buffer list\
      (ECO_CLOCK_BUFFERS or CTS_BUF_LIST)"
  }
  set progress 0
  foreach name $slow_nets {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set rank -1
    if { $driver != "" } {
      set rank [lsearch -exact $ladder [[$driver getMaster] getName]]
    }
    if { $rank < 0 || $rank == [llength $ladder] - 1 } {
      continue
    }
    set larger [lindex $ladder [expr { $rank + 1 }]]
    if { ![replace_cell [$driver getName] $larger] } {
      utl::error FLW 1006 "eco: [$driver getName] cannot take $larger"
    }
    incr upsized
    set progress 1
  }
  if { !$progress } {
    break
  }
  lassign [eco_slow_clocks $slew_limit] slow_nets
}
# A leaf whose driver is already the largest is split: a copy of the driver,
# placed among them, takes the sinks farther from it.
proc eco_split_clock { name } {
  set block [ord::get_db_block]
  set net   [$block findNet $name]
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $sinks] < 2 } {
    return 0
  }
  lassign [$driver getLocation] x0 y0
  set ranked {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend ranked [list $sink [expr { abs($x - $x0) + abs($y - $y0) }] $x $y]
  }
  set far [lrange [lsort -real -index 1 $ranked] [expr { [llength $ranked] / 2 }] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr { $sum_x + [lindex $entry 2] }]
    set sum_y [expr { $sum_y + [lindex $entry 3] }]
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  $clone setLocation [expr { round($sum_x / [llength $far]) }] [expr { round($sum_y / [llength $far]) }]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block "${name}_split"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach entry $far {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $clone_net
  }
  return 1
}

set split 0
if { ![env_var_exists_and_non_empty ECO_CLOCK_SPLIT] || $::env(ECO_CLOCK_SPLIT) } {
  foreach name $slow_nets {
    incr split [eco_split_clock $name]
  }
}
lassign [eco_slow_clocks $slew_limit] slow_nets slew_output
utl::info FLW 1007 [format "eco: %d clock drivers upsized, %d leaves split, register clock slew\
  %.1f -> %.1f ps at typical (limit %s ps)" $upsized $split $slew_input $slew_output $slew_limit]
eco_step 1008 "clock slew" $before $slack
if { [llength $slow_nets] > 0 } {
  utl::warn FLW 1009 "eco: clock slew still over the limit on [join $slow_nets]"
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

set before [eco_masters]
set slack  [eco_slack]
repair_design_helper
eco_step 1010 "repair_design" $before $slack

set before [eco_masters]
set slack  [eco_slack]
repair_timing_helper -setup
eco_step 1011 "repair_timing -setup" $before $slack

set before [eco_masters]
set slack  [eco_slack]
repair_timing_helper -hold
eco_step 1012 "repair_timing -hold" $before $slack


eco_settle 1
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_1.rpt

# ----------------------------------------------------------------------------
# Second window: delay cells
# ----------------------------------------------------------------------------

# Nets that the hold repair created are unknown to the incremental router
# within the same window (GRT-0013 on insert_buffer), so the delay cells go
# into a window of their own.
eco_snapshot
global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold endpoints left within the margin
# ----------------------------------------------------------------------------

# repair_timing -hold can leave endpoints short of the margin (RSZ-0064). Each
# gets a delay cell ahead of its pin, which is taken out again where it
# costs setup.
set hold_cell [env_var_or_empty ECO_HOLD_CELL]
if { $hold_cell == "" } {
  set hold_cell HB1xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)
}
if { [get_lib_cells -quiet */$hold_cell] == {} } {
  utl::error FLW 1013 "eco: no delay cell $hold_cell"
}
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set setup_margin 0
if { [env_var_exists_and_non_empty SETUP_SLACK_MARGIN] } {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}

# ECO_BLOCK_HOLD_MARGIN (ps) is the margin at the input pins of hard blocks,
# where the top times hold through the block's fast view: run R22's own flat
# timing read -1.1 ps at partition 3's write-stage input registers, whose
# paths the top's session had met at its 10 ps margin.
set block_hold_margin [env_var_or_empty ECO_BLOCK_HOLD_MARGIN]
if { $block_hold_margin == "" } {
  set block_hold_margin $::env(HOLD_SLACK_MARGIN)
}

proc eco_short_holds { margin } {
  set block_margin $::block_hold_margin
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr { max($margin, $block_margin) }] \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set limit $margin
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      set limit $block_margin
    }
    if { [get_property $path slack] < $limit } {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# Each round puts one more delay cell ahead of every endpoint still short. The
# cells are made in the database directly, since insert_buffer on a net that
# the hold repair created stops the incremental router (GRT-0013).
proc eco_delay_cell { pin_name master } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net   [$iterm getNet]
  set name  [eco_free_name eco_hold ::eco_hold_count]
  set cell [odb::dbInst_create $block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  # A block's origin is its corner, so a cell for a block pin stands at the pin.
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $found } {
      set x [expr { round($pin_x) }]
      set y [expr { round($pin_y) }]
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  return $cell
}

proc eco_remove_delay_cell { cell pin_name } {
  set iterm  [sta::sta_to_db_pin [get_pins $pin_name]]
  set net    [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

set ::eco_hold_count 0
set hold_master [[ord::get_db] findMaster $hold_cell]
set before   [eco_masters]
set slack    [eco_slack]
set inserted 0
set refused  {}
set rounds   4
set short    [eco_short_holds $hold_margin]
for { set round 0 } { [llength $short] > 0 && $round < $rounds } { incr round } {
  foreach name $short {
    if { [lsearch -exact $refused $name] >= 0 } {
      continue
    }
    set cell [eco_delay_cell $name $hold_master]
    if { [get_property [get_pins $name] slack_max] < $setup_margin } {
      eco_remove_delay_cell $cell $name
      lappend refused $name
    } else {
      incr inserted
    }
  }
  set short [eco_short_holds $hold_margin]
}
utl::info FLW 1014 "eco: $inserted $hold_cell ahead of hold endpoints,\
  [llength $short] still short of $hold_margin ps ($block_hold_margin ps at block pins)"
eco_step 1015 "hold endpoints" $before $slack


# ----------------------------------------------------------------------------
# Port margins
# ----------------------------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival. This
# session sees only the top's own registers, while flat timing averages over
# the partitions' registers too, which arrive later. On run R35 flat timing
# put the mean at 395.8 ps at SS and 282.3 ps at FF, 34 and 61 ps after the
# register that this session took, and missed setup from a_in_valid by
# 16.5 ps and hold to a_in_ready[0] by 2.6 ps, which this session met. Paths
# from the inputs are held to ECO_PORT_SETUP_MARGIN by upsizing their cells,
# and the outputs to ECO_PORT_HOLD_MARGIN of hold by delay cells ahead of the
# port.
proc eco_end { name } {
  set port [get_ports -quiet $name]
  if { $port != {} } {
    return $port
  }
  return [get_pins $name]
}

proc eco_path_slack { delay args } {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Larger drives of a cell's own function and flavor, in ascending order
proc eco_larger_masters { master } {
  if { ![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> function drive fast flavor] } {
    return {}
  }
  set ranked {}
  foreach cell [get_lib_cells -quiet */${function}x*_$flavor] {
    set name [get_name $cell]
    if { [regexp {^[A-Za-z0-9]+x([0-9]+)(f?)_ASAP7} $name -> other other_fast] } {
      set rank [expr { $other * 2 + ($other_fast eq "f") }]
      if { $rank > $drive * 2 + ($fast eq "f") } {
        lappend ranked [list $name $rank]
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 -unique $ranked] { lindex $entry 0 }]
}

# With no pins given the paths from the inputs are taken, else the paths
# through the pins.
proc eco_port_setup { margin hold_margin {through {}} } {
  if { [llength $through] == 0 } {
    set path_args [list -from [all_inputs]]
  } else {
    set path_args [list -through $through]
  }
  set upsized 0
  set ends {}
  foreach path [find_timing_paths -path_delay max {*}$path_args -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end [lsort -unique $ends] {
    for { set round 0 } { $round < 4 } { incr round } {
      set path [lindex [find_timing_paths -path_delay max {*}$path_args -to [eco_end $end] \
                          -group_path_count 1 -endpoint_path_count 1] 0]
      if { $path == "" || [get_property $path slack] >= $margin } {
        break
      }
      set drivers {}
      foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set name [get_full_name $pin]
        if { [get_property $pin direction] == "output" && [get_ports -quiet $name] == {} } {
          lappend drivers $name
        }
      }
      set progress 0
      foreach name $drivers {
        set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
        set old  [[$inst getMaster] getName]
        set larger [lindex [eco_larger_masters $old] 0]
        if { $larger == "" || [[$inst getMaster] isBlock] } {
          continue
        }
        set setup_before [eco_path_slack max -to [eco_end $end]]
        set hold_before  [eco_path_slack min -through [get_pins $name]]
        replace_cell [$inst getName] $larger
        set setup_after [eco_path_slack max -to [eco_end $end]]
        set hold_after  [eco_path_slack min -through [get_pins $name]]
        if { $setup_after > $setup_before + 0.5 && ($hold_after >= $hold_margin || $hold_after >= $hold_before) } {
          incr upsized
          set progress 1
        } else {
          replace_cell [$inst getName] $old
        }
      }
      if { !$progress } {
        break
      }
    }
  }
  return $upsized
}

# A delay cell takes the port's net, and the port's driver and other loads
# move to a net of their own, so the port keeps its net's name.
proc eco_port_delay_cell { port master } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set name  [eco_free_name eco_port_hold ::eco_port_count]
  set cell  [odb::dbInst_create $block $master $name]
  set box   [$bterm getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_in"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$cell findITerm A] connect $inner
  [$cell findITerm Y] connect $net
  return $cell
}

proc eco_remove_port_delay_cell { cell } {
  set inner [[$cell findITerm A] getNet]
  set net   [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  foreach iterm [$inner getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $inner
}

proc eco_port_hold { margin setup_margin master } {
  set added 0
  set refused {}
  for { set round 0 } { $round < 4 } { incr round } {
    set ports {}
    foreach path [find_timing_paths -path_delay min -to [all_outputs] -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $path endpoint]]
      if { [lsearch -exact $refused $port] < 0 } {
        lappend ports $port
      }
    }
    if { [llength $ports] == 0 } {
      break
    }
    foreach port [lsort -unique $ports] {
      set cell [eco_port_delay_cell $port $master]
      if { [eco_path_slack max -to [get_ports $port]] < $setup_margin } {
        eco_remove_port_delay_cell $cell
        lappend refused $port
      } else {
        incr added
      }
    }
  }
  return [list $added [llength $refused]]
}

foreach corner $::env(CORNERS) {
  utl::info FLW 1037 [format "eco: mean clk arrival over the top's registers %.1f ps at %s" \
    [mean_clock_arrival clk $corner] $corner]
}

set port_setup_margin [env_var_or_empty ECO_PORT_SETUP_MARGIN]
set port_hold_margin  [env_var_or_empty ECO_PORT_HOLD_MARGIN]
set ::eco_port_count 0
if { $port_setup_margin != "" || $port_hold_margin != "" } {
  set before [eco_masters]
  set slack  [eco_slack]
  set upsized 0
  set added   0
  set refused 0
  if { $port_setup_margin != "" } {
    set upsized [eco_port_setup $port_setup_margin $hold_margin]
  }
  if { $port_hold_margin != "" } {
    lassign [eco_port_hold $port_hold_margin $setup_margin $hold_master] added refused
  }
  utl::info FLW 1035 "eco: ports, $upsized cells upsized on input paths short of ${port_setup_margin} ps,\
    $added delay cells ahead of outputs short of ${port_hold_margin} ps of hold, $refused refused for setup"
  eco_step 1036 "port margins" $before $slack
}

# ECO_BLOCK_SETUP_MARGIN (ps) holds the paths from the hard blocks' outputs
# to a setup margin in the same way. This session times a partition through
# its view, whose output arrival flat timing places later: on run R40 flat
# timing read -6.6 ps at SS at the enables of the job clock gate's copies,
# from u_engine_3/status[0], where this session read +21.6 ps.
set block_setup_margin [env_var_or_empty ECO_BLOCK_SETUP_MARGIN]
if { $block_setup_margin != "" } {
  set before [eco_masters]
  set slack  [eco_slack]
  set block_outputs {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      lappend block_outputs $pin
    }
  }
  if { [llength $block_outputs] == 0 } {
    utl::error FLW 1038 "eco: ECO_BLOCK_SETUP_MARGIN is set but no hard block has an output pin"
  }
  set upsized [eco_port_setup $block_setup_margin $hold_margin $block_outputs]
  utl::info FLW 1039 "eco: block outputs, $upsized cells upsized on paths from [llength $block_outputs]\
    block output pins short of ${block_setup_margin} ps"
  eco_step 1040 "block output margins" $before $slack
}


eco_settle 2
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_2.rpt


# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                  -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# ECO_DRC_REPORT_STEP writes the router's fault report every so many passes,
# so that faults that stay can be placed while the route runs.
append_env_var route_args ECO_DRC_REPORT_STEP -drc_report_iter_step 1
lappend route_args -verbose 1

# With ECO_REROUTE_ALL=1 every signal net is routed again from its guides.
# On the partition the incremental route stopped three times on shift-enable
# pins without access point (DRT-1231), from 8 to 55 minutes in (run R15).
if { [env_var_exists_and_non_empty ECO_REROUTE_ALL] && $::env(ECO_REROUTE_ALL) } {
  set cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      incr cleared [eco_unroute $net]
    }
  }
  utl::info FLW 1027 "eco: wires of $cleared nets removed, every net is routed from its guides"
}

# Nets with a non-default rule (the clock tree's roots) keep no wire unless
# ECO_REROUTE_NDR=0: with their old wires loaded, the router read 234 of its
# 476 faults after the second pass on the 64 word clock roots of the
# dispatcher, mostly spacing to the rails on M1 and M2, and left about 424
# faults from its fifth pass on (runs R24 and R25). They are routed again
# from their guides, with their rule.
if { ![env_var_exists_and_non_empty ECO_REROUTE_NDR] || $::env(ECO_REROUTE_NDR) } {
  set cleared 0
  set ruled   0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getNonDefaultRule] != "NULL" } {
      incr ruled
      incr cleared [eco_unroute $net]
    }
  }
  utl::info FLW 1034 "eco: $ruled nets with a non-default rule, wires of $cleared removed"
}

# ECO_FAULT_REPORT names the input's router fault report (5_route_drc.rpt):
# the nets that its faults name are routed again from their guides.
if { [env_var_exists_and_non_empty ECO_FAULT_REPORT] } {
  set report_file $::env(ECO_FAULT_REPORT)
  if { ![file exists $report_file] } {
    utl::error FLW 1029 "eco: $report_file does not exist"
  }
  set stream [open $report_file]
  set fault_nets {}
  foreach line [split [read $stream] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend fault_nets $name
    }
  }
  close $stream
  set cleared 0
  foreach name [lsort -unique $fault_nets] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1030 "eco: net $name of $report_file is not in the design"
    }
    incr cleared [eco_unroute $net]
  }
  utl::info FLW 1031 "eco: [llength [lsort -unique $fault_nets]] nets named in [file tail $report_file],\
    wires of $cleared removed"
}

# The router can stop on a pin without access point (DRT-1231) of a net that
# was not edited. The nets on every pin of that cell and of the cells within
# ECO_BLOCKED_RADIUS um of it (2 um unless set) are unrouted as well, and the
# route is run again. A pin that stops it a second time widens the radius.
proc eco_unroute_around { iterm radius } {
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  set box   [$inst getBBox]
  set dbu   [$block getDbUnitsPerMicron]
  set r     [expr { round($radius * $dbu) }]
  set x0 [expr { [$box xMin] - $r }]
  set y0 [expr { [$box yMin] - $r }]
  set x1 [expr { [$box xMax] + $r }]
  set y1 [expr { [$box yMax] + $r }]
  set count 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } {
      continue
    }
    if { [[$other getMaster] isBlock] } {
      continue
    }
    foreach pin [$other getITerms] {
      set net [$pin getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        incr count [eco_unroute $net]
      }
    }
  }
  return $count
}

set radius 2.0
if { [env_var_exists_and_non_empty ECO_BLOCKED_RADIUS] } {
  set radius $::env(ECO_BLOCKED_RADIUS)
}
set blocked_before {}
for { set attempt 1 } { 1 } { incr attempt } {
  set route_log ""
  if { ![catch { tee -variable route_log [list detailed_route {*}$route_args] } failure] } {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  set count 0
  foreach {line pin} $blocked {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set reach $radius
    if { [lsearch -exact $blocked_before $pin] >= 0 } {
      set reach [expr { 3 * $radius }]
    }
    lappend blocked_before $pin
    incr count [eco_unroute_around $iterm $reach]
  }
  if { $count == 0 || $attempt == 4 } {
    utl::error FLW 1018 "eco: detailed_route failed: $failure"
  }
  utl::info FLW 1019 "eco: DRT-1231 on [expr { [llength $blocked] / 2 }] pins,\
    $count more nets unrouted around them, route again"
}

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
if { ![design_is_routed] } {
  utl::error FLW 1020 "eco: nets are left unrouted"
}
utl::info FLW 1021 "eco: detailed route in $attempt attempts, $violations violations,\
  $antennas antenna nets"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written ahead of the extraction, as the finish step does,
# and renamed once the round is through.
write_db  $results/5_route.tmp.odb
write_sdc -no_timestamp $results/5_route.tmp.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_eco.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco.spef
}
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 1022 "eco: worst setup/hold $slack_input -> [eco_slack] after extraction"

file rename -force $results/5_route.tmp.odb $results/5_route.odb
file rename -force $results/5_route.tmp.sdc $results/5_route.sdc
utl::info FLW 1023 "eco: round done in [expr { [clock seconds] - $start_time }] s"
