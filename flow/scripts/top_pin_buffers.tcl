# PIN BUFFERS OF THE TOP
# Sourced by top_stitch.tcl on the globally placed top, after the port logic.
#
# A net that reaches the input pins of several slices gets a buffer at each
# of those pins, in the spine, so that every slice pin hangs on a two-pin net
# of its own. Without them, the router's Steiner trees of the nets that all
# slices receive (rev_*, ctl_*, the walker answer, test_mode: 192 nets with
# two or more south pins) laid their trunks along the row of cells that holds
# the pins, which lies inside the slices and has no horizontal capacity; the
# overflow then spread some 12 um into the south row of slices (runs/010).
#
# The buffers of one net stand in one row, the same in every slice, so that
# the net's trunk runs straight along the spine, and the nets take turns over
# DPE_PIN_BUFFER_ROWS rows, so that the trunks spread over the spine's height
# near the pins. They are not dont_touch, because repair_design then cannot
# buffer the nets that drive them (RSZ-3006).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(DPE_PIN_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "no master $::env(DPE_PIN_BUFFER) for the pin buffers"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows $::env(DPE_PIN_BUFFER_ROWS)
set gap [expr {round($::env(DPE_PIN_BUFFER_GAP) * $dbu)}]

# Slice input pins whose net has another load besides them.
set shared {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpe_slice"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        # The clock tree gives each slice its own branch.
        if {[$net getName] eq "clk"} continue
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads < 2} continue
        dict lappend shared [$net getName] $iterm
    }
}

set count 0
set index 0
foreach net_name [lsort -dictionary [dict keys $shared]] {
    set net [$block findNet $net_name]
    set offset [expr {($index % $rows) * $row_height}]
    incr index
    foreach iterm [dict get $shared $net_name] {
        set slice [$iterm getInst]
        set box [$slice getBBox]
        lassign [$iterm getAvgXY] found pin_x pin_y
        # The south row is mirrored, with its pins on its north edge.
        if {[$slice getOrient] eq "MX"} {
            set y [expr {[$box yMax] + $gap + $offset}]
        } else {
            set y [expr {[$box yMin] - $gap - $offset - $row_height}]
        }
        set name "pinbuf_[$slice getName]_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set pin_net [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $pin_net
        foreach buffer_iterm [$buffer getITerms] {
            if {[$buffer_iterm isInputSignal]} {
                $buffer_iterm connect $net
            } elseif {[$buffer_iterm isOutputSignal]} {
                $buffer_iterm connect $pin_net
            }
        }
        $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        incr count
    }
}
global_connect
puts "$count pin buffers on [dict size $shared] nets"
