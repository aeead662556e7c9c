# The LEF paths in the layer properties count from the DEF's folder, so the
# technology file is generated with that folder as its reference.
set work $::env(DPE_BUILD)/klayout
file mkdir $work
file copy -force $::env(TECH_LEF) $work/klayout_tech.lef
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py --template $::env(KLAYOUT_TECH_FILE) \
    --output $work/klayout.lyt --lef-files $work/klayout_tech.lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $::env(DPE_BUILD) >@ stdout 2>@ stderr

# MERGE
# The fake macros have no layout, so they stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$::env(DPE_BUILD)/final.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$::env(DPE_BUILD)/final.gds \
    -rd tech_file=$work/klayout.lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
