source flow/scripts/common.tcl
read_db $::env(DPE_BUILD)/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {round($::env(DPE_CHANNEL) * $dbu)}]

# SLICE ROWS
# Slices 0 to 3 form the north row and 4 to 7 the south row, column c holding
# slices c and c + 4. The south row is mirrored so both rows face the spine.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpe_slice"} {
        lappend slices [list [regsub -all {\D} [$inst getName] ""] $inst]
    }
}
if {[llength $slices] != 8} {
    error "expected eight dpe_slice, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]

foreach item [lsort -integer -index 0 $slices] {
    lassign $item number inst
    set column [expr {$number % 4}]
    set x [expr {[$core xMin] + $column * ($width + $channel)}]
    if {$number < 4} {
        $inst setOrient R0
        $inst setLocation $x [expr {[$core yMax] - $height}]
    } else {
        $inst setOrient MX
        $inst setLocation $x [$core yMin]
    }
    $inst setPlacementStatus FIRM
}

check_macros

write_db $::env(DPE_BUILD)/2_macros.odb
