# ============================================================================
# check_vt_share.tcl : SLVT share of the standard cells
# ============================================================================

# DATABASE names a placed or routed database; LIMIT is the largest share in
# percent (25 by default). Taps, end caps, fill and macros are not counted.
set limit 25.0
if { [info exists env(LIMIT)] } {
  set limit $env(LIMIT)
}
if { ![info exists env(DATABASE)] || ![file readable $env(DATABASE)] } {
  puts "FAIL vt_share: DATABASE is not set or not readable"
  puts "0 passed, 1 failed"
  exit 1
}

set db [odb::dbDatabase_create]
odb::read_db $db $env(DATABASE)
set block [[$db getChip] getBlock]

set slvt  0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  incr total
  if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
    incr slvt
  }
}

if { $total == 0 } {
  puts "FAIL vt_share: no standard cell in $env(DATABASE)"
  puts "0 passed, 1 failed"
  exit 1
}
set share [expr { 100.0 * $slvt / $total }]
set message [format "%d SLVT of %d cells, %.1f %%, limit %.1f %%" $slvt $total $share $limit]
if { $share <= $limit } {
  puts "PASS vt_share: $message"
  puts "1 passed, 0 failed"
  exit 0
}
puts "FAIL vt_share: $message"
puts "0 passed, 1 failed"
exit 1
