# ============================================================================
# pdn.tcl : partition grid, M1/M2 rails with M5 and M6 straps, memory hookups
# ============================================================================

# The platform's grid gives each memory a 2 um halo inside which the cell
# grid makes no M2 to M5 vias. The rows just above the memories then had no
# via over the memories' width and were fed along their M1/M2 rails from
# straps beyond the halos: run R09's drop was worst there (5.4 % on VDD). Here
# the memory grid has no halo, so every row that holds cells gets its vias.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid; the partition's supply pins are its M6 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins {M6}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories: M4 supply pins under the M5 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}
