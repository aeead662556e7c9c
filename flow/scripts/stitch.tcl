read_db $::env(DPE_BUILD)/6_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(DPE_SCAN_CHAINS)
set max_hop [expr {$::env(DPE_SCAN_MAX_HOP) * $dbu}]
set column_width [expr {$::env(DPE_SCAN_COLUMN) * $dbu}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chains} {
    error "only [llength $flops] scan flops for $chains chains"
}

# CHAIN ORDER
# The flops are split by x into equal groups, one per chain. Inside a group the
# chain runs up and down columns, so each hop is short.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {[llength $flops] / $chains}]
set extra [expr {[llength $flops] % $chains}]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$per_chain + ($chain < $extra)}]
    set group [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set west [lindex $group 0 1]
    set keyed {}
    foreach flop $group {
        lassign $flop inst x y
        set column [expr {($x - $west) / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [$inst getName] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend order [lindex $item 3]
    }

    # A chain never ends on a synchronizer's first stage.
    set last [lindex $order end]
    if {[string match $::env(DPE_SCAN_NOT_LAST) [$last getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    lappend orders $order
}

# STITCHING
proc clock_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc output_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        [$inst findITerm QN] connect $net
    }
    return $net
}

set report [open $::env(DPE_BUILD)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set order [lindex $orders $chain]
    puts $report "chain $chain [llength $order] flops"
    set source_net [$scan_in getNet]
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            set source_net [output_net $previous]
            lassign [$previous getLocation] px py
            lassign [$inst getLocation] x y
            set hop [expr {abs($x - $px) + abs($y - $py)}]
            if {[clock_net $previous] ne [clock_net $inst] || $hop > $max_hop} {
                # A lockup latch on the launching clock holds the bit for half a
                # cycle where the chain changes clock branch or makes a long hop.
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
                set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
                [$latch findITerm D] connect $source_net
                [$latch findITerm CLK] connect [clock_net $previous]
                [$latch findITerm Q] connect $latch_net
                $latch setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
                $latch setPlacementStatus PLACED
                puts $report "  lockup [$latch getName]"
                set source_net $latch_net
                incr lockups
            }
        }
        [$inst findITerm SI] connect $source_net
        puts $report "  [$inst getName]"
        set previous $inst
    }

    # The RTL ties scan_out low until the chain is stitched. The port leaves
    # that net, and the tie and buffers left driving nothing go too, so that no
    # net keeps the port's name in the written netlist.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [lindex [$old_net getITerms] 0]
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![$driver isOutputSignal] || ![regexp {^(TIE|BUF)} $master_name]} break
        set input_net "NULL"
        if {[string match BUF* $master_name]} {
            set input_net [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
    $scan_out connect [output_net $previous]
}
close $report
puts "[llength $flops] scan flops in $chains chains, $lockups lockup latches"

global_connect
write_db $::env(DPE_BUILD)/7_chains.odb
