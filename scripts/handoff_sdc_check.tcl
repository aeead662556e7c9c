# openroad passes no arguments, so DPE_HANDOFF_DIR names the level's hand-off
# folder, DESIGN_NAME the level and DPE_HANDOFF_MODE the mode.
source flow/scripts/common.tcl
source flow/scripts/handoff_libraries.tcl
set level $::env(DESIGN_NAME)
set mode $::env(DPE_HANDOFF_MODE)
set sdc $::env(DPE_HANDOFF_DIR)/${level}_$mode.sdc
foreach file [list $::env(DPE_HANDOFF_DIR)/$level.v $sdc] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# A copy that still looks up MODE stops on this value.
set ::env(MODE) none
set source [open $sdc]
set text [read $source]
close $source
if {![regexp -line "^set mode $mode\$" $text] || [string match *::env(MODE)* $text]} {
    error "$sdc does not fix its mode to $mode"
}

read_cell_lefs
foreach library [corner_libraries slow] {
    read_liberty $library
}
read_verilog $::env(DPE_HANDOFF_DIR)/$level.v
link_design $level

set ::env(SDC_FILE) $sdc
read_constraints
puts "ok   sdc-$mode $sdc reads against $level.v with no warning"
