# ============================================================================
# check_utilization.tcl : starting utilization of partition and strips
# ============================================================================

# Utilization is taken as the specification derives the outline, standard
# cells and memories over the area of the region, taps and end caps left out.
# The top's figure counts both strips together. The strips are told apart by
# cell position, so the top needs a globally placed database. The target is
# met when the figure rounds to it in whole percent.

# ----------------------------------------------------------------------------
# Results and geometry
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc report {name ok message} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $message"
    } else {
        incr failed
        puts "FAIL $name: $message"
    }
}

# A check that stops on an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not run: $message"
    }
}

proc finish {} {
    global passed failed
    if {$passed + $failed == 0} {
        report utilization 0 "nothing was measured"
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set root    [file dirname [file dirname [file normalize [info script]]]]
set stages  {mrg_engine 2_floorplan.odb tolima_mrg 3_3_place_gp.odb}
set target  52.0

if {![info exists env(LEVEL)] || ![dict exists $stages $env(LEVEL)]} {
    report settings 0 "LEVEL must be one of [dict keys $stages]"
    finish
}
set level $env(LEVEL)
if {[info exists env(TARGET)]} {
    set target $env(TARGET)
}
if {![string is double -strict $target]} {
    report settings 0 "TARGET $target is not a number"
    finish
}
if {[info exists env(DATABASE)]} {
    set database $env(DATABASE)
} else {
    set database [file join $root build $level results asap7 $level base [dict get $stages $level]]
}
if {![file readable $database]} {
    report settings 0 "database $database is not readable"
    finish
}

set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $database} message]} {
    report settings 0 "cannot read $database: $message"
    finish
}
set block [[$db getChip] getBlock]
if {$block eq "NULL" || [$block getName] ne $level} {
    report settings 0 "$database does not hold $level"
    finish
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each region is {name x0 x1} in database units over the full core height.
set regions {}
set partitions {}
check regions {
    if {$level eq "mrg_engine"} {
        lappend regions [list core [$core xMin] [$core xMax]]
    } else {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "mrg_engine"} { lappend partitions $inst }
        }
        if {[llength $partitions] != 4} { error "[llength $partitions] partitions, not 4" }
        set band_x0 [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
        set band_x1 [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]
        lappend regions [list west_strip [$core xMin] $band_x0]
        lappend regions [list east_strip $band_x1 [$core xMax]]
    }
}
if {![llength $regions]} { finish }

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

foreach region $regions {
    lassign $region name
    set used($name,cells)    0.0
    set used($name,memories) 0.0
    set rows($name)          0.0
}

proc region_of {x} {
    global regions
    foreach region $regions {
        lassign $region name x0 x1
        if {$x >= $x0 && $x < $x1} { return $name }
    }
    return ""
}

set unplaced 0
set outside  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || [$master getName] eq "mrg_engine"} continue
    set box  [$inst getBBox]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

    # The partition counts every cell, placed or not, since its region is the core.
    if {$level eq "mrg_engine"} {
        set name core
    } elseif {![$inst isPlaced]} {
        incr unplaced
        continue
    } else {
        set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {$name eq ""} {
        lappend outside [$inst getName]
        continue
    }
    if {[$master isBlock]} {
        set used($name,memories) [expr {$used($name,memories) + $area}]
    } else {
        set used($name,cells) [expr {$used($name,cells) + $area}]
    }
}

# Rows are cut around macros and their halos, so their area is the free area.
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach region $regions {
        lassign $region name x0 x1
        set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        if {$width <= 0} continue
        set rows($name) [expr {$rows($name) + [microns $width] * [microns [$box dy]]}]
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$level eq "tolima_mrg"} {
    report placement [expr {$unplaced == 0 && ![llength $outside]}] \
        [expr {$unplaced ? "$unplaced cells are not placed, so the strips cannot be told apart" :
               [llength $outside] ? "[llength $outside] cells outside both strips, such as [lindex $outside 0]" :
               "every cell lies in a strip"}]
    if {$unplaced} {
        foreach region $regions { report [lindex $region 0] 0 "could not run: cells are not placed" }
        finish
    }
}

set height [microns [expr {[$core yMax] - [$core yMin]}]]
set total_used 0.0
set total_area 0.0
foreach region $regions {
    lassign $region name x0 x1
    check $name {
        set area [expr {[microns [expr {$x1 - $x0}]] * $height}]
        if {$area <= 0 || $rows($name) <= 0} { error "the region has no area or no rows" }
        set cells    $used($name,cells)
        set memories $used($name,memories)
        set percent  [expr {100.0 * ($cells + $memories) / $area}]
        set density  [expr {$rows($name) > 0 ? 100.0 * $cells / $rows($name) : 0.0}]
        set total_used [expr {$total_used + $cells + $memories}]
        set total_area [expr {$total_area + $area}]
        puts [format "INFO %s: %.1f %% (cells %.1f um2, memories %.1f um2, area %.1f um2), cells over free rows %.1f %%" \
            $name $percent $cells $memories $area $density]
    }
}

check utilization {
    if {$total_area <= 0 || $total_used <= 0} { error "no area or no cells measured" }
    set percent [expr {100.0 * $total_used / $total_area}]
    report utilization [expr {round($percent) == round($target)}] \
        [format "%.2f %% of %.1f um2 (%s), target %.0f %%" $percent $total_area \
            [expr {$level eq "mrg_engine" ? "partition core" : "both strips"}] $target]
}

finish
