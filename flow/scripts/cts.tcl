source flow/scripts/common.tcl
# The top clones its clock gates first (gates.tcl).
set from placed
if {[info exists ::env(DPE_CTS_FROM)]} {
    set from $::env(DPE_CTS_FROM)
}
read_db $::env(DPE_BUILD)/$from.odb
read_libraries
read_constraints
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from the registers. Their clock pins are taken off the net here and
# hung on the nearest register leaf once the tree stands. Hardened slices stay
# on the tree, which balances them by the insertion delay of their views.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "[llength $macro_clock_pins] macro clock pins held back from the tree"

# CLOCK TREE
# Clock gates keep their places and the tree is built below them, so the
# slice's root gate stays at its clk pin. Dummy loads are off because, with both corners loaded, the
# builder finds no master for them (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L

# Leaf nets of the tree, by the location of their buffers.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $output]
}
if {[llength $macro_clock_pins] && ![llength $leaves]} {
    error "the clock tree has no leaf buffers"
}

foreach pin $macro_clock_pins {
    lassign $pin iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf x y leaf_net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# POST-CTS CONSTRAINTS
# The port budgets follow the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# SETUP REPAIR
repair_timing -setup -repair_tns 100 -setup_margin 5

# HOLD REPAIR
# Hold is closed with 12 ps to spare at FF, which covers the 4 to 6 ps by
# which flat timing at the top reads worse than the block alone. Shift paths
# are repaired in the shift mode, where scan_en is free and the SI pins are
# timed.
repair_timing -hold -hold_margin 12

unset_case_analysis [get_ports scan_en]
set ::env(MODE) shift
read_constraints
set_propagated_clock [all_clocks]

# scan_en is constant in the functional mode, so its buffer tree to the 6,600
# scan flops and the clock gate is built here.
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 12

set ::env(MODE) func
read_constraints
set_propagated_clock [all_clocks]

# LEGALIZATION
detailed_placement {*}[placement_reach]
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout capacitance slew} > $::env(DPE_BUILD)/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint \
    > $::env(DPE_BUILD)/cts_hold.rpt

write_db $::env(DPE_BUILD)/cts.odb
