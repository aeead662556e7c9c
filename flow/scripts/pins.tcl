source flow/scripts/common.tcl
read_db $::env(DPE_BUILD)/2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# PORT ORDER
# West to east along the spine edge: descriptor in, control and revocation,
# clock, reset and test, walker, write out.
set groups {
    {in_*}
    {ctl_* rev_*}
    {clk rst_n wake busy test_mode scan_* bist_*}
    {walk_*}
    {wr_*}
}

set ordered [ports_matching $groups]
set ports [ports_matching {*}]
if {[llength $ordered] != [llength $ports]} {
    error "[expr {[llength $ports] - [llength $ordered]}] ports fall in no pin group"
}

# SPINE EDGE
# Pins are spread evenly over the core width on the spine edge.
set pitch [expr {([$core xMax] - [$core xMin]) / double([llength $ordered] + 1)}]
if {$::env(DPE_PIN_EDGE) eq "bottom"} {
    set edge_y [$die yMin]
} else {
    set edge_y [$die yMax]
}
set count 0
foreach name $ordered {
    incr count
    set x [expr {([$core xMin] + $count * $pitch) / $dbu}]
    place_pin -pin_name $name -layer $::env(DPE_PIN_LAYER) -location [list $x [expr {$edge_y / double($dbu)}]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}
puts "[llength $ordered] pins on the $::env(DPE_PIN_EDGE) edge, [format %.3f [expr {$pitch / $dbu}]] um apart"

write_db $::env(DPE_BUILD)/3_pins.odb
