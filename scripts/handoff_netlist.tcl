# yosys passes no arguments, so DPE_HANDOFF_DIR names the level's hand-off
# folder and DESIGN_NAME the level. Every cell the netlist instantiates must
# be a kit cell or a macro with the ports it connects.
set level $::env(DESIGN_NAME)
set netlist $::env(DPE_HANDOFF_DIR)/$level.v
set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
foreach file [concat $libraries [list $netlist]] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

foreach library $libraries {
    yosys read_liberty -lib $library
}
yosys read_verilog -noautowire $netlist
yosys hierarchy -check -top $level
yosys log "ok   yosys $netlist reads with hierarchy -check as $level"
