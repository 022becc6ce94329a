# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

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
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc sample {names} {
    set shown [lrange [lsort $names] 0 4]
    if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
    return [join $shown ", "]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Side of an edge shape on the die, or "inside".
proc side {shape die} {
    global dbu
    lassign $shape x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    set tolerance [expr {$dbu / 2}]
    if {$x0 - $dx0 <= $tolerance} { return west }
    if {$dx1 - $x1 <= $tolerance} { return east }
    if {$y0 - $dy0 <= $tolerance} { return south }
    if {$dy1 - $y1 <= $tolerance} { return north }
    return inside
}

# Side of a macro that holds its signal pins.
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set shape [$iterm getBBox]
        set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { error "[$inst getName] has no signal pins" }
    set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
    return [expr {$sum / $count > $center ? "east" : "west"}]
}

# Driver of a net, looking back through buffers and inverters. The routed
# partition's scan enable reaches some flops through 31 buffers.
proc source_of {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return [list cell $inst] }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return [list none ""]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# LEVEL, DATABASE and the flow's MAX_ROUTING_LAYER come from the environment.
# MACRO_PLACE_HALO stands in for a halo that the database does not hold.
# Starting utilization has a key of its own (check_utilization.tcl), so that
# a miss there leaves these items enforced.

set targets {
    mrg_engine {top_layer M6}
    tolima_mrg {top_layer M7}
}
set channel_limit 12.0
set pair_channel  {6.0 8.0}

if {![info exists env(LEVEL)] || ![dict exists $targets $env(LEVEL)]} {
    report settings 0 "LEVEL must be one of [dict keys $targets]"
    finish
}
set level $env(LEVEL)
if {![info exists env(DATABASE)] || ![file readable $env(DATABASE)]} {
    report settings 0 "DATABASE is not set or not readable"
    finish
}
set database $env(DATABASE)

if {[catch {read_db $database} message]} {
    report settings 0 "cannot read $database: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    report settings 0 "$database does not hold $level"
    finish
}
set dbu       [$block getDbUnitsPerMicron]
set die       [box [$block getDieArea]]
set top_layer [dict get $targets $level top_layer]
report settings 1 "$level from $database"

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![physical_only $master]} {
        lappend cells $inst
    }
}
set memories   [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]
set partitions [lmap inst $macros {expr {[[$inst getMaster] getName] eq "mrg_engine" ? $inst : [continue]}}]

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

check keepouts {
    if {![llength $macros]} { error "no macros in the design" }
    set missing {}
    set intruders {}
    foreach inst $macros {
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set region [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                             [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
        } elseif {[info exists env(MACRO_PLACE_HALO)]} {
            lassign [lmap value $env(MACRO_PLACE_HALO) {expr {round($value * $dbu)}}] width height
            set region [list [expr {$x0 - $width}] [expr {$y0 - $height}] [expr {$x1 + $width}] [expr {$y1 + $height}]]

            # Without a halo in the database, the keep-out is present only if the rows are cut.
            foreach row [$block getRows] {
                if {[overlaps [box [$row getBBox]] $region]} {
                    lappend missing [$inst getName]
                    break
                }
            }
        } else {
            lappend missing [$inst getName]
            continue
        }
        foreach cell $cells {
            if {![$cell isPlaced]} continue
            if {[overlaps [box [$cell getBBox]] $region]} { lappend intruders "[$cell getName] in [$inst getName]" }
        }
    }
    set ok [expr {![llength $missing] && ![llength $intruders]}]
    set message "[llength $macros] macros with halos, no cell inside"
    if {[llength $missing]} { set message "no halo on [sample $missing]" }
    if {[llength $intruders]} { set message "[llength $intruders] cells inside halos: [sample $intruders]" }
    report keepouts $ok $message
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

check pin_sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {$level eq "mrg_engine"} {
            set expected [expr {[string match out_* $name] ? "east" : "west"}]
        } else {
            set expected [expr {[regexp {^[ab]_in_} $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
        }
        set sides {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend sides [side [box $shape] $die] }
        }
        incr count
        if {![llength $sides]} {
            lappend wrong "$name unplaced"
        } elseif {[lsort -unique $sides] ne $expected} {
            lappend wrong "$name on [join [lsort -unique $sides] /], not $expected"
        }
    }
    report pin_sides [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] of $count pins: [sample $wrong]" : "$count pins on their edges"}]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

check macro_orientation {
    set faults {}
    if {$level eq "mrg_engine"} {
        set previous ""
        foreach buffer {u_a_keys u_b_keys u_a_values u_b_values} {
            set pair [lmap inst $memories {expr {[string match "*${buffer}*" [$inst getName]] ? $inst : [continue]}}]
            if {[llength $pair] != 2} {
                lappend faults "$buffer has [llength $pair] memories, not 2"
                continue
            }
            lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
            if {[pin_side $west] ne "east"} { lappend faults "[$west getName] pins face west" }
            if {[pin_side $east] ne "west"} { lappend faults "[$east getName] pins face east" }
            set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
            lassign $pair_channel low high
            if {$gap < $low || $gap > $high} { lappend faults [format "%s pin channel %.2f um" $buffer $gap] }
            if {$previous ne "" && [[$west getBBox] xMin] < $previous} { lappend faults "$buffer out of west to east order" }
            set previous [[$east getBBox] xMax]
        }
    } else {
        if {[llength $memories] != 4} { lappend faults "[llength $memories] sample memories, not 4" }
        foreach inst $memories {
            if {[pin_side $inst] ne "east"} { lappend faults "[$inst getName] pins face west" }
        }
    }
    report macro_orientation [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [sample $faults] : "[llength $memories] memories face their logic"}]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops {}
check scan_flops {
    set plain {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master]} continue
        if {[string match SDFH* $master]} {
            lappend scan_flops $inst
        } else {
            lappend plain "[$inst getName] ($master)"
        }
    }
    if {![llength $scan_flops] && ![llength $plain]} { error "no flops found" }
    report scan_flops [expr {![llength $plain]}] \
        [expr {[llength $plain] ? "[llength $plain] flops without scan: [sample $plain]" : "[llength $scan_flops] flops, all SDFH"}]
}

check scan_chains {
    if {![llength $scan_flops]} { error "no scan flops" }
    set next [dict create]
    set heads {}
    set loose {}
    set enables {}
    foreach inst $scan_flops {
        set name [$inst getName]
        lassign [source_of [[$inst findITerm SI] getNet]] kind from
        if {$kind eq "port" && [string match scan_in* $from]} {
            lappend heads $name
        } elseif {$kind eq "cell" && [regexp {^SDFH} [[$from getMaster] getName]]} {
            dict lappend next [$from getName] $name
        } else {
            lappend loose $name
        }
        lassign [source_of [[$inst findITerm SE] getNet]] kind from
        if {$kind ne "port" || $from ne "scan_en"} { lappend enables $name }
    }
    if {![llength $heads]} {
        report scan_chains 0 "not yet stitched: none of [llength $scan_flops] scan flops starts at scan_in"
    } else {
        set reached [dict create]
        foreach head $heads {
            set name $head
            while {$name ne "" && ![dict exists $reached $name]} {
                dict set reached $name 1
                set name [expr {[dict exists $next $name] ? [lindex [dict get $next $name] 0] : ""}]
            }
        }
        set off [lmap inst $scan_flops {expr {[dict exists $reached [$inst getName]] ? [continue] : [$inst getName]}}]
        report scan_chains [expr {![llength $off] && ![llength $enables]}] \
            [expr {[llength $off] ? "[llength $off] scan flops off the chains: [sample $off]" :
                   [llength $enables] ? "[llength $enables] scan enables not on scan_en: [sample $enables]" :
                   "[llength $heads] chains hold all [llength $scan_flops] scan flops"}]
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check routing_layers {
    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set above {}

    if {![info exists env(MAX_ROUTING_LAYER)] || $env(MAX_ROUTING_LAYER) eq ""} { error "MAX_ROUTING_LAYER is not set" }
    set setting [$tech findLayer $env(MAX_ROUTING_LAYER)]
    if {$setting eq "NULL" || [$setting getRoutingLevel] > $limit} { lappend above "MAX_ROUTING_LAYER $env(MAX_ROUTING_LAYER)" }

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $limit} { lappend above "pin [$bterm getName]" }
            }
        }
    }

    set decoder [odb::dbWireDecoder]
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > $limit} { lappend above "guide [$net getName]" }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired
        $decoder begin $wire
        for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
            if {$code == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$code == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            if {[$layer getRoutingLevel] > $limit} {
                lappend above "wire [$net getName]"
                break
            }
        }
    }
    report routing_layers [expr {![llength $above]}] \
        [expr {[llength $above] ? "[llength $above] above $top_layer: [sample [lsort -unique $above]]" :
               "pins, guides and $wired wired nets on $top_layer or below"}]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

if {$level eq "tolima_mrg"} {
    check channels {
        if {[llength $partitions] != 4} { error "[llength $partitions] partitions, not 4" }
        set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
        set widths {}
        set faults {}
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            set gap [expr {double([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
            lappend widths [format %.2f $gap]
            if {$gap < 0 || $gap > $channel_limit} { lappend faults "[$lower getName] to [$upper getName] $gap um" }
        }
        report channels [expr {![llength $faults]}] \
            [expr {[llength $faults] ? [sample $faults] : "channels of [join $widths {, }] um, at most $channel_limit"}]
    }
}

finish
