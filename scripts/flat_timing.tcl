# sta passes no arguments to its script, so scripts/flat_timing.sh hands over
# one corner and one mode in FLAT_TIMING_* variables.
set check_name flat_timing
source scripts/check_procs.tcl

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set corner [setting CORNER]
set mode [setting MODE]
set top [setting TOP]
set block [setting BLOCK]
set instances [setting INSTANCES]
set netlists [setting NETLISTS]
set sdc [setting SDC]
set out [setting OUT]
set top_spef [setting TOP_SPEF none]
set block_spef [setting BLOCK_SPEF none]
set ideal [setting IDEAL_CLOCKS 0]
set path_count [setting PATHS 10]
file mkdir $out
set started [clock seconds]

proc progress {what} {
    puts "flat_timing: $::corner $::mode $what at [expr {[clock seconds] - $::started}] s"
}

# LIBERTY
# One corner per session, so that no view mixes the slow and fast tables.
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { fail "unknown corner $corner" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
    require_file $library
    if {[catch {read_liberty $library} message]} {
        fail "read_liberty $library: $message"
    }
}

# NETLISTS
foreach netlist $netlists {
    require_file $netlist
    if {[catch {read_verilog $netlist} message]} {
        fail "read_verilog $netlist: $message"
    }
}
if {[catch {link_design $top} message] || [sta::top_instance] eq "NULL"} {
    fail "link_design $top: $message"
}

# A cell or module that no file defines is linked as an empty black box, which
# the timer would pass silently. Taps, fill and decap have no Liberty and no
# connection, so only a black box with a connected pin counts.
proc connected {inst} {
    set pins [$inst pin_iterator]
    set found 0
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

set unlinked {}
set leaf_count 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} {
        incr leaf_count
    } elseif {[connected $inst]} {
        lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
    }
}
if {[llength $unlinked]} {
    fail "unlinked design, instances without a cell or module: [llength $unlinked], first [lindex $unlinked 0]"
}
foreach name $instances {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
        fail "unlinked design, instance $name of $block is missing"
    }
    if {[$inst is_leaf] || [[$inst cell] name] ne $block} {
        fail "unlinked design, $name is [[$inst cell] name] and not the netlist of $block"
    }
}
progress "linked $top, $leaf_count cells with a Liberty view,"

# PARASITICS
proc read_parasitics {top_spef block_spef instances} {
    if {[catch {read_spef $top_spef} message]} {
        fail "read_spef $top_spef: $message"
    }
    foreach name $instances {
        if {[catch {read_spef -path $name $block_spef} message]} {
            fail "read_spef -path $name $block_spef: $message"
        }
    }
}

proc check_annotation {out} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set channel [open $out/parasitic_annotation.txt w]
    puts $channel $annotation
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "unparsed parasitic annotation report, see $out/parasitic_annotation.txt"
    }
    if {$unannotated > 0 || $partial > 0} {
        fail "missing SPEF coverage, $unannotated drivers unannotated and $partial partly, see $out/parasitic_annotation.txt"
    }
}

if {$top_spef ne "none"} {
    require_file $top_spef
    require_file $block_spef
    read_parasitics $top_spef $block_spef $instances
    check_annotation $out
    progress "parasitics read"
}

# CONSTRAINTS
# With the tree built, the SDC's port budgets count from the registers' mean
# arrival, which sdc.tcl measures once the clocks are propagated.
if {!$ideal} {
    set ::clock_tree_built 1
}
set ::env(MODE) $mode
require_file $sdc
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc $sdc (MODE=$mode): $message"
}

# The top's SDC sees no macros, so their 10% derate for a typical-only view is
# added here, as in the slice's SDC.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# A set_load after the SPEF is timed wrongly until the SPEF is read again.
# Every level is read again, because a top SPEF read alone leaves the nets
# across the slice boundary partly annotated.
if {$top_spef ne "none"} {
    read_parasitics $top_spef $block_spef $instances
    check_annotation $out
    progress "parasitics read again"
}

progress "constraints read"

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
# With no constrained path the worst slack stays at the timer's infinity,
# which would read as a pass.
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
    if {$slack > 1.0} {
        fail "no constrained $check path"
    }
}

# Setup and hold are both searched in every session, though each search costs
# minutes at full size, because hold across the slice boundary can miss at SS
# while it is met at FF.
foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew capacitance fanout} > $out/$check.rpt
}

progress "slack found"

# BOUNDARY PATHS
# Paths through a block instance's pins leave or enter a slice.
proc boundary_pins {instances direction} {
    set pins {}
    foreach name $instances {
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin direction] eq $direction} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set inputs [boundary_pins $instances input]
set outputs [boundary_pins $instances output]
if {[llength $instances] && (![llength $inputs] || ![llength $outputs])} {
    fail "no pins found on the block instances $instances"
}

sta::set_report_path_format full_clock_expanded
set crossing {}
foreach {side check} {max setup min hold} {
    foreach {label pins} [list into $inputs out_of $outputs] {
        set worst none
        if {[llength $pins]} {
            set ends [find_timing_paths -path_delay $side -through $pins -group_path_count $path_count -sort_by_slack]
            if {[llength $ends]} {
                set worst [ps [[lindex $ends 0] slack]]
            }
            sta::redirect_file_begin $out/crossing_${label}_$check.rpt
            sta::report_path_ends $ends
            sta::redirect_file_end
        }
        dict set crossing $check $label $worst
    }
}
progress "boundary paths found"

# CLOCK ARRIVAL
# Latency of the rising edge at each flop's clock pin, early and late, split
# into the top's flops and the flops inside the blocks. Macros are left out.
# Vertex arrivals keep their cell delays under an ideal clock, so nothing is
# measured then.
proc latency_summary {values} {
    if {![llength $values]} {
        return "none"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return "[ps $low]/[ps $mean]/[ps $high]"
}

set groups [dict create top {} block {}]
set early_all {}
set late_all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {![string match *_ASAP7_75t_* [[$inst liberty_cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} continue
    if {![regexp { clk [\^v] \(clock (prop|ideal)\)} [$late tag]]} continue
    set name [get_full_name $inst]
    set group top
    foreach block_name $instances {
        if {[string match $block_name/* $name]} {
            set group block
            break
        }
    }
    dict lappend groups $group [$late arrival]
    lappend late_all [$late arrival]
    lappend early_all [$early arrival]
}
set top_count [llength [dict get $groups top]]
set block_count [llength [dict get $groups block]]
if {$top_count + $block_count == 0} {
    fail "no flop is clocked by clk"
}
set top_latency ideal
set block_latency ideal
set offset ideal
set skew ideal
if {!$ideal} {
    set top_latency [latency_summary [dict get $groups top]]
    set block_latency [latency_summary [dict get $groups block]]
    set offset none
    if {$top_count && $block_count} {
        set offset [ps [expr {[tcl::mathop::+ {*}[dict get $groups block]] / $block_count
                              - [tcl::mathop::+ {*}[dict get $groups top]] / $top_count}]]
    }
    set skew [ps [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$early_all]}]]
}

progress "clock arrival measured"

# SUMMARY
# One line for scripts/flat_timing.sh, which judges it.
puts [join [list "flat_timing: result" \
    corner=$corner mode=$mode cells=$leaf_count \
    clocks=[expr {$ideal ? "ideal" : "propagated"}] \
    spef=[expr {$top_spef eq "none" ? "skipped" : "read"}] \
    setup_wns_ps=[ps $setup_wns] setup_tns_ps=[ps $setup_tns] \
    hold_wns_ps=[ps $hold_wns] hold_tns_ps=[ps $hold_tns] \
    setup_into_ps=[dict get $crossing setup into] setup_out_ps=[dict get $crossing setup out_of] \
    hold_into_ps=[dict get $crossing hold into] hold_out_ps=[dict get $crossing hold out_of] \
    top_flops=$top_count top_latency_ps=$top_latency \
    block_flops=$block_count block_latency_ps=$block_latency \
    offset_ps=$offset skew_ps=$skew] " "]
