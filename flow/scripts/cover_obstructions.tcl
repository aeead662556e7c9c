# Replace the abstract's obstructions by the die outline on every routing
# layer up to the slice's top layer. write_abstract_lef covers only the
# bounding box of what it finds, which grows when a routed net runs past the
# core edge, so the placed and the routed slice gave different abstracts.
proc cover_obstructions {lef_file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set microns [$block getDefUnits]
    set width [format %.3f [expr {double([$die dx]) / $microns}]]
    set height [format %.3f [expr {double([$die dy]) / $microns}]]

    set layers {}
    set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            lappend layers [$layer getName]
        }
    }

    set source [open $lef_file]
    set text [read $source]
    close $source
    set cover "  OBS\n"
    foreach layer $layers {
        append cover "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;\n"
    }
    append cover "  END\n"
    if {![regsub {  OBS\n.*?\n  END\n} $text $cover text]} {
        error "$lef_file has no OBS section"
    }
    set copy [open $lef_file w]
    puts -nonewline $copy $text
    close $copy
    puts "obstructions of $lef_file cover $width x $height um on [llength $layers] layers"
}
