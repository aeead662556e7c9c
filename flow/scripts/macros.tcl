source flow/scripts/common.tcl
read_db $::env(DPE_BUILD)/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Instances are ordered by the digits in their names, then by name, so that
# the two macros of one bank end up in one column.
proc compare_names {a b} {
    set a_name [$a getName]
    set b_name [$b getName]
    set order [string compare [regsub -all {\D} $a_name ""] [regsub -all {\D} $b_name ""]]
    if {$order != 0} {
        return $order
    }
    return [string compare $a_name $b_name]
}

# SRAM COLUMNS
# Two columns at the north end, flush with the side edges. The west column is
# mirrored so that both columns have their pins on the central channel. The
# two macros of a column stand DPE_SRAM_GAP apart: abutting, the upper one's
# lowest pin lay 48 nm above the lower one's M4 obstruction, which sign-off's
# routing check counts as a spacing fault.
set srams [instances_of fakeram7_64x256]
if {[llength $srams] != 4} {
    error "expected four fakeram7_64x256, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

set west_x [$core xMin]
set east_x [expr {[$core xMax] - $sram_width}]
set upper_y [expr {[$core yMax] - $sram_height}]
set lower_y [expr {$upper_y - $sram_height - round($::env(DPE_SRAM_GAP) * $dbu)}]

foreach inst $srams x [list $west_x $west_x $east_x $east_x] y [list $lower_y $upper_y $lower_y $upper_y] \
        orient {MY MY R0 R0} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# HANDLE TABLE
# Beside the count logic near the write-out pins at the east end of the port
# edge, flush east so its pins face the logic.
set handle_tables [instances_of fakeregfile_128x64]
if {[llength $handle_tables] != 1} {
    error "expected one fakeregfile_128x64, found [llength $handle_tables]"
}
set table [lindex $handle_tables 0]
$table setOrient R0
$table setLocation [expr {[$core xMax] - [[$table getMaster] getWidth]}] \
    [expr {[$core yMin] + round($::env(DPE_HANDLE_TABLE_RAISE) * $dbu)}]
$table setPlacementStatus FIRM

check_macros

write_db $::env(DPE_BUILD)/2_macros.odb
