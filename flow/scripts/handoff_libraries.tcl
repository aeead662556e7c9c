# The kit's libraries of a corner with this level's own. The top lists the
# slice's slow view as its extra library, so it takes the slice view of the
# corner asked for.
proc corner_libraries {corner} {
    set kit [dict get {slow WC typical TC fast BC} $corner]
    set libraries $::env(${kit}_NLDM_LIB_FILES)
    foreach library $::env(ADDITIONAL_LIBS) {
        lappend libraries [regsub {_slow\.lib$} $library "_$corner.lib"]
    }
    foreach library $libraries {
        if {![file exists $library]} {
            error "$library is missing"
        }
    }
    return $libraries
}

proc read_cell_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}
