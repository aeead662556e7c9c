# PORT LOGIC OF THE TOP
# Sourced by top_stitch.tcl on the globally placed top. The logic between two
# groups of ports and their first registers is moved next to those ports,
# spread over a box, and the repair stage legalizes it with the rest. Tried
# first as placement regions: the global placer diverged on them (GPL-0304),
# and regions made after it left 416 of the column queues' registers without a
# legal place (DPL-0036), while legalizing with a wider reach had not ended
# after ten minutes.
#
# - host*_cmd and host*_valid come from the host buffers' output registers
#   (u_write_merge.g_host[*]), and host*_ready reaches only those buffers'
#   registers. Placed by the timer alone, the buffers stood 150 to 200 um from
#   the east edge, and the ports missed their 480 ps budgets by up to 152 ps
#   after the tree, through four repeaters of wire (runs/006, runs/008). The
#   buffers' inputs from the columns are register to register paths with the
#   whole period.
# - walk_rsp_* are captured by the walker answer registers. The valid flops
#   stood at their slices, and walk_rsp_valid missed its 450 ps budget by up
#   to 149 ps; their outputs to the slices have the whole period.
# - walk_req_* come from the walker arbiter's output buffer and the walker
#   port enable. Left to the timer, the buffer's valid gate stood away from
#   the enable flop that the answer box holds, and walk_req_valid missed its
#   450 ps budget by 121 ps at placement.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set slice_height [expr {[[[ord::get_db] findMaster dpe_slice] getHeight] / $dbu}]
set slice_width [expr {[[[ord::get_db] findMaster dpe_slice] getWidth] / $dbu}]
set spine_bottom [expr {[$core yMin] / $dbu + $slice_height}]
set spine_top [expr {[$core yMax] / $dbu - $slice_height}]
set channel_centre [expr {[$core xMin] / $dbu + 2 * $slice_width + 1.5 * $::env(DPE_CHANNEL)}]

# The cells from a port to its first registers, both included: forward from
# an input, backward from an output.
proc port_cone {port_pattern} {
    set block [ord::get_db_block]
    set cone [dict create]
    set front {}
    foreach bterm [$block getBTerms] {
        if {![string match $port_pattern [string map {\\ {}} [$bterm getName]]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        lappend front [list $net [$bterm getIoType]]
    }
    if {![llength $front]} {
        error "no port matches $port_pattern"
    }
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net direction
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $cone [$inst getName]]} continue
                if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
                if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
                dict set cone [$inst getName] $inst
                if {[$master isSequential]} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
                    if {$direction eq "INPUT" && [$other isOutputSignal]} {
                        lappend next [list [$other getNet] INPUT]
                    }
                    if {$direction eq "OUTPUT" && [$other isInputSignal]} {
                        lappend next [list [$other getNet] OUTPUT]
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $cone]
}

# move_into_box NAME {x0 y0 x1 y1} (um) INSTANCES: the instances go into the
# box, spread over it where they stood outside it.
proc move_into_box {name box instances} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set index 0
    foreach inst $instances {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set width [expr {$x1 - $x0 - [$master getWidth]}]
        set height [expr {$y1 - $y0 - [$master getHeight]}]
        if {$x < $x0 || $x > $x0 + $width} {
            set x [expr {$x0 + ($index * 1733) % $width}]
        }
        if {$y < $y0 || $y > $y0 + $height} {
            set y [expr {$y0 + ($index * 2917) % $height}]
        }
        $inst setLocation $x $y
        incr index
    }
    puts [format "%s: %d instances in (%.1f %.1f) to (%.1f %.1f)" $name [llength $instances] {*}$box]
}

# move_cone NAME BOX PORT_PATTERN...: the cones of the ports go into the box.
proc move_cone {name box args} {
    set members [dict create]
    foreach pattern $args {
        foreach inst [port_cone $pattern] {
            dict set members [$inst getName] $inst
        }
    }
    move_into_box $name $box [dict values $members]
}

set width $::env(DPE_HOST_BOX_WIDTH)
move_cone host_ports [list [expr {[$core xMax] / $dbu - $width}] $spine_bottom [expr {[$core xMax] / $dbu}] $spine_top] \
    host0_cmd* host1_cmd* host0_valid host1_valid host0_ready host1_ready

lassign $::env(DPE_WALK_BOX_SIZE) width height
move_cone walk_answer [list [expr {$channel_centre - $width / 2}] [expr {$spine_top - $height}] \
    [expr {$channel_centre + $width / 2}] $spine_top] \
    walk_rsp_* walk_req_*

# SPINE STAGES
# The crossbar's relay and host port 0's carry split a path across the
# spine in two. The placer sees only two-pin nets on them and may leave a
# stage at either end of its path, so each is moved to a box where its two
# halves are about equal: the relay between the transport registers at the
# west end and the east slices' descriptor pins, the carry between columns 0
# and 1 and the host buffers.
foreach {name centre patterns} [list relay $::env(DPE_RELAY_X) {u_xbar.relay_*} \
                                     carry $::env(DPE_CARRY_X) {u_write_merge.g_host?0?.g_carry.carry_*}] {
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend members $inst
            }
        }
    }
    if {![llength $members]} {
        error "no instance matches $patterns"
    }
    set half [expr {$::env(DPE_STAGE_BOX_WIDTH) / 2.0}]
    move_into_box $name [list [expr {$centre - $half}] $spine_bottom [expr {$centre + $half}] $spine_top] $members
}

