source flow/scripts/common.tcl
source flow/scripts/cover_obstructions.tcl
read_db $::env(DPE_BUILD)/placed.odb

# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(DPE_VIEW_CORNER)
foreach lib $::env(DPE_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_constraints
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# A trial clock tree, kept only in this session, gives the views a real
# insertion delay. Without it the placed slice's unbuffered clock net reads as
# a tree path of 20 ns.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# write_timing_model would add the clock port's driving cell to every arc, so
# the clock is driven ideally here.
set_drive 0 [get_ports clk]
estimate_parasitics -placement

file mkdir $::env(DPE_BUILD)/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(DPE_BUILD)/views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(DPE_BUILD)/views/$::env(DESIGN_NAME).lef
    cover_obstructions $::env(DPE_BUILD)/views/$::env(DESIGN_NAME).lef
}
