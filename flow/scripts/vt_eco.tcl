source flow/scripts/common.tcl

# THRESHOLD-VOLTAGE ECO
# A round that changes no wire: combinational cells on paths with less than
# DPE_VT_ECO_MARGIN (ps) of setup slack at SS become their SLVT twins. The
# ASAP7 flavours share one footprint and one set of pin shapes, so the routed
# wires stay as they are and the SPEF of the input still holds. It follows the
# post-route repair: on the slice its second round could not run (with the
# incremental router started, repair_timing stopped on the first round's
# guides, RSZ-0074, and without it a pin swap crashed the router's callback).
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

# REGISTERS
# Flops that launch or capture a path still under the margin become SLVT as
# well: the slice rebuilt with the R7 fix kept a walker request output 11 ps
# late after the rounds above, on a path whose every gate was SLVT already and
# whose flop gave 74 ps of clock-to-output in LVT (runs/021). Hold is read
# again in both modes below, and a flop whose swap breaks it goes back.
set flop_swaps {}
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
foreach end $ends {
    set points [get_property $end points]
    foreach point [list [lindex $points 0] [lindex $points end]] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL"} continue
        set master [$db_inst getMaster]
        if {![$master isSequential] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
        set twin [slvt_twin $master]
        if {$twin eq "" || $twin eq "NULL"} continue
        if {[lsearch -exact $flop_swaps $db_inst] >= 0} continue
        lappend flop_swaps $db_inst $master
        $db_inst swapMaster $twin
    }
}
puts "[expr {[llength $flop_swaps] / 2}] flops to SLVT on [llength $ends] endpoints under $margin ps,\
    setup now [sta::worst_slack -max] ps"

# SLEW
# The driver of a net whose pins exceed the slew limit becomes its SLVT twin:
# the same rebuild left nine loads of one NAND2x1 in RVT at 353.5 ps against
# 320 ps (runs/021).
tee -quiet -variable slew_log {report_check_types -max_slew -violators}
set slew_drivers [dict create]
set slew_pins 0
foreach line [split $slew_log \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin_name]} continue
    incr slew_pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
        error "the slew report names $pin_name, which the timer does not find"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set db_inst [sta::sta_to_db_inst [$driver instance]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} continue
        set twin [slvt_twin [$db_inst getMaster]]
        if {$twin eq "" || $twin eq "NULL"} continue
        dict set slew_drivers [$db_inst getName] [list $db_inst $twin]
    }
}
if {[regexp {VIOLATED} $slew_log] && $slew_pins == 0} {
    error "the slew report has violations but no line was read"
}
dict for {name item} $slew_drivers {
    lassign $item db_inst twin
    $db_inst swapMaster $twin
}
puts "$slew_pins pins over the slew limit, [dict size $slew_drivers] drivers to SLVT"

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

# Hold is read in both modes: a faster cell may shorten a hold path. A flop
# swap that breaks hold goes back to its own flavour.
proc hold_by_mode {} {
    set result {}
    foreach mode {shift func} {
        set ::env(MODE) $mode
        read_constraints
        set_propagated_clock [all_clocks]
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
        }
        lappend result $mode [sta::worst_slack -min]
    }
    return $result
}
set holds [hold_by_mode]
if {[lindex $holds 1] < 0 || [lindex $holds 3] < 0} {
    foreach {db_inst master} $flop_swaps {
        $db_inst swapMaster $master
    }
    puts "hold broken ($holds): [expr {[llength $flop_swaps] / 2}] flops back to their own flavour"
    set holds [hold_by_mode]
}
puts "after: setup [sta::worst_slack -max] ps, hold [lindex $holds 3] ps (func), [lindex $holds 1] ps (shift)"
if {[lindex $holds 1] < 0} {
    error "the swaps broke hold in shift"
}
if {[lindex $holds 3] < 0} {
    error "the swaps broke hold in func"
}

check_placement -verbose
write_db $::env(DPE_BUILD)/$to.odb
