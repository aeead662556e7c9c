source flow/scripts/common.tcl

# THRESHOLD-VOLTAGE ECO
# A round that changes no wire: combinational cells on paths with less than
# DPE_VT_ECO_MARGIN (ps) of setup slack at SS become their SLVT twins. The
# ASAP7 flavours share one footprint and one set of pin shapes, so the routed
# wires stay as they are and the SPEF of the input still holds. It follows the
# post-route repair, whose second round could not run: with the incremental
# router started, repair_timing stops on the first round's guides (RSZ-0074),
# and without it a pin swap crashes the router's callback.
set from $::env(DPE_VT_ECO_FROM)
set to $::env(DPE_VT_ECO_TO)
set margin $::env(DPE_VT_ECO_MARGIN)

read_db $::env(DPE_BUILD)/$from.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(DPE_BUILD)/$from.spef
read_spef -corner fast $::env(DPE_BUILD)/$from.spef

set block [ord::get_db_block]
puts "before: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

proc slvt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name - stem]} {
        return ""
    }
    return [[ord::get_db] findMaster ${stem}SL]
}

set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    set candidates [dict create]
    foreach end $ends {
        foreach point [get_property $end points] {
            set inst [[get_property $point pin] instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL"} continue
            set master [$db_inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set twin [slvt_twin $master]
            if {$twin eq "" || $twin eq "NULL"} continue
            dict set candidates [$db_inst getName] [list $db_inst $twin]
        }
    }
    if {[dict size $candidates] == 0} break
    dict for {name item} $candidates {
        lassign $item db_inst twin
        $db_inst swapMaster $twin
        incr swapped
    }
    puts "round $round: [llength $ends] endpoints under $margin ps, [dict size $candidates] cells to SLVT,\
        setup now [sta::worst_slack -max] ps"
}
puts "$swapped cells swapped to SLVT"

# CLOCK SLEW
# A clock driver whose sinks see more than DPE_VT_ECO_CLOCK_SLEW (ps) at SS
# becomes its SLVT twin. Sign-off holds clock slew to 60 ps at TT; the
# register file's two clock pins load one leaf with 50 fF, where sign-off read
# 73 ps at TT and this session reads 104.5 ps at SS, so 78 ps at SS stands for
# 55 ps at TT on such a net.
# The largest slew, rise or fall, at SS at the sinks of a clock net.
proc sink_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            error "the timer has no pin [$iterm getName]"
        }
        foreach transition {rise fall} {
            set slew [get_property $pin slew_max_$transition]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}
set clock_swaps 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set worst [sink_slew $net]
    if {$worst <= $::env(DPE_VT_ECO_CLOCK_SLEW)} continue
    set twin [slvt_twin [$driver getMaster]]
    if {$twin eq "" || $twin eq "NULL"} {
        puts "clock net [$net getName]: [format %.1f $worst] ps at SS, its driver [$driver getName] has no SLVT twin"
        continue
    }
    $driver swapMaster $twin
    incr clock_swaps
    puts [format "clock net %s: %.1f ps at SS, %.1f ps after its driver %s went to SLVT" \
        [$net getName] $worst [sink_slew $net] [$driver getName]]
}
puts "$clock_swaps clock drivers swapped to SLVT"

# Hold is read in both modes: a faster cell may shorten a hold path.
puts "after: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps (func)"
unset_case_analysis [get_ports scan_en]
set ::env(MODE) shift
read_constraints
set_propagated_clock [all_clocks]
puts "after: hold [sta::worst_slack -min] ps (shift)"
if {[sta::worst_slack -min] < 0} {
    error "the swaps broke hold in shift"
}
set ::env(MODE) func
read_constraints
set_propagated_clock [all_clocks]
if {[sta::worst_slack -min] < 0} {
    error "the swaps broke hold in func"
}

check_placement -verbose
write_db $::env(DPE_BUILD)/$to.odb
