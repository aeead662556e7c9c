source flow/scripts/common.tcl
read_db $::env(DPE_BUILD)/2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spread the pins evenly from one point to another along one die edge (um).
proc spread {names layer x0 y0 x1 y1} {
    set count [llength $names]
    set index 0
    foreach name $names {
        incr index
        set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1.0)}]
        if {$x0 == $x1} {
            set size {0.192 0.024}
        } else {
            set size {0.024 0.192}
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    }
    return $count
}

set slice_height [expr {[[[ord::get_db] findMaster dpe_slice] getHeight] / $dbu}]
set slice_width [expr {[[[ord::get_db] findMaster dpe_slice] getWidth] / $dbu}]
set spine_bottom [expr {[$core yMin] / $dbu + $slice_height}]
set spine_top [expr {[$core yMax] / $dbu - $slice_height}]
set west [expr {[$die xMin] / $dbu}]
set east [expr {[$die xMax] / $dbu}]
set south [expr {[$die yMin] / $dbu}]
set north [expr {[$die yMax] / $dbu}]

# The channel between columns 1 and 2 carries the walker and register buses
# across the slice rows.
set channel_centre [expr {[$core xMin] / $dbu + 2 * $slice_width + 1.5 * $::env(DPE_CHANNEL)}]
set end_pitch 0.144                 ;# three M5 tracks

# RECEIVE PORTS
set receive [ports_matching {desc0_* desc1_* desc2_* desc3_*}]
set placed [spread $receive $::env(DPE_PIN_LAYER_SIDE) $west $spine_bottom $west $spine_top]

# HOST WRITE PORTS
set host [ports_matching {host0_* host1_*}]
incr placed [spread $host $::env(DPE_PIN_LAYER_SIDE) $east $spine_bottom $east $spine_top]

# WALKER PORT
set walker [ports_matching {walk_*}]
set half [expr {[llength $walker] * $end_pitch / 2}]
incr placed [spread $walker $::env(DPE_PIN_LAYER_END) [expr {$channel_centre - $half}] $north [expr {$channel_centre + $half}] $north]

# REGISTER PORT, TAP, SCAN, CLOCKS AND RESETS
set south_ports [ports_matching {{clk rst_n csr_clk csr_rst_n tck trst_n test_mode} {scan_*} {csr_*} {tms tdi tdo}}]
set half [expr {[llength $south_ports] * $end_pitch / 2}]
incr placed [spread $south_ports $::env(DPE_PIN_LAYER_END) [expr {$channel_centre - $half}] $south [expr {$channel_centre + $half}] $south]

if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed pins of [llength [$block getBTerms]] ports"
}
puts "$placed pins: [llength $receive] west, [llength $host] east, [llength $walker] north, [llength $south_ports] south"

write_db $::env(DPE_BUILD)/3_pins.odb
