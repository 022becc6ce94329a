# ============================================================================
# save_picture.tcl : layout picture of a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {PICTURE_ODB PICTURE} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 941 "save_picture: $name is not set"
  }
}

read_db $::env(PICTURE_ODB)
save_image -width 2400 $::env(PICTURE)
if { ![file exists $::env(PICTURE)] } {
  utl::error FLW 942 "save_picture: no picture written"
}
