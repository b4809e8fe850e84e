set project [file normalize [file join [file dirname [info script]] .. ..]]
set folder $::env(ECO_DIR)

exec python3 $project/flow/lib/split_short_segments.py $folder/8_swap.def $folder/sfe_partition.def >@ stdout 2>@ stderr

# the layout file finds its LEFs relative to the DEF's folder, which is the ECO's
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$folder/sfe_partition.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$folder/sfe_partition.gds \
  -rd tech_file=$folder/klayout.lyt \
  -rd layer_map=[expr {[info exists ::env(GDS_LAYER_MAP)] ? $::env(GDS_LAYER_MAP) : ""}] \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
