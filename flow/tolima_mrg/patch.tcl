# ============================================================================
# patch.tcl : the last changes to the routed top, made by hand
# ============================================================================

# Two changes to the top after its ECO round and route fix, each written for
# the layout of commit 32dd099 (run R42) and checked against it first, so that
# the stage stops on any other layout:
#
# 1. The clock leaf clkbuf_leaf_7_clk (BUFx8) drives ten clock gates over
#    39 fF of wire. The splitter's row gates and one key gate of u_sample_b
#    are the latest sinks of the block (433 to 443 ps at SS), and put the flat
#    clock skew 2.5 ps over its limit. The leaf takes the next buffer of the
#    tree's list (BUFx12f), which moves its sinks about 22 ps earlier, inside
#    the partitions' window (380 to 433 ps).
# 2. out_data[978] leaves the partition pin at its north-east corner, climbs
#    to M7 over the partition and comes down to M6 at x = 290.704 um, inside
#    the partition's M6 cover (a short that the flow's route, the ECO's route
#    and the route fix each kept). Its M7 column moves to the free track at
#    x = 291.024 um, east of the partition, with the M6 ends that join it.
#
# Then the resized buffer is legalized with every other cell held, the nets
# on moved cells lose their wires, and the router routes them. No other cell
# is added, moved or resized. The input is PATCH_INPUT (with its .sdc beside
# it); the result is the variant's 5_route.odb, which the finish step takes.

source $::env(SCRIPTS_DIR)/load.tcl

set start_time [clock seconds]
set results    $::env(RESULTS_DIR)
foreach name {5_route.tmp.odb 5_route.tmp.sdc} {
  file delete -force $results/$name
}

if { ![env_var_exists_and_non_empty PATCH_INPUT] } {
  utl::error FLW 1301 "patch: PATCH_INPUT is not set"
}
set input     [file normalize $::env(PATCH_INPUT)]
set input_sdc [file rootname $input].sdc
foreach path [list $input $input_sdc] {
  if { ![file exists $path] } {
    utl::error FLW 1302 "patch: $path does not exist"
  }
}

# load_design reads from RESULTS_DIR, which is pointed at the input's folder for the load.
set ::env(RESULTS_DIR) [file dirname $input]
load_design [file tail $input] [file tail $input_sdc]
set ::env(RESULTS_DIR) $results

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc patch_unroute { net } {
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

proc patch_place_key { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [patch_place_key $inst]
}
global_route -start_incremental
if { ![grt::have_routes] } {
  utl::error FLW 1303 "patch: the database holds no routing guides"
}

# ----------------------------------------------------------------------------
# 1. Clock leaf
# ----------------------------------------------------------------------------

set leaf     clkbuf_leaf_7_clk
set leaf_old BUFx8_ASAP7_75t_L
set leaf_new BUFx12f_ASAP7_75t_L
set inst [$block findInst $leaf]
if { $inst == "NULL" } {
  utl::error FLW 1304 "patch: $leaf is not in the design"
}
if { [[$inst getMaster] getName] != $leaf_old } {
  utl::error FLW 1305 "patch: $leaf is a [[$inst getMaster] getName], not the $leaf_old that the patch was written for"
}
replace_cell $leaf $leaf_new
utl::info FLW 1306 "patch: $leaf resized from $leaf_old to $leaf_new"

# ----------------------------------------------------------------------------
# 2. out_data[978]
# ----------------------------------------------------------------------------

# The wire is decoded into records, its M6 and M7 points at the old column
# move to the new one, and it is written again.
set net_name   {out_data[978]}
set old_column 290704
set new_column 291024

proc patch_decode { wire } {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op == $odb::dbWireDecoder_PATH } {
      lappend records [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lappend records [list point {*}[$decoder getPoint]]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend records [list point_ext {*}[$decoder getPoint_ext]]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend records [list via [[$decoder getTechVia] getName]]
    } else {
      utl::error FLW 1307 "patch: the wire of $::net_name holds a record of kind $op, which the patch does not write"
    }
  }
  return $records
}

# Points on M6 and M7 at a column, with the layer of their path
proc patch_column_points { records column } {
  set count 0
  set layer ""
  foreach record $records {
    if { [lindex $record 0] == "path" } {
      set layer [lindex $record 1]
    } elseif { [lindex $record 0] in {point point_ext} && $layer in {M6 M7} && [lindex $record 1] == $column } {
      incr count
    }
  }
  return $count
}

set net [$block findNet $net_name]
if { $net == "NULL" || [$net getWire] == "NULL" } {
  utl::error FLW 1308 "patch: $net_name is not in the design or has no wire"
}
set records [patch_decode [$net getWire]]
# Two ends of the M7 column, two M6 ends and the two VIA67 points
set at_old [patch_column_points $records $old_column]
set at_new [patch_column_points $records $new_column]
if { $at_old != 6 || $at_new != 0 } {
  utl::error FLW 1309 "patch: $net_name has $at_old M6 and M7 points at x = $old_column and $at_new at\
    x = $new_column, not the 6 and 0 of the wire that the patch was written for"
}

odb::dbWire_destroy [$net getWire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set layer ""
foreach record $records {
  switch [lindex $record 0] {
    path {
      set layer [lindex $record 1]
      $encoder newPath [$tech findLayer $layer] [lindex $record 2]
    }
    point - point_ext {
      lassign $record kind x y extension
      if { $layer in {M6 M7} && $x == $old_column } {
        set x $new_column
      }
      if { $kind == "point_ext" } {
        $encoder addPoint $x $y $extension
      } else {
        $encoder addPoint $x $y
      }
    }
    via {
      $encoder addTechVia [$tech findVia [lindex $record 1]]
    }
  }
}
$encoder end

set written [patch_decode [$net getWire]]
if { [llength $written] != [llength $records] || [patch_column_points $written $new_column] != 6
     || [patch_column_points $written $old_column] != 0 } {
  utl::error FLW 1310 "patch: the new wire of $net_name does not hold the moved column"
}
utl::info FLW 1311 "patch: $net_name moved from M7 column x = $old_column to x = $new_column\
  ([llength $records] records)"

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach other [$block getInsts] {
  if { [$other getName] != $leaf && [$other getPlacementStatus] == "PLACED" } {
    $other setPlacementStatus LOCKED
    lappend locked $other
  }
}
detailed_placement
foreach other $locked {
  $other setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set unrouted 0
foreach other [$block getInsts] {
  if { [dict get $placement [$other getName]] == [patch_place_key $other] } {
    continue
  }
  incr moved
  foreach iterm [$other getITerms] {
    incr unrouted [patch_unroute [$iterm getNet]]
  }
}
if { $moved != 1 } {
  utl::error FLW 1312 "patch: $moved cells changed in place or master, not the one resized leaf"
}
utl::info FLW 1313 "patch: $leaf legalized at [$inst getLocation], wires of $unrouted nets removed"

# Nets with a non-default rule are routed again from their guides, as in the
# route fix (flow/common/route_fix.tcl), since loaded with their wires the
# router reads faults on them that are not there.
set ruled 0
set ruled_cleared 0
foreach other [$block getNets] {
  if { ![$other isSpecial] && [$other getNonDefaultRule] != "NULL" } {
    incr ruled
    incr ruled_cleared [patch_unroute $other]
  }
}
utl::info FLW 1314 "patch: $ruled nets with a non-default rule, wires of $ruled_cleared removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_patch_drc.rpt \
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
set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/5_patch_antennas.log]
if { ![design_is_routed] } {
  utl::error FLW 1315 "patch: nets are left unrouted"
}
if { [patch_column_points [patch_decode [$net getWire]] $new_column] != 6 } {
  utl::warn FLW 1316 "patch: the router changed the wire of $net_name"
}
utl::info FLW 1317 "patch: $violations violations, $antennas antenna nets"

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

write_db  $results/5_route.tmp.odb
write_sdc -no_timestamp $results/5_route.tmp.sdc
file rename -force $results/5_route.tmp.odb $results/5_route.odb
file rename -force $results/5_route.tmp.sdc $results/5_route.sdc
utl::info FLW 1318 "patch: done in [expr { [clock seconds] - $start_time }] s"
