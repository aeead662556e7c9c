source flow/scripts/common.tcl

# POST-ROUTE REPAIR. The first round (DPE_ECO_FROM unset) takes routed.odb to
# eco.odb with the resizer's repairs, and vt_eco.tcl follows it with swaps
# that change no wire. A targeted round (DPE_ECO_FROM, DPE_ECO_SPEF and
# DPE_ECO_TO set) starts from the Vt round's database with the SPEF of its
# wires and repairs what sign-off still reads: slew on long nets, which it
# splits by hand, late capture behind clock gates, and hold in every mode.
# It runs no setup repair: on the slice, repair_design and repair_timing in
# a second round stopped on the first round's guides (RSZ-0074), and a pin
# swap crashed the router's callback.
set from routed
set spef routed
set to eco
set prior_drc route_drc.rpt
if {[info exists ::env(DPE_ECO_FROM)]} {
    set from $::env(DPE_ECO_FROM)
    set spef $::env(DPE_ECO_SPEF)
    set to $::env(DPE_ECO_TO)
    set prior_drc eco_drc.rpt
}
set targeted [expr {$from ne "routed"}]
read_db $::env(DPE_BUILD)/$from.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layer_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# PARASITICS
# The SPEF of the routed layout serves both corners.
read_spef -corner slow $::env(DPE_BUILD)/$spef.spef
read_spef -corner fast $::env(DPE_BUILD)/$spef.spef

# Pins and places of every net and cell before the repair, so that only the
# nets that the repair touches lose their wiring.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# The fillers and decaps that the router saw, to put back after the repair.
set old_fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend old_fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] \
        {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# The incremental router starts from the guides saved with the routed
# database. A full global route here gave every net new guides, and the
# detailed router then met 850,000 violations against the old wires.
remove_fillers
routing_layers
global_route -start_incremental

# REPAIR
if {$targeted} {
    source flow/scripts/eco_targets.tcl
} else {
    # Slew and capacitance first, then setup at SS and hold at FF in the
    # functional mode, and hold again in shift, where scan_en is free.
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -repair_tns 100 -setup_margin 3
    repair_timing -hold -hold_margin 6

    # The top repairs hold in bist as well, whose clocking differs from func's at
    # the BIST segments and the slices' wake.
    set hold_modes shift
    if {[info exists ::env(DPE_ECO_HOLD_MODES)]} {
        set hold_modes $::env(DPE_ECO_HOLD_MODES)
    }
    foreach mode $hold_modes {
        set ::env(MODE) $mode
        read_constraints
        set_propagated_clock [all_clocks]
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
        }
        repair_timing -hold -hold_margin 6
    }
}

set ::env(MODE) func
read_constraints
set_propagated_clock [all_clocks]

# LEGALIZATION
# Neighbours may move to make room for resized cells. Their nets are routed
# again with the others whose pins moved. With DPE_ECO_LOCK set, cells that
# the repair left as they were stay locked while the new and resized cells
# are legalized: the top's first post-route repair moved enough neighbours
# that 1,523 nets had to be routed again, and that route did not end.
set locked {}
if {[info exists ::env(DPE_ECO_LOCK)]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "[llength $locked] unchanged cells locked for legalization"
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL
# With DPE_ECO_KEEP_FILL set (the top), the fillers and decaps that no new,
# moved or resized cell overlaps go back where the router saw them, and the
# gaps left over get plain fillers, so that the layout around untouched cells
# stays as it was routed. It was tried against the 1,681 M1 spacing faults of
# the top's first post-route router pass, which it did not change (runs/021).
# The slice places all fill anew.
if {[info exists ::env(DPE_ECO_KEEP_FILL)]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend changed $y [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    foreach filler $old_fillers {
        lassign $filler name master orient x y status
        set clash 0
        if {[dict exists $changed $y]} {
            set right [expr {$x + [$master getWidth]}]
            foreach span [dict get $changed $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    set clash 1
                    break
                }
            }
        }
        if {$clash} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    puts "$restored of [llength $old_fillers] fillers back in place"
    # The placer's filler_placement does not see fillers as taken sites, so
    # the gaps are filled here: every row that a change, a filler left out or
    # a moved cell's old place touches is swept, and its free sites get
    # plain fillers, widest first.
    set plain_fillers {}
    foreach name [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "FILL_CELLS names $name, which is not in the libraries"
        }
        lappend plain_fillers $master
    }
    set plain_fillers [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $plain_fillers]
    if {![llength $plain_fillers]} {
        error "FILL_CELLS has no FILLER cell for the gaps"
    }
    set rows_to_fill [dict create]
    foreach y [dict keys $changed] {
        dict set rows_to_fill $y 1
    }
    foreach filler $old_fillers {
        if {[$block findInst [lindex $filler 0]] eq "NULL"} {
            dict set rows_to_fill [lindex $filler 4] 1
        }
    }
    dict for {name old_master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $old_master eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation]} continue
        set height [[[ord::get_db] findMaster $old_master] getHeight]
        set y0 [lindex [dict get $places $name] 1]
        for {set y $y0} {$y < $y0 + $height} {incr y $row_height} {
            dict set rows_to_fill $y 1
        }
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $rows_to_fill $y]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set new_fillers 0
    # Each round names its fillers after itself (FILLER_ECO_, FILLER_ECO3_),
    # since the fillers of an earlier round are put back with their names.
    set filler_prefix [string toupper FILLER_${to}_]
    set overlaps 0
    # Plain fillers, widest first, from left up to right in a row.
    proc fill_gap {block row left right fillers prefix count_var} {
        upvar $count_var count
        lassign [$row getOrigin] x0 y
        set site [[$row getSite] getWidth]
        if {($left - $x0) % $site || ($right - $x0) % $site} {
            error "a gap in row [$row getName] from $left to $right is off the site grid"
        }
        while {$left < $right} {
            set placed 0
            foreach master $fillers {
                if {$left + [$master getWidth] <= $right} {
                    set inst [odb::dbInst_create $block $master $prefix$count]
                    if {$inst eq "NULL"} {
                        error "a filler named $prefix$count is already in the database"
                    }
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left $y
                    $inst setPlacementStatus PLACED
                    incr left [$master getWidth]
                    incr count
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "a gap of [expr {$right - $left}] in row [$row getName] is narrower than any filler"
            }
        }
    }
    foreach row [$block getRows] {
        lassign [$row getOrigin] x0 y
        if {![dict exists $rows_to_fill $y]} continue
        set x1 [expr {$x0 + [$row getSiteCount] * [[$row getSite] getWidth]}]
        set spans {}
        if {[dict exists $taken $y]} {
            set spans [lsort -integer -index 0 [dict get $taken $y]]
        }
        set cursor $x0
        foreach span $spans {
            lassign $span left right
            if {$right <= $x0 || $left >= $x1} continue
            if {$left < $cursor && $cursor > $x0} {
                incr overlaps
            }
            if {$left > $cursor} {
                fill_gap $block $row $cursor $left $plain_fillers $filler_prefix new_fillers
            }
            if {$right > $cursor} {
                set cursor $right
            }
        }
        if {$cursor < $x1} {
            fill_gap $block $row $cursor $x1 $plain_fillers $filler_prefix new_fillers
        }
    }
    if {$overlaps} {
        error "$overlaps cells overlap in the rows swept for fill"
    }
    puts "$new_fillers new fillers in [dict size $rows_to_fill] rows"
} else {
    filler_placement $::env(FILL_CELLS)
}
# check_placement reports overlapping fillers as a warning only.
tee -variable placement_log {check_placement -verbose}
if {[regexp {DPL-0005|overlaps} $placement_log]} {
    error "the repaired placement has overlapping cells"
}
global_connect

# INCREMENTAL ROUTE
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "$touched nets changed by the repair"

# Nets that the detailed router left with violations are routed again too.
set report [open $::env(DPE_BUILD)/$prior_drc]
set violating {}
foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set violating $name 1
    }
}
close $report
foreach name [dict keys $violating] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "$prior_drc names $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[dict size $violating] nets with routing violations routed again"

# Every scan-enable net loses its wiring as well, so that the router computes
# access for all SE pins: in three repairs (two at the top, one at the slice)
# it stopped on the SE pin of a scan flop on an untouched scan-enable net
# (DRT-1231), though the routed database holds an access point for that pin
# and no cell near it had changed. A net whose wiring is destroyed before the
# route has never stopped it.
set changed [expr {$touched + [dict size $violating]}]
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$changed == 0 || $pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict set scan_enable_nets [[$pin getNet] getName] [$pin getNet]
}
dict for {name net} $scan_enable_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[dict size $scan_enable_nets] scan-enable nets routed again"

# Nets on which an earlier attempt of this stage stopped (see the route below).
set reroute_file $::env(DPE_BUILD)/${to}_reroute_nets.txt
set reroute_nets {}
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    set reroute_nets [split [string trim [read $channel]] \n]
    close $channel
}
foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$reroute_file names $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[llength $reroute_nets] nets named in $reroute_file routed again"

global_route -end_incremental -congestion_report_file $::env(DPE_BUILD)/congestion_$to.rpt

# The router's first pass visits the whole die however few nets changed (36
# minutes at the top), so it runs only when a net lost its wiring.
if {$changed > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set passes {}
    if {[info exists ::env(DPE_ECO_END_ITER)]} {
        set passes [list -droute_end_iter $::env(DPE_ECO_END_ITER)]
    }
    # A route run again in the same session after DRT-1231 starts from the
    # stopped router's state: on the slice it met 1,819 faults that no pass
    # cleared. So the stage ends instead, naming the stopped pin's net in the
    # reroute file, and make runs it again from the routed database.
    if {[catch {tee -variable route_log \
            [list detailed_route -output_drc $::env(DPE_BUILD)/${to}_drc.rpt -verbose 1 {*}$passes]} message]} {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log - pin]} {
            # The router names the pin as the database does, brackets escaped.
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "the router stopped on $pin, whose cell is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set channel [open $reroute_file a]
            puts $channel [$net getName]
            close $channel
            error "the router stopped on $pin; [$net getName] is added to $reroute_file"
        }
        error $message
    }
} else {
    close [open $::env(DPE_BUILD)/${to}_drc.rpt w]
}

write_db $::env(DPE_BUILD)/$to.odb
