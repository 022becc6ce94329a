# ============================================================================
# flat_sta.tcl : flat timing of top and partitions, one mode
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
        report flat_sta 0 "nothing was measured"
    }
    puts "$passed passed, $failed failed"
    puts [expr {$failed ? "VERDICT FAIL" : "VERDICT PASS"}]
    exit [expr {$failed > 0}]
}

# A step that stops on an error fails the run, since nothing after it can run.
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

# SPEF set to none times without parasitics, and CLOCKS set to ideal times
# netlists written before clock tree synthesis.
set root     [file dirname [file dirname [file normalize [info script]]]]
set top      [file join $root build tolima_mrg results asap7 tolima_mrg base]
set engine   [file join $root build mrg_engine results asap7 mrg_engine base]

set corner          [setting CORNER          slow]
set mode            [setting MODE            func]
set clocks          [setting CLOCKS          propagated]
set top_netlist     [setting TOP_NETLIST     $top/6_final.v]
set top_spef        [setting TOP_SPEF        $top/6_final.spef]
set engine_netlist  [setting ENGINE_NETLIST  $engine/6_final.v]
set engine_spef     [setting ENGINE_SPEF     $engine/6_final.spef]
set platform        [setting PLATFORM_DIR    $root/build/platform/asap7]
set paths           [setting PATHS           10]
set report_file     [setting REPORT          $root/build/flat_sta/${corner}_${mode}.rpt]

step settings {
    set process [dict get {slow SS fast FF} $corner]
    set sdc     [readable $root/constraints/tolima_mrg_$mode.sdc]
    if {$clocks ni {propagated ideal}} { error "CLOCKS must be propagated or ideal" }
    if {![string is integer -strict $paths] || $paths < 1} { error "PATHS $paths is not a count" }
    file mkdir [file dirname $report_file]
    close [open $report_file w]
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

# After the tree the port delays take the mean clock arrival, which the
# constraints compute when clock_tree_built is set before they are read.
step constraints {
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    read_sdc $sdc
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set name "$mode $corner"
step timing {
    set setup_slack [worst_slack -max]
    set setup_tns   [total_negative_slack -max]
    set setup_count [sta::endpoint_violation_count max]
    set hold_slack  [worst_slack -min]
    set hold_tns    [total_negative_slack -min]
    set hold_count  [sta::endpoint_violation_count min]
}

step report {
    set parasitics [expr {$top_spef eq "none" || $engine_spef eq "none" ? "none" : "SPEF"}]
    set file [open $report_file w]
    puts $file "Flat timing of tolima_mrg, mode $mode, corner $corner"
    puts $file ""
    puts $file [format "%-22s %s" "Top netlist" $top_netlist]
    puts $file [format "%-22s %s" "Partition netlist" $engine_netlist]
    puts $file [format "%-22s %s" "Top parasitics" $top_spef]
    puts $file [format "%-22s %s" "Partition parasitics" $engine_spef]
    puts $file [format "%-22s %s" "Constraints" $sdc]
    puts $file [format "%-22s %s" "Clocks" $clocks]
    puts $file ""
    puts $file [format "%-6s %12s %14s %12s" Check "WNS (ps)" "TNS (ps)" Endpoints]
    puts $file [format "%-6s %12.1f %14.1f %12d" setup $setup_slack $setup_tns $setup_count]
    puts $file [format "%-6s %12.1f %14.1f %12d" hold  $hold_slack  $hold_tns  $hold_count]
    puts $file ""
    close $file

    report_checks -path_delay max -group_path_count $paths -format end >> $report_file
    report_checks -path_delay min -group_path_count $paths -format end >> $report_file
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 >> $report_file
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 >> $report_file
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts "note: mode $mode, corner $corner, $clocks clocks, parasitics $parasitics, report $report_file"
foreach {check slack tns count} [list setup $setup_slack $setup_tns $setup_count hold $hold_slack $hold_tns $hold_count] {
    if {![string is double -strict $slack] || $slack > 1e20} {
        report "$check $name" 0 "no constrained path"
        continue
    }
    report "$check $name" [expr {$slack >= 0}] \
        [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $slack $tns $count]
}

finish
