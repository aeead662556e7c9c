source flow/scripts/common.tcl
read_db $::env(DPE_BUILD)/3_pins.odb

set block [ord::get_db_block]

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNELS WITHOUT ROWS
# Only the channel between columns 1 and 2, which carries the walker and
# register buses, keeps its rows. In the others the placer and repair_design
# put buffers of long nets that cross the slices, and the global router then
# had to join them on the slices' blocked layers (runs/008): their rows and
# taps are removed, so every top cell lies in the spine or that channel.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpe_slice"} {
        set box [$inst getBBox]
        lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The channel (0 to 2, west to east) that holds the point x y, or -1 for a
# point that lies in no channel (in the spine).
proc channel_of {x y} {
    set beside 0
    set west 0
    foreach slice $::slice_boxes {
        lassign $slice x0 y0 x1 y1
        if {$y > $y0 && $y < $y1} {
            set beside 1
            if {$x1 <= $x} {
                incr west
            }
        }
    }
    if {!$beside} {
        return -1
    }
    return [expr {$west - 1}]
}

proc closed_channel {box} {
    set channel [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [expr {$channel >= 0 && $channel != $::env(DPE_OPEN_CHANNEL)}]
}

set taps_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    if {[closed_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr taps_removed
    }
}
set rows_removed 0
foreach row [$block getRows] {
    if {[closed_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr rows_removed
    }
}
if {$rows_removed == 0} {
    error "no channel row was removed"
}
puts "$rows_removed channel rows and $taps_removed taps removed"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails and M5/M6 straps serve the spine and channels; M7 to M9 carry power
# over the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Thirteen M7 pairs to a column (137.088 um), one centred on each slice, since
# sign-off feeds a slice's M6 pins at their centre. At 10.8 um the straps met
# the pins up to 4.4 um off centre. M8 runs four times denser than M9, so that
# the current of each bump spreads over several M7 straps (runs/016).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.545 -offset 9.761
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices bring their supply on M6 straps, which the M7 straps pick up.
define_pdn_grid -name slices -macro -cells dpe_slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supply

write_db $::env(DPE_BUILD)/4_grid.odb
