source flow/scripts/common.tcl
# DPE_EXTRACT_FROM names the routed stage (routed, eco); its SPEF takes its name.
set from routed
if {[info exists ::env(DPE_EXTRACT_FROM)]} {
    set from $::env(DPE_EXTRACT_FROM)
}
read_db $::env(DPE_BUILD)/$from.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction reorders the database's wires, which the detailed router then
# reads as 850,000 violations, so it runs in a session of its own and the
# repair reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DPE_BUILD)/$from.spef

# TIMING OF THE ROUTED LAYOUT
read_spef -corner slow $::env(DPE_BUILD)/$from.spef
read_spef -corner fast $::env(DPE_BUILD)/$from.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
