read_db $::env(DPE_BUILD)/4_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# CLOCK GATES
# Every gate's test enable must come from scan_en so that all gates open in
# shift. Synthesis ties the test enable of the gates it adds low.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tie ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        }
    }
    if {$tie eq ""} {
        error "[$inst getName]/SE is neither on scan_en nor tied low"
    }
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same drive and Vt. Both store D and drive QN,
# so the function is unchanged while SE is low.
set excluded {}
if {[info exists ::env(DPE_SCAN_EXCLUDE)]} {
    set excluded $::env(DPE_SCAN_EXCLUDE)
}
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
        }

        # odb cannot swap masters with different pins, so the scan flop replaces
        # the plain one and takes over its name, nets and place.
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend unscannable "[$inst getName] ($master_name)"
    }
}
if {[llength $unscannable]} {
    puts [join $unscannable \n]
    error "[llength $unscannable] sequential cells cannot be scanned"
}
puts "$swapped flops swapped to scan flops"

global_connect
write_db $::env(DPE_BUILD)/5_scan.odb
