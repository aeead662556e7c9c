source flow/scripts/common.tcl
source flow/scripts/cover_obstructions.tcl
source flow/scripts/handoff_libraries.tcl
read_db $::env(DPE_BUILD)/final.odb

# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(DPE_VIEW_CORNER)
foreach library [corner_libraries $corner] {
    read_liberty $library
}

# CONSTRAINTS
# The view is timed without set_driving_cell, which write_timing_model would
# count into every input arc. Chip integration times its own drivers.
set views $::env(DPE_BUILD)/final_views
file mkdir $views
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
if {![regsub {set_driving_cell [^\n]*\n} $text {} text]} {
    error "$::env(SDC_FILE) has no set_driving_cell on all_inputs"
}
set copy [open $views/$::env(DESIGN_NAME)_views.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
set ::env(SDC_FILE) $views/$::env(DESIGN_NAME)_views.sdc
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one set of extraction rules, so the corners differ by Liberty only.
set spef $views/$::env(DESIGN_NAME)_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "extraction gave no parasitics"
}
read_spef $spef

# VIEWS
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib

# The top's grid runs on M7 to M9, above its last signal layer, so its
# obstructions cover every layer up to the supply layer.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    set ::env(MAX_ROUTING_LAYER) $::env(DPE_VIEW_TOP_LAYER)
    cover_obstructions $views/$::env(DESIGN_NAME).lef
}
