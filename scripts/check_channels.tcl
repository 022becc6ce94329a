# ============================================================================
# check_channels.tcl : plain channel widths between macros
# ============================================================================

# A channel is the space between two macros whose facing edges overlap along
# their length, with no third macro in the rectangle between them. Its width
# is the distance between the two outlines, so halos lie inside the channel.
# The space between a memory and the core edge is a channel too when it is
# narrower than the memory's facing edge is long, and open core area otherwise.
# A partition's edge towards the core edge bounds a strip, which holds rows of
# cells and is not a channel.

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

proc finish {} {
    global passed failed
    if {$passed + $failed == 0} {
        report channels 0 "nothing was measured"
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Box as seen with the given side turned to face east.
proc turned {shape side} {
    lassign $shape x0 y0 x1 y1
    switch $side {
        east  { return [list $x0 $y0 $x1 $y1] }
        west  { return [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
        north { return [list $y0 $x0 $y1 $x1] }
        south { return [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
    }
}

# Space east of turned box a, over the span that it shares with turned box b.
# Returns {width span room}, or nothing when b does not face a.
proc facing {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set low  [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$high <= $low || $bx1 <= $ax1} { return {} }
    return [list [expr {$bx0 - $ax1}] [expr {$high - $low}] [list $ax1 $low $bx0 $high]]
}

# True when no macro but those skipped lies in the turned room.
proc clear {room side skip} {
    global macros
    foreach inst $macros {
        if {$inst in $skip} continue
        if {[overlaps [turned [box [$inst getBBox]] $side] $room]} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set root  [file dirname [file dirname [file normalize [info script]]]]
set limit 12.0
if {[info exists env(LIMIT)]} {
    set limit $env(LIMIT)
}
if {![string is double -strict $limit]} {
    report settings 0 "LIMIT $limit is not a number"
    finish
}

# DATABASE holds one or more databases, the final ones of both levels by default.
if {[info exists env(DATABASE)]} {
    set databases $env(DATABASE)
} else {
    set databases {}
    foreach level {tolima_mrg mrg_engine} {
        lappend databases [file join $root build $level results asap7 $level base 6_final.odb]
    }
}
if {![llength $databases]} {
    report settings 0 "DATABASE names no database"
    finish
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

foreach database $databases {
    if {![file readable $database]} {
        report settings 0 "database $database is not readable"
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $database} message]} {
        report settings 0 "cannot read $database: $message"
        continue
    }
    set block [[$db getChip] getBlock]
    set level [$block getName]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [box [$block getCoreArea]]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] < 2} {
        report $level 0 "[llength $macros] macros in $database, too few for a channel"
        continue
    }

    set count 0
    set seen  {}
    foreach inst $macros {
        set name    [$inst getName]
        set memory  [expr {[[$inst getMaster] getName] ne "mrg_engine"}]
        foreach side {east west north south} {
            set outline [turned [box [$inst getBBox]] $side]

            # Macro to macro
            foreach other $macros {
                if {$other eq $inst} continue
                set found [facing $outline [turned [box [$other getBBox]] $side]]
                if {![llength $found]} continue
                lassign $found width span room
                if {$width > 0 && ![clear $room $side [list $inst $other]]} continue
                set pair [lsort [list $name [$other getName]]]
                if {[dict exists $seen $pair]} continue
                dict set seen $pair 1
                incr count
                set microns [expr {double($width) / $dbu}]
                report "$level [lindex $pair 0] to [lindex $pair 1]" [expr {$microns >= 0 && $microns <= $limit}] \
                    [format "%.3f um over %.3f um, limit %.1f um" $microns [expr {double($span) / $dbu}] $limit]
            }

            # Memory to core edge, a thin box just beyond the core
            if {!$memory} continue
            lassign [turned $core $side] cx0 cy0 cx1 cy1
            set found [facing $outline [list $cx1 $cy0 [expr {$cx1 + 1}] $cy1]]
            if {![llength $found]} continue
            lassign $found width span room
            if {$width >= $span || ![clear $room $side [list $inst]]} continue
            incr count
            set microns [expr {double($width) / $dbu}]
            report "$level $name to $side core edge" [expr {$microns >= 0 && $microns <= $limit}] \
                [format "%.3f um over %.3f um, limit %.1f um" $microns [expr {double($span) / $dbu}] $limit]
        }
    }
    if {!$count} {
        report $level 0 "no channel found between the [llength $macros] macros of $database"
    }
    odb::dbDatabase_destroy $db
}

finish
