read_db build/dpe_slice/placed.odb
set block [ord::get_db_block]

# SRAM TURNED
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to MY"
        break
    }
}

# PORT MOVED OFF THE SPINE EDGE
set bterm [$block findBTerm busy]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 60000 [expr {[$die yMax] - 192}] 60024 [$die yMax]
$bpin setPlacementStatus PLACED
puts "moved busy to the north edge"

file mkdir build/ci
write_db build/ci/damaged_slice.odb
