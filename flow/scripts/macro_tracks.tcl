source flow/scripts/common.tcl
read_db $::env(DPE_BUILD)/2_macros.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# MACRO PINS ON TRACKS
# The fakeram and fakeregfile pins are 24 nm wide on M4, whose tracks are
# 48 nm apart. Placed off track, the detailed router can reach some of them
# only through neighbouring pins (DRT-0418, then DRT-0255), so every macro is
# moved down by less than one pitch to put its pin centres on the tracks. All
# move the same way, so the stacked SRAMs stay clear of each other.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getDirection] ne "HORIZONTAL"} continue
                set grid [$block findTrackGrid $layer]
                lassign [$grid getGridPatternY 0] origin count step
                set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
                lappend offsets [expr {($centre - $origin) % $step}] $step
            }
        }
    }
    set shifts [lsort -unique -integer [dict keys $offsets]]
    if {[llength $shifts] != 1} {
        error "[$inst getName]: pins lie at [llength $shifts] different track offsets"
    }
    set offset [lindex $shifts 0]
    set step [dict get $offsets $offset]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$box yMin] - $offset >= [$core yMin]} {
        set delta [expr {-$offset}]
    } else {
        set delta [expr {$step - $offset}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $delta}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] moved by $delta nm in y"
}

check_macros

write_db $::env(DPE_BUILD)/2_macros.odb
