source flow/scripts/common.tcl
source flow/scripts/handoff_libraries.tcl
read_db $::env(DPE_BUILD)/final.odb

define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}
read_spef $::env(DPE_HANDOFF_SPEF)

# CONSTRAINTS OF THE MODE
set mode $::env(DPE_HANDOFF_MODE)
set ::env(MODE) $mode
set ::clock_tree_built 1
read_constraints

# MODE COPY
# The copy must read without the sign-off helpers, so each port budget's
# reference register, which the SDC looks up at the mean clock arrival, is
# written in by name as this layout gives it.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source

set selection {set mode func\nif \{\[info exists ::env\(MODE\)\]\} \{\n    set mode \$::env\(MODE\)\n\}\n}
if {[regsub $selection $text "set mode $mode\n" text] != 1} {
    error "$::env(SDC_FILE) does not select its mode from MODE as expected"
}
if {[regsub {source /opt/signoff/sdc.tcl\n} $text {} text] != 1} {
    error "$::env(SDC_FILE) does not source the mean-arrival helper once"
}

foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $text]] {
    regexp {\[at_mean_arrival (\S+)\]} $clock -> name
    set words [at_mean_arrival $name]
    if {[dict exists $words -reference_pin]} {
        set pin [get_full_name [dict get $words -reference_pin]]
        set literal "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
    } else {
        set literal "\[list -clock $name\]"
    }
    puts "$mode: $name budgets count from $literal"
    set text [string map [list $clock $literal] $text]
}
if {[string match *at_mean_arrival* $text]} {
    error "$::env(SDC_FILE) calls at_mean_arrival in a form this copy does not resolve"
}

set copy [open $::env(DPE_HANDOFF_SDC) w]
puts -nonewline $copy $text
close $copy
