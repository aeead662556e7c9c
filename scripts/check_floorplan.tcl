set db_file $::env(DPE_BUILD)/placed.odb
if {[info exists ::env(DPE_CHECK_DB)]} {
    set db_file $::env(DPE_CHECK_DB)
}
read_db $db_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed measured target} {
    puts [format "%-4s %-18s %-46s %s" [expr {$passed ? "ok" : "FAIL"}] $name $measured $target]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / $::dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# Standard cells, taps and macros over the core area.
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(DPE_UTILIZATION)
set tolerance $::env(DPE_UTILIZATION_TOLERANCE)
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% (%.0f of %.0f um2)" $utilization $used $core_area] "${target}% +/- $tolerance"

# OUTLINE
set aspect [expr {double([$die dy]) / [$die dx]}]
result aspect [expr {abs($aspect / $::env(DPE_ASPECT) - 1.0) <= 0.01}] \
    [format "%.3f (%.3f x %.3f um)" $aspect [microns [$die dx]] [microns [$die dy]]] "$::env(DPE_ASPECT) +/- 1%, taller than wide"

# MACRO KEEP-OUT
# No standard cell may stand within the row halo of a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x_min [expr {[$box xMin] - $halo_x}]
    set x_max [expr {[$box xMax] + $halo_x}]
    set y_min [expr {[$box yMin] - $halo_y}]
    set y_max [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $x_max && [$cell_box xMax] > $x_min && [$cell_box yMin] < $y_max && [$cell_box yMax] > $y_min} {
            incr intruders
        }
    }
}
result keep-out [expr {$intruders == 0}] "$intruders cells inside a macro halo" \
    "none within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# MACRO ORIENTATION
# Each macro's signal pins must face the central channel.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set misturned {}
foreach macro $macros {
    set pin_x 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set shape [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr pins
    }
    set box [$macro getBBox]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x [expr {$pin_x / $pins}]
    if {($pin_x - $macro_x) * ($center_x - $macro_x) <= 0} {
        lappend misturned "[$macro getName] [$macro getOrient]"
    }
}
result macro-orientation [expr {[llength $misturned] == 0}] \
    "[expr {[llength $macros] - [llength $misturned]}] of [llength $macros] face the channel" "pins toward the core centre"
foreach item $misturned {
    puts "     $item"
}

# PORTS
set edge $::env(DPE_PIN_EDGE)
set off_edge {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set on_edge 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {($edge eq "bottom" && [$box yMin] == [$die yMin]) || ($edge eq "top" && [$box yMax] == [$die yMax])} {
                set on_edge 1
            }
        }
    }
    if {!$on_edge} {
        lappend off_edge [$bterm getName]
    }
}
result port-edge [expr {[llength $off_edge] == 0}] \
    "[expr {$signal_ports - [llength $off_edge]}] of $signal_ports on the $edge edge" "all on the $edge edge"
foreach name [lrange $off_edge 0 9] {
    puts "     $name"
}

# PORT ORDER
# West to east: descriptor in, control and revocation, walker, write out.
set previous_east -1
set order_ok 1
foreach {group patterns} {descriptor {in_*} control {ctl_* rev_*} walker {walk_*} write {wr_*}} {
    set west ""
    set east ""
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        set box [$bterm getBBox]
        if {$west eq "" || [$box xMin] < $west} {
            set west [$box xMin]
        }
        if {$east eq "" || [$box xMax] > $east} {
            set east [$box xMax]
        }
    }
    if {$west eq "" || $west <= $previous_east} {
        set order_ok 0
    }
    set previous_east $east
}
result port-order $order_ok "groups [expr {$order_ok ? "in order" : "out of order"}]" "descriptor, control, walker, write"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                incr high_shapes
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
                incr high_shapes
            }
        }
    }
}
result routing-layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M6" && $::env(DPE_SUPPLY_PIN_LAYER) eq "M6" && $high_shapes == 0}] \
    "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), supply pins $::env(DPE_SUPPLY_PIN_LAYER), $high_shapes shapes above" "M2-M6 signals, supply pins on M6"

# SCAN CHAINS
# Each chain is traced back from its scan_out through buffers and lockup latches.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc scan_source {net} {
    set latched 0
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports] && [[lindex $ports 0] getIoType] eq "INPUT"} {
            return [list port [lindex $ports 0] $latched]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none "" $latched]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst $latched]
        } elseif {[string match DLL* $master]} {
            set latched 1
            set net [[$inst findITerm D] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list other $inst $latched]
        }
    }
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set long_hops 0
set chain_problems {}
for {set chain 0} {$chain < $::env(DPE_SCAN_CHAINS)} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
        lappend chain_problems "scan_out\[$chain\] missing"
        lappend lengths 0
        continue
    }
    lassign [scan_source [$scan_out getNet]] kind item latched
    set length 0
    set last 1
    while {$kind eq "flop"} {
        if {$last && [string match $::env(DPE_SCAN_NOT_LAST) [$item getName]]} {
            lappend chain_problems "chain $chain ends on [$item getName]"
        }
        set last 0
        incr length
        lassign [scan_source [[$item findITerm SI] getNet]] kind previous latched
        if {$kind eq "flop" && !$latched} {
            lassign [$item getLocation] x y
            lassign [$previous getLocation] px py
            if {abs($x - $px) + abs($y - $py) > $::env(DPE_SCAN_MAX_HOP) * $dbu} {
                incr long_hops
            }
        }
        set item $previous
    }
    if {$kind ne "port" || [$item getName] ne "scan_in\[$chain\]"} {
        lappend chain_problems "chain $chain does not start at scan_in\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balanced [expr {$longest > 0 && ($longest - $shortest) <= $::env(DPE_SCAN_BALANCE) * $longest}]
result scan-chains [expr {[llength $chain_problems] == 0 && $balanced && $chained == $scan_flops}] \
    "[join $lengths " + "] of $scan_flops flops" "$::env(DPE_SCAN_CHAINS) chains within [expr {100 * $::env(DPE_SCAN_BALANCE)}]%, all flops"
result scan-hops [expr {$long_hops == 0}] "$long_hops unlatched hops over $::env(DPE_SCAN_MAX_HOP) um" "none"
foreach problem $chain_problems {
    puts "     $problem"
}

if {$failures} {
    error "$failures floorplan checks failed on $db_file"
}
