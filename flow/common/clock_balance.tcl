# ============================================================================
# clock_balance.tcl : delay stages ahead of early clock leaves
# ============================================================================

# The tree builder balances gated branches against free ones coarsely, and
# left the registers' clock arrivals over 250 ps apart. Every driver of
# register clock pins (a leaf buffer or a clock gate) whose latest sink is
# early gets buffers ahead of its clock input, until the spread is within the
# tolerance. Arrivals are taken at SS with placement parasitics.

set block         [ord::get_db_block]
set delay_master  [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set tolerance     $::env(CLOCK_BALANCE_TOLERANCE)
set ::balance_count 0

# Clock input of a driver that feeds sinks
proc balance_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match "ICG*" $master] } {
    return [$inst findITerm CLK]
  }
  if { [regexp {^BUF} $master] } {
    return [$inst findITerm A]
  }
  return "NULL"
}

proc balance_sink { iterm } {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return [expr { [string tolower [[$iterm getMTerm] getName]] == "clk" }]
  }
  return [expr { [string match "SDF*" [$master getName]] && [[$iterm getMTerm] getName] == "CLK" }]
}

proc balance_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Sink groups by driver, each with its latest arrival
proc balance_groups { } {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [balance_sink $iterm] } {
        lappend sinks $iterm
      }
    }
    if { $driver == "" || [llength $sinks] == 0 || [balance_input $driver] == "NULL" } {
      continue
    }
    set latest -1e30
    set earliest 1e30
    foreach sink $sinks {
      set arrival [balance_arrival $sink]
      set latest   [expr { max($latest, $arrival) }]
      set earliest [expr { min($earliest, $arrival) }]
    }
    lappend groups [list $driver $earliest $latest]
  }
  return $groups
}

proc balance_buffer { master x y input_net } {
  set block [ord::get_db_block]
  set name  "clock_balance_$::balance_count"
  incr ::balance_count
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

# A leaf buffer gets the stages ahead of its input. A clock gate's own sinks
# move behind the stages, so that the leaves below the gate keep their timing.
proc balance_insert { driver stages } {
  lassign [$driver getLocation] x y
  if { [regexp {^BUF} [[$driver getMaster] getName]] } {
    set input [$driver findITerm A]
    set net   [$input getNet]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set net [balance_buffer $::balance_master $x $y $net]
    }
    $input disconnect
    $input connect $net
    return
  }
  set output [$driver findITerm GCLK]
  set net    [$output getNet]
  set sinks  [lmap iterm [$net getITerms] { expr { [balance_sink $iterm] ? $iterm : [continue] } }]
  for { set stage 1 } { $stage < $stages } { incr stage } {
    set net [balance_buffer $::balance_master $x $y $net]
  }
  set net [balance_buffer $::balance_drive_master $x $y $net]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

set ::balance_master       $delay_master
set ::balance_drive_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Rounds of insertion, each from fresh arrivals
# ----------------------------------------------------------------------------

# The target is the latest arrival before any insertion, so that a stage that
# overshoots does not raise it for the next round.
set target -1e30
for { set round 1 } { $round <= $::env(CLOCK_BALANCE_ROUNDS) } { incr round } {
  estimate_parasitics -placement
  set groups [balance_groups]
  set first  1e30
  foreach group $groups {
    lassign $group driver earliest latest
    if { $round == 1 } {
      set target [expr { max($target, $latest) }]
    }
    set first  [expr { min($first, $earliest) }]
  }
  utl::info FLW 971 [format "clock_balance: round %d, %d drivers, sinks from %.1f to %.1f ps" \
    $round [llength $groups] $first $target]
  if { $target - $first <= $tolerance } {
    break
  }

  set inserted 0
  foreach group $groups {
    lassign $group driver earliest latest
    set stages [expr { int(floor(($target - $latest - $tolerance / 2.0) / $::env(CLOCK_BALANCE_STEP))) }]
    if { $stages > 0 } {
      balance_insert $driver $stages
      incr inserted $stages
    }
  }
  utl::info FLW 972 "clock_balance: round $round inserted $inserted buffers"
  if { $inserted == 0 } {
    break
  }
}

estimate_parasitics -placement
set groups [balance_groups]
set target -1e30
set first  1e30
foreach group $groups {
  lassign $group driver earliest latest
  set target [expr { max($target, $latest) }]
  set first  [expr { min($first, $earliest) }]
}
utl::info FLW 973 [format "clock_balance: %d buffers in all, sinks from %.1f to %.1f ps" \
  $::balance_count $first $target]
