# TARGETED POST-ROUTE REPAIR, sourced by eco.tcl in its targeted round, with
# the incremental router started and the SPEF of the input's wires read.
#
# The resizer estimates the nets that it changes with no wire (EST-0027), so
# on the repaired top repair_design saw 61 slew faults and left the scan-enable
# nets of the cloned clock gates at 456 ps against 320 ps in the SPEF's timing.
# Here the loads of every net with a pin over the slew limit are split by place
# into groups of at most DPE_ECO_SPLIT_LOADS, each behind its own buffer at the
# group's centre, and a net with one far load gets a buffer half way.

set split_loads 8
if {[info exists ::env(DPE_ECO_SPLIT_LOADS)]} {
    set split_loads $::env(DPE_ECO_SPLIT_LOADS)
}
set split_buffer BUFx4f_ASAP7_75t_R
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# One mode's constraints at a time. read_sdc adds to what is loaded, so a
# mode read after func kept func's exceptions between clk and csr_clk (a
# 909 ps bound and no hold check), and shift's hold across them went
# unrepaired. Deleting the clocks first crashed the timer (ORD-2018, on an
# input delay's reference pin), so shift takes those four exceptions off by
# unset_path_exceptions. The test ports' case analysis is taken off before
# each mode, so scan_en stays free in shift.
proc read_mode {mode} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set ::env(MODE) $mode
    read_constraints
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
        foreach {from to} {clk csr_clk csr_clk clk} {
            unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
        }
        # Under func's 909 ps bound from clk to csr_clk, scan_en's 4 ns
        # budget into csr_clk's clock gates reads about -4.4 ns.
        if {[sta::worst_slack -max] < -1000} {
            error "func's exceptions between clk and csr_clk still hold in shift"
        }
    }
    puts "$mode constraints: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"
}

# Pins and cells by their database names, whose brackets the timer may read
# as a pattern.
proc sta_object {kind name} {
    set found [get_$kind -quiet $name]
    if {[llength $found] != 1} {
        set found [get_$kind -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $found] != 1} {
        error "no single one of $kind is named $name"
    }
    return $found
}
proc sta_pin {iterm} {
    return [sta_object pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Pins over a slew limit in the loaded mode, at either corner.
proc slew_faults {} {
    tee -quiet -variable log {report_check_types -max_slew -violators -format end}
    set pins {}
    foreach line [split $log \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Bisects the loads along their wider spread until each group is small enough.
proc load_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [lindex $load 1] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex $a 1 $index] - [lindex $b 1 $index]}
    }} $index] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [load_groups [lrange $sorted $half end] $limit]]
}

proc net_of_pin {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "the slew report names $name, whose cell is not in the database"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the slew report names $name, which is on no net"
    }
    return [$iterm getNet]
}

set ::split_count 0
# Input pins of hardened blocks whose slew is over DPE_ECO_BLOCK_PIN_SLEW
# (ps). The slice's timing views hold one setup and hold value an arc, at no
# input slew, so the top cannot see a slow edge at a slice pin slow down the
# slice's input buffer: flat timing read -50.3 ps into slice 0 with 291 ps at
# its pin, where the top's own timing read the path as met.
proc block_pin_faults {block} {
    if {![info exists ::env(DPE_ECO_BLOCK_PIN_SLEW)]} {
        return {}
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set slew [get_property [sta_pin $iterm] slew_max]
            if {$slew > $::env(DPE_ECO_BLOCK_PIN_SLEW)} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "[llength $pins] block input pins over $::env(DPE_ECO_BLOCK_PIN_SLEW) ps of slew"
    return $pins
}

proc split_slow_nets {block limit buffer dbu} {
    set nets [dict create]
    foreach name [concat [slew_faults] [block_pin_faults $block]] {
        set net [net_of_pin $block $name]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            puts "$name is on [$net getName], a [$net getSigType] net or one that reaches a port: not split"
            continue
        }
        if {[dict exists $::split_nets [$net getName]]} continue
        dict set nets [$net getName] $net
    }
    foreach name [dict keys $nets] {
        dict set ::split_nets $name 1
    }
    set buffers 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] - x y
            if {[$iterm isOutputSignal]} {
                set driver [list $iterm [list $x $y]]
            } else {
                lappend loads [list $iterm [list $x $y]]
            }
        }
        if {$driver eq ""} {
            error "$name has no driving cell"
        }
        if {[llength $loads] == 1} {
            lassign [lindex $driver 1] x0 y0
            lassign [lindex $loads 0 1] x1 y1
            set groups [list [list [list [lindex $loads 0]] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]]
        } else {
            set groups {}
            foreach group [load_groups $loads $limit] {
                set sx 0
                set sy 0
                foreach load $group {
                    lassign [lindex $load 1] x y
                    incr sx $x
                    incr sy $y
                }
                set n [llength $group]
                lappend groups [list $group [list [expr {$sx / $n}] [expr {$sy / $n}]]]
            }
        }
        foreach entry $groups {
            lassign $entry group place
            set pins {}
            foreach load $group {
                lappend pins [sta_pin [lindex $load 0]]
            }
            lassign $place x y
            # Without names, insert_buffer -load_pins crashed while naming
            # the new cell (signal 11 in dbBlock::makeNewInstName).
            insert_buffer -buffer_cell $buffer -load_pins $pins \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name eco_split_$::split_count -net_name eco_split_net_$::split_count
            incr ::split_count
            incr buffers
        }
    }
    puts "[dict size $nets] nets over the slew limit split behind $buffers buffers"
    return [dict size $nets]
}

# SLEW, in func and in shift with scan_en free (the scan-enable nets carry
# their slew in every mode), in one pass: a net keeps its SPEF after its
# loads move behind buffers, so the timer here cannot judge the split, and a
# second pass only chained buffers on the same nets.
set ::split_nets [dict create]
foreach mode {func shift} {
    read_mode $mode
    split_slow_nets $block $split_loads $split_buffer $dbu
}

# LATE CLOCK. With DPE_ECO_LATE_CLOCK_ROOM (ps) set, each register that
# misses setup at SS in func is traced back through its clock buffers to its
# clock gate, and a buffer (DPE_ECO_LATE_CLOCK_CELL) follows that gate, so
# that all its registers are clocked later by the buffer's delay. It is added
# only where the paths that those registers launch keep that much setup
# slack; hold is repaired after it in every mode.
# The registers that a cell's output reaches through the tree's buffers and
# clock gates, walked in the database.
proc register_cells {block driver} {
    set registers {}
    set nets {}
    foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]] || ![$master isSequential]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend registers [sta_object cells [$inst getName]]
            }
        }
    }
    return $registers
}
# The clock gate ahead of a register, through buffers only.
proc clock_gate_of {block inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    set net [$clock getNet]
    for {set hop 0} {$hop < 12} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc worst_from {cells} {
    set worst 1e9
    foreach path [find_timing_paths -from $cells -path_delay max -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
if {[info exists ::env(DPE_ECO_LATE_CLOCK_ROOM)]} {
    read_mode func
    set gates [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set sta_inst [$pin instance]
        if {$sta_inst eq "" || $sta_inst eq "NULL"} continue
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set gate [clock_gate_of $block $inst]
        if {$gate eq ""} {
            puts "[$inst getName] misses setup by [get_property $path slack] ps and has no clock gate ahead of it"
            continue
        }
        dict lappend gates [$gate getName] [get_property $path slack]
    }
    dict for {name slacks} $gates {
        set gate [$block findInst $name]
        set registers [register_cells $block $gate]
        set room [worst_from $registers]
        set miss [tcl::mathfunc::min {*}$slacks]
        puts "$name: [llength $slacks] registers miss setup by up to [format %.1f $miss] ps; the [llength $registers] registers below it launch with [format %.1f $room] ps"
        if {$room < $::env(DPE_ECO_LATE_CLOCK_ROOM)} {
            puts "$name: less than $::env(DPE_ECO_LATE_CLOCK_ROOM) ps, no buffer added"
            continue
        }
        set net [[$gate findITerm GCLK] getNet]
        insert_buffer -buffer_cell $::env(DPE_ECO_LATE_CLOCK_CELL) -net [sta_object nets [$net getName]] \
            -buffer_name late_$name -net_name late_${name}_net
        puts "$name: late_$name added; those below it launch with [format %.1f [worst_from $registers]] ps"
    }
    puts "setup after the late clocks: [sta::worst_slack -max] ps"
}

# HOLD in each mode, shift with scan_en free: sign-off times clk against
# csr_clk in shift, where the repaired top read -52 ps into the register
# port's read-data registers.
foreach mode {func shift bist} {
    read_mode $mode
    repair_timing -hold -hold_margin 6
    puts "$mode: hold [sta::worst_slack -min] ps, setup [sta::worst_slack -max] ps"
}
