# ============================================================================
# scan_replace.tcl : swap plain flops for scan flops by odb
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_masters [dict create \
  DFFHQN SDFHx1_ASAP7_75t_L \
  DFFLQN SDFLx1_ASAP7_75t_L]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 901 "scan_replace: no scan_en port net"
}
set scan_enable_net [$scan_enable_port getNet]

# Flops by query
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF[HL]QN)x[0-9]+_ASAP7} $master_name -> family] } {
    lappend flops [list $inst $family]
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    utl::error FLW 902 "scan_replace: [$inst getName] ($master_name) has no scan twin"
  }
}

# Swap, keeping name and nets
set swapped 0
foreach flop $flops {
  lassign $flop inst family
  set name     [$inst getName]
  set clock    [[$inst findITerm CLK] getNet]
  set data     [[$inst findITerm D] getNet]
  set output   [[$inst findITerm QN] getNet]
  set module   [$inst getModule]
  set master   [$db findMaster [dict get $scan_masters $family]]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_flop
  }

  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable_net

  # Shift input on its own D until the chains are stitched, so scan_en changes nothing
  [$scan_flop findITerm SI]  connect $data

  incr swapped
}

utl::info FLW 903 "scan_replace: $swapped flops swapped to scan flops"
