# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# SCAN_CHAINS lists one chain per word as DOMAIN:INDEX, the clock port that
# clocks its flops and the bit of scan_in and scan_out that it uses. Flops of
# one domain are shared among its chains in horizontal bands. In a wide band
# the chain runs east along the upper half and back west along the lower
# half, so that it starts and ends at the west pins.

set ::scan_block [ord::get_db_block]
set block        $::scan_block

if { ![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) == "" } {
  utl::error FLW 931 "scan_stitch: SCAN_CHAINS is not set"
}

# ----------------------------------------------------------------------------
# Clock domain of a net, traced back through gates and buffers
# ----------------------------------------------------------------------------

set ::scan_net_domain [dict create]

proc scan_domain { net } {
  set name [$net getName]
  if { [dict exists $::scan_net_domain $name] } {
    return [dict get $::scan_net_domain $name]
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set domain [$bterm getName]
    }
  }
  if { $domain == "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [string match "ICG*" $master] } {
        set source [[$driver findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        set source [[$driver findITerm A] getNet]
      } else {
        utl::error FLW 932 "scan_stitch: clock net $name is driven by $master"
      }
      set domain [scan_domain $source]
    }
  }
  if { $domain == "" } {
    utl::error FLW 933 "scan_stitch: clock net $name has no driver"
  }
  dict set ::scan_net_domain $name $domain
  return $domain
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "SDFL*" $master] } {
    utl::error FLW 934 "scan_stitch: [$inst getName] is a falling-edge flop and needs a lockup"
  }
  if { ![string match "SDFH*" $master] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 935 "scan_stitch: [$inst getName] has no clock"
  }
  set domain [scan_domain $clock_net]
  lassign [$inst getLocation] x y
  dict lappend flops_by_domain $domain [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains by domain
# ----------------------------------------------------------------------------

set chains_by_domain [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] domain index
  if { ![dict exists $flops_by_domain $domain] } {
    utl::error FLW 936 "scan_stitch: no flops in domain $domain"
  }
  dict lappend chains_by_domain $domain $index
}
foreach domain [dict keys $flops_by_domain] {
  if { ![dict exists $chains_by_domain $domain] } {
    utl::error FLW 937 "scan_stitch: domain $domain has flops but no chain"
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc scan_output_net { inst } {
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::scan_block "scan_[$inst getName]_qn"]
    $output connect $net
  }
  return $net
}

proc scan_port_net { name } {
  set bterm [$::scan_block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 938 "scan_stitch: no port $name"
  }
  return $bterm
}

# Drops a constant driver left on a scan output by synthesis
proc scan_release_port { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set ::scan_gate_master   [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set ::scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::scan_enable_net    [[$block findBTerm scan_en] getNet]
if { $::scan_gate_master == "NULL" || $::scan_buffer_master == "NULL" || $::scan_enable_net == "NULL" } {
  utl::error FLW 940 "scan_stitch: no AND2x2 or BUFx2 master, or no scan_en net"
}

set report_lines {}
foreach domain [dict keys $chains_by_domain] {
  set indices [dict get $chains_by_domain $domain]
  set flops   [lsort -real -index 2 [dict get $flops_by_domain $domain]]
  set count   [llength $indices]
  set total   [llength $flops]

  # Bands from the top down, chain order as listed
  set flops [lreverse $flops]
  for { set band 0 } { $band < $count } { incr band } {
    set first  [expr { $band * $total / $count }]
    set last   [expr { ($band + 1) * $total / $count - 1 }]
    set slice  [lrange $flops $first $last]
    set half   [expr { [llength $slice] / 2 }]
    set xs     [lmap entry $slice { lindex $entry 1 }]
    set ys     [lmap entry $slice { lindex $entry 2 }]
    set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $width >= $height } {
      set upper [lsort -real -index 1 [lrange $slice 0 [expr { $half - 1 }]]]
      set lower [lsort -real -decreasing -index 1 [lrange $slice $half end]]
      set order [lmap entry [concat $upper $lower] { lindex $entry 0 }]
    } else {
      # A band taller than it is wide, as in the top's west strip, runs north
      # along its west half and back south along its east half.
      set by_x  [lsort -real -index 1 $slice]
      set west  [lsort -real -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
      set east  [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
      set order [lmap entry [concat $west $east] { lindex $entry 0 }]
    }

    # A chain must not end on a synchronizer's first stage
    while { [string match "*/stage1*" [[lindex $order end] getName]] } {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set index   [lindex $indices $band]
    set in_net  [[scan_port_net "scan_in\[$index\]"] getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      [scan_port_net "scan_in\[$index\]"] connect $in_net
    }

    set previous $in_net
    foreach inst $order {
      set shift_input [$inst findITerm SI]
      $shift_input disconnect
      $shift_input connect $previous
      set previous [scan_output_net $inst]
    }

    # The chain's end reaches its port through a gate that scan_en opens, so
    # functional mode has no path from the last register to the port, and
    # then through a port buffer of its own (run R09's electrical check found
    # the gates driving the ports directly). The buffer is kept from the
    # placer's remove_buffers, which took it out in run R11, and global_connect
    # skips a kept cell, so its supplies are joined here.
    set out_port [scan_port_net "scan_out\[$index\]"]
    scan_release_port $out_port
    set gate [odb::dbInst_create $block $::scan_gate_master "scan_out_gate_$index"]
    lassign [[lindex $order end] getLocation] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $::scan_enable_net
    set out_net [$out_port getNet]
    if { $out_net == "NULL" } {
      set out_net [odb::dbNet_create $block "scan_out_$index"]
      $out_port connect $out_net
    }
    set gate_net [odb::dbNet_create $block "scan_out_gate_${index}_y"]
    [$gate findITerm Y] connect $gate_net
    set buffer [odb::dbInst_create $block $::scan_buffer_master "scan_out_buffer_$index"]
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $out_net
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setDoNotTouch 1

    lappend report_lines [format "chain %-3d domain %-10s length %5d  first %s  last %s" \
      $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $report_lines {
  puts $report $line
  utl::info FLW 939 "scan_stitch: $line"
}
close $report
