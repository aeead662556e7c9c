source flow/scripts/common.tcl
source flow/scripts/cover_obstructions.tcl
read_db $::env(DPE_BUILD)/final.odb

# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(DPE_VIEW_CORNER)
foreach lib $::env(DPE_[string toupper $corner]_LIBS) {
    read_liberty $lib
}

# CONSTRAINTS
# write_timing_model would count the driving cell into every arc, so the
# views read a run-time copy of the SDC without set_driving_cell. The top
# times its own drivers into the slice's pins.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $views/$::env(DESIGN_NAME)_$corner.spef
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
if {![file exists $views/$::env(DESIGN_NAME)_$corner.spef]} {
    error "extraction gave no parasitics"
}

# Extraction fills the database only, so the timer reads the SPEF back.
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# VIEWS
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    cover_obstructions $views/$::env(DESIGN_NAME).lef
}
