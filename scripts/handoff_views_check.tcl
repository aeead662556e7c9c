# openroad passes no arguments, so DPE_HANDOFF_DIR names the level's hand-off
# folder and DESIGN_NAME the level.
source flow/scripts/handoff_libraries.tcl
set level $::env(DESIGN_NAME)
set folder $::env(DPE_HANDOFF_DIR)
set corners {slow typical fast}
set failures 0

proc result {name passed measured target} {
    puts [format "%-4s %-20s %-50s %s" [expr {$passed ? "ok" : "FAIL"}] $name $measured $target]
    if {!$passed} {
        incr ::failures
    }
}

# Run a read and return its warnings and errors, or the error it stopped on.
proc read_quietly {command} {
    if {[catch {tee -quiet -variable log $command} message]} {
        return [list "ERROR $message"]
    }
    return [lsearch -all -inline -regexp [split $log \n] {WARNING|ERROR}]
}

proc details {problems} {
    foreach problem [lrange $problems 0 9] {
        puts "     $problem"
    }
    if {[llength $problems] > 10} {
        puts "     and [expr {[llength $problems] - 10}] more"
    }
}

# FILES
set names [list $level.gds $level.lef $level.v $level.spef]
foreach corner $corners {
    lappend names ${level}_$corner.lib
}
foreach mode {func shift bist} {
    lappend names ${level}_$mode.sdc
}
foreach name $names {
    if {![file exists $folder/$name] || [file size $folder/$name] == 0} {
        error "$folder/$name is missing or empty"
    }
}

# NETLIST
read_cell_lefs
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}
set problems [read_quietly [list read_verilog $folder/$level.v]]
if {![llength $problems]} {
    lappend problems {*}[read_quietly [list link_design $level]]
}
set block [ord::get_db_block]
result netlist [expr {![llength $problems] && $block ne "NULL"}] "[llength $problems] warnings" "$level.v links as $level"
details $problems
if {$block eq "NULL"} {
    error "$folder/$level.v did not link"
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort $ports]

proc compare {name found} {
    set missing {}
    set extra {}
    foreach port $::ports {
        if {$port ni $found} {
            lappend missing "no $port"
        }
    }
    foreach port $found {
        if {$port ni $::ports} {
            lappend extra "$port is no netlist port"
        }
    }
    set problems [concat $missing $extra]
    result $name [expr {![llength $problems]}] "[llength $found] signal pins, [llength $problems] differences" \
        "the [llength $::ports] ports of $::level.v"
    details $problems
}

# SPEF
set problems [read_quietly [list read_spef $::env(DPE_HANDOFF_DIR)/$level.spef]]
result spef [expr {![llength $problems]}] "[llength $problems] warnings" "reads against $level.v"
details $problems

# LEF
set problems [read_quietly [list read_lef $folder/$level.lef]]
set master [[ord::get_db] findMaster $level]
set pins {}
set supplies {}
if {$master eq "NULL"} {
    lappend problems "no macro $level"
} else {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend pins [$mterm getName]
        }
    }
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set size [format "%.3f x %.3f" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
    lassign $::env(DIE_AREA) x0 y0 x1 y1
    set die [format "%.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {$size ne $die} {
        lappend problems "macro is $size um, the die $die um"
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        lappend problems "supply pins [lsort $supplies], not VDD VSS"
    }
}
result lef [expr {![llength $problems]}] "[llength $problems] problems" "reads, one macro $level of the die size"
details $problems
if {$master ne "NULL"} {
    compare lef-pins [lsort $pins]
}

# LIBERTY
foreach corner $corners {
    set library $folder/${level}_$corner.lib
    set problems [read_quietly [list read_liberty -corner $corner $library]]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        lappend problems "no cell ${level}_$corner/$level"
    }
    result liberty-$corner [expr {![llength $problems]}] "[llength $problems] warnings" "reads, one cell $level"
    details $problems
    if {$cell ne ""} {
        set pins {}
        # write_timing_model gives the supplies as plain input pins.
        foreach pin [get_lib_pins -of_objects $cell] {
            if {![$pin is_bus] && ![$pin is_pwr_gnd] && [get_name $pin] ni $supplies} {
                lappend pins [get_name $pin]
            }
        }
        compare liberty-$corner-pins [lsort $pins]
    }
}

if {$failures} {
    error "$failures view checks failed in $folder"
}
