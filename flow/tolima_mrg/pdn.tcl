# ============================================================================
# pdn.tcl : top grid, M9 mesh, partition and memory hookups
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps exist only in the strips and channels, since the
# partitions obstruct M1 to M6. M7 to M9 run over the whole block.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 0.6
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

# Vias from M6 up use a wider cut pitch than pdngen's default, which breaks
# the via spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Partition supply pins are M6 straps, reached by the top's M7 straps. The
# IR analysis draws each pin strap's current at its midpoint (x = 131.112 um
# in the partition), where the top's 10.8 um strap pitch left 4.7 um of M6
# and 7.8 % of drop (run R12). A VSS and VDD pair of M7 straps is set
# 0.064 um either side of that line, fed by M8 straps every 5.4 um. The
# offset was read back from the floorplan database, since pdngen moves a
# macro grid's straps by 0.5 um. The straps are 0.544 um wide, as the top's
# own, because M7 may be at most 0.64 um wide: the 1.0 um pair of run R16
# broke M7.W.2. One 0.544 um pair gave 2.46 % of drop on VSS at partition 3's
# midpoint (run R18's ECO, against 2 %, and 1.55 % with R16's 1.0 um pair), so
# three pairs stand side by side, 0.128 um apart, the middle one where the
# single pair stood.
define_pdn_grid -name partitions -macro -cells mrg_engine -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 1.344 -offset 129.432 \
  -number_of_straps 3
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# ----------------------------------------------------------------------------
# Sample memories
# ----------------------------------------------------------------------------

define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}
