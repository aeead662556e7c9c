set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift bist}} {
    error "dpe_slice.sdc: unknown MODE $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST MODES
if {$mode eq "shift"} {
    # Scan test holds test_mode high. scan_en stays free so capture paths are timed too.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and BIST operation keep test_mode low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional and BIST operation keep scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SPINE INTERFACE
# Inputs arrive 60% of the period after the clock, and outputs must leave
# within 30% of it, from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "wake"} {
        lappend data_inputs $port
    }
}
set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.70 * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# WAKE
# wake is checked at the root clock gate, which sees the clock ahead of the
# slice's tree (about 400 ps at SS), so the top launches it from a flop beside
# the slice and it arrives within 25% of the period.
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports wake]
set_input_delay {*}$outside -min 0 [get_ports wake]
