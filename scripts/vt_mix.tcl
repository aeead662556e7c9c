# openroad passes no arguments to its script, so the design and the limit come
# from the environment (VT_MIX_DESIGN, VT_MIX_LIMIT in percent).
if {![info exists ::env(VT_MIX_DESIGN)]} {
    error "VT_MIX_DESIGN must name a netlist (.v) or a database (.odb)"
}
set design $::env(VT_MIX_DESIGN)
set limit 32.0
if {[info exists ::env(VT_MIX_LIMIT)]} {
    set limit $::env(VT_MIX_LIMIT)
}
if {![file exists $design]} {
    error "$design is missing"
}

# MASTERS
# One master name for each instance. Macros and hardened blocks are counted
# apart, so that a top is judged on its own cells only.
set masters {}
set macros 0
if {[string match *.odb $design]} {
    read_db $design
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$design has no block"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } else {
            lappend masters [$master getName]
        }
    }
} elseif {[string match *.v $design]} {
    set netlist [open $design]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]} {
            if {[string match *_ASAP7_75t_* $line]} {
                error "unparsed line in $design: $line"
            }
            continue
        }
        if {$master eq "module"} continue
        if {[string match *_ASAP7_75t_* $master]} {
            lappend masters $master
        } else {
            incr macros
        }
    }
    close $netlist
} else {
    error "$design is neither a .v netlist nor an .odb database"
}

# COUNT
set counts [dict create R 0 L 0 SL 0]
set physical 0
foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts $vt
    } else {
        error "$master is not an ASAP7 standard cell of a known Vt"
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

puts "vt_mix: $design, $total standard cells, $physical taps, fill and decap left out, $macros macros"
if {$total == 0} {
    error "no standard cells counted in $design"
}
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts [format "vt_mix: %-4s %7d  %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "vt_mix: FAIL, SLVT is %.1f%% of the standard cells, above %s%%" $share $limit]
    exit 1
}
puts [format "vt_mix: PASS, SLVT is %.1f%% of the standard cells, at most %s%%" $share $limit]
