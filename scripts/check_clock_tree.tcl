# ============================================================================
# check_clock_tree.tcl : flat clock insertion delay and skew
# ============================================================================

# ----------------------------------------------------------------------------
# Results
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
        report clock_tree 0 "nothing was measured"
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# A step that stops on an error fails the check, since nothing after it can run.
proc step {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not run: $message"
        finish
    }
}

proc setting {name default} {
    global env
    return [expr {[info exists env($name)] ? $env($name) : $default}]
}

proc readable {path} {
    if {![file readable $path]} { error "$path is not readable" }
    return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# SPEF set to none times without parasitics, for netlists written before routing.
set root     [file dirname [file dirname [file normalize [info script]]]]
set top      [file join $root build tolima_mrg results asap7 tolima_mrg base]
set engine   [file join $root build mrg_engine results asap7 mrg_engine base]

set corner          [setting CORNER          slow]
set limit_insertion [setting LIMIT_INSERTION 595]
set limit_skew      [setting LIMIT_SKEW      100]
set top_netlist     [setting TOP_NETLIST     $top/6_final.v]
set top_spef        [setting TOP_SPEF        $top/6_final.spef]
set engine_netlist  [setting ENGINE_NETLIST  $engine/6_final.v]
set engine_spef     [setting ENGINE_SPEF     $engine/6_final.spef]
set sdc             [setting SDC             $root/constraints/tolima_mrg_func.sdc]
set platform        [setting PLATFORM_DIR    $root/build/platform/asap7]
set shown           [setting SHOW            5]

step settings {
    set process [dict get {slow SS fast FF} $corner]
    foreach limit [list $limit_insertion $limit_skew $shown] {
        if {![string is double -strict $limit]} { error "limit $limit is not a number" }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's NLDM views of both threshold flavours, as the flow lists them.
step libraries {
    foreach vt {L SL} {
        foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                            OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
                            SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
            read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_$group]
        }
    }
    read_liberty [readable $platform/lib/NLDM/fakeram_256x64.lib]
}

# The top's netlist instantiates the partition, which its own netlist defines.
step netlists {
    read_verilog [readable $engine_netlist]
    read_verilog [readable $top_netlist]
    link_design tolima_mrg
    foreach p {0 1 2 3} {
        if {![llength [get_cells -quiet u_engine_$p/*]]} { error "u_engine_$p is empty, so $engine_netlist does not define mrg_engine" }
    }
}

step parasitics {
    if {$top_spef ne "none"} {
        read_spef [readable $top_spef]
    }
    if {$engine_spef ne "none"} {
        foreach p {0 1 2 3} {
            read_spef -path u_engine_$p [readable $engine_spef]
        }
    }
}

# Arrivals are nominal, so the constraints' derates are removed. The limits
# belong to the tree itself, and the derates to the timing checks.
step constraints {
    read_sdc [readable $sdc]
    unset_timing_derate
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Flop and memory clock pins. Clock gates belong to the tree and are not sinks.
set sinks {}
step sinks {
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend sinks $pin
    }
    set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
    if {[llength $memories] != 36} { error "[llength $memories] memories, not 36" }
    foreach memory $memories {
        lappend sinks [get_pins -of_objects $memory -filter "name == clk"]
    }
}

# Level of a sink from its hierarchical name.
proc level_of {name} {
    if {[regexp {^(u_engine_[0-3])/} $name -> level]} { return $level }
    return top
}

set arrivals  {}
set unclocked {}
set levels    {top u_engine_0 u_engine_1 u_engine_2 u_engine_3}
step arrivals {
    foreach pin $sinks {
        set name   [get_full_name $pin]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            lappend unclocked $name
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend unclocked $name
            continue
        }
        dict lappend arrivals [get_full_name [lindex $clocks 0]] [list $arrival $name]
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set parasitics [expr {$top_spef eq "none" || $engine_spef eq "none" ? "no parasitics" : "parasitics from SPEF"}]
puts "note: $corner corner, nominal arrivals from the clock ports, $parasitics"

report sinks [expr {![llength $unclocked]}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] sinks without exactly one clock, such as [lindex $unclocked 0]" :
           "[llength $sinks] flop and memory clock pins, each on one clock"}]

foreach clock [lsort [dict keys $arrivals]] {
    set ranked [lsort -real -index 0 [dict get $arrivals $clock]]
    set first  [lindex $ranked 0]
    set last   [lindex $ranked end]
    set skew   [expr {[lindex $last 0] - [lindex $first 0]}]

    foreach level $levels {
        set times [lmap sink $ranked {expr {[level_of [lindex $sink 1]] eq $level ? [lindex $sink 0] : [continue]}}]
        if {![llength $times]} continue
        puts [format "info %s %-10s %6d sinks, arrival %6.1f to %6.1f ps" $clock $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    for {set index 1} {$index <= min($shown, [llength $ranked])} {incr index} {
        lassign [lindex $ranked end-[expr {$index - 1}]] time name
        puts [format "info %s %-8s %6.1f ps %s" $clock latest $time $name]
    }
    for {set index 0} {$index < min($shown, [llength $ranked])} {incr index} {
        lassign [lindex $ranked $index] time name
        puts [format "info %s %-8s %6.1f ps %s" $clock earliest $time $name]
    }

    report "$clock insertion" [expr {[lindex $last 0] <= $limit_insertion}] \
        [format "%.1f ps at %s, limit %.1f ps" [lindex $last 0] [lindex $last 1] $limit_insertion]
    report "$clock skew" [expr {$skew <= $limit_skew}] \
        [format "%.1f ps over %d sinks (%.1f to %.1f ps), limit %.1f ps" $skew [llength $ranked] \
            [lindex $first 0] [lindex $last 0] $limit_skew]
}
if {![dict exists $arrivals clk]} {
    report "clk insertion" 0 "no sink is clocked by clk"
}

finish
