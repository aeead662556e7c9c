proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(DPE_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(DPE_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Read the SDC and stop on any warning, so a name that matches nothing fails the stage.
proc read_constraints {} {
    tee -quiet -variable log [list read_sdc $::env(SDC_FILE)]
    set problems [lsearch -all -inline -regexp [split $log \n] {WARNING|ERROR}]
    if {[llength $problems]} {
        puts [join $problems \n]
        error "$::env(SDC_FILE) does not read cleanly"
    }
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops.
proc check_constrained {} {
    tee -quiet -variable log {check_setup -verbose}
    if {[string trim $log] ne ""} {
        puts $log
        error "check_setup is not clean"
    }
}

proc set_wire_parasitics {} {
    source $::env(SET_RC_TCL)
    # Clock nets are routed on M5 (19 ohm/um), not the platform's 51 ohm/um average.
    set_wire_rc -clock -layer M5
}
