# ============================================================================
# remove_dangling.tcl : buffers and ties that drive nothing
# ============================================================================

# Synthesis drives each tied-off scan output through a tie and a buffer. Once
# the chain's gate drives the port, that buffer's net keeps the port's name
# and nothing else, and the written netlist would show two drivers on the
# port. Buffers, inverters and ties whose output net reaches no pin and no
# port are removed here, with that net. The tree builder's dummy loads have
# no output net and stay.
set block   [ord::get_db_block]
set removed 0

proc dangling_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  return $loads
}

set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|TIE)} $master] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output == "" } {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" || [dangling_loads $net] > 0 } {
      continue
    }

    utl::info FLW 981 "remove_dangling: [$inst getName] ($master)"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}
utl::info FLW 982 "remove_dangling: $removed cells removed"
