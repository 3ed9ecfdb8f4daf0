source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source $orfs_vars
source eco/fidx_settings.tcl

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
set def $build_dir/6_final.def
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir [file dirname $def] >@ stdout 2>@ stderr

# The slice's rev b stream stands in for its abstract. Its SRAM models have
# no layout, so their empty cells are allowed.
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
set streams [concat $::env(GDS_FILES) $slice_gds]
exec klayout -zz -rd design_name=$design -rd in_def=$def -rd in_files=$streams \
  -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
