# ============================================================================
# check_placed.tcl : constraints, memories and supplies after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set failures {}
set passed   0

proc fail { message } {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

proc pass { message } {
  incr ::passed
  puts "check_placed: pass $message"
}

foreach name {CHECK_ODB CHECK_REPORT SDC_FILE} {
  if { ![env_var_exists_and_non_empty $name] } {
    puts "check_placed: FAIL $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]

# Every warning from the constraints is an error here
if { [catch { tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)] } message] } {
  fail "SDC does not read: $message"
} else {
  set sdc_warnings 0
  foreach line [split $sdc_log "\n"] {
    if { [regexp {^\s*(\[?(WARNING|ERROR)|Warning|Error)} $line] } {
      fail "SDC: [string trim $line]"
      incr sdc_warnings
    }
  }
  if { $sdc_warnings == 0 } {
    pass "SDC reads without warnings"
  }
}

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

tee -quiet -variable setup_log [list check_setup -verbose]
set setup_lines {}
foreach line [split $setup_log "\n"] {
  if { [string trim $line] != "" } {
    lappend setup_lines [string trim $line]
  }
}
if { [llength $setup_lines] == 0 } {
  pass "check_setup clean"
}
foreach line [lrange $setup_lines 0 49] {
  fail "check_setup: $line"
}
if { [llength $setup_lines] > 50 } {
  fail "check_setup: [expr { [llength $setup_lines] - 50 }] more lines in the log"
  puts $setup_log
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set row         [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
set row_origin  [lindex [$row getOrigin] 1]

set m4_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch  [lindex [$m4_grid getGridPatternY 0] 2]

set failed_before [llength $failures]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail "no memories found"
}

foreach macro $macros {
  set name   [$macro getName]
  set box    [$macro getBBox]
  set status [$macro getPlacementStatus]

  if { $status ni {FIRM LOCKED COVER} } {
    fail "$name is not fixed ($status)"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 ||
       ([$box yMin] - $row_origin) % $row_height != 0 } {
    fail "$name is off the site grid"
  }

  # Signal pins must sit on M4 tracks
  set off_track 0
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box  [$iterm getBBox]
    set center_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { ($center_y - $m4_origin) % $m4_pitch != 0 } {
      incr off_track
    }
  }
  if { $off_track > 0 } {
    fail "$name has $off_track pins off the M4 tracks"
  }
}

for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
         [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if { [llength $failures] == $failed_before } {
  pass "[llength $macros] memories fixed, inside the core, on grid and apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] == 0 } {
  pass "every supply pin on a net"
} else {
  fail "[llength $unconnected] supply pins on no net, first [lrange $unconnected 0 4]"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no $net_name net"
    continue
  }

  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if { $pins == 0 } {
    fail "$net_name has no supply pins for the top"
  }

  # Memory pins reached by vias from M4
  set m4_vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] == "M4" } {
        lappend m4_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach macro $macros {
    set box  [$macro getBBox]
    set hits 0
    foreach via $m4_vias {
      lassign $via x0 y0 x1 y1
      if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax] } {
        incr hits
      }
    }
    if { $hits == 0 } {
      fail "[$macro getName] $net_name pins not reached by the grid"
    }
  }

  # Cells sit off their rows until legalization, so only the grid and memories are judged
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail "$net_name grid: $message"
  } else {
    pass "$net_name grid connected"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT).failed w]
puts $report "check_placed: [llength $failures] failed, $passed passed"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

puts "check_placed: $passed passed, [llength $failures] failed"
if { [llength $failures] > 0 } {
  exit 1
}
file rename -force $::env(CHECK_REPORT).failed $::env(CHECK_REPORT)
