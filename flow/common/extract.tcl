# VIEW_SETTINGS names the level's settings, VIEW_DB the database, VIEW_DIR the
# folder of the views and VIEW_CORNERS the corners
source $::env(VIEW_SETTINGS)
source flow/common/load.tcl

read_db $::env(VIEW_DB)

# ASAP7 has one set of extraction rules, so the files of every corner carry
# the same values. Each is written under its corner's name so that a corner's
# views stand on their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(VIEW_DIR)
foreach corner $::env(VIEW_CORNERS) {
  write_spef $::env(VIEW_DIR)/${design}_$corner.spef
}
