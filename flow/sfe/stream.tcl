set project [file normalize [file join [file dirname [info script]] .. ..]]
set folder $::env(ECO_DIR)

exec python3 $project/flow/lib/split_short_segments.py $folder/8_names.def $folder/sfe.def >@ stdout 2>@ stderr

# the layout file finds its LEFs relative to the DEF's folder, so it is written beside the DEF
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $folder/klayout.lyt \
  --lef-files $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $folder \
  --map-files {*}[glob -nocomplain $::env(PLATFORM_DIR)/*map] >@ stdout 2>@ stderr

# the partitions' layout is merged in from their own stream
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$folder/sfe.def \
  -rd in_files=[concat $::env(GDS_FILES) $::env(ADDITIONAL_GDS)] \
  -rd seal_file= \
  -rd out_file=$folder/sfe.gds \
  -rd tech_file=$folder/klayout.lyt \
  -rd layer_map=[expr {[info exists ::env(GDS_LAYER_MAP)] ? $::env(GDS_LAYER_MAP) : ""}] \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
