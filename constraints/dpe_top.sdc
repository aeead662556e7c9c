set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift bist}} {
    error "dpe_top.sdc: unknown MODE $mode"
}

# CLOCKS
# In shift the tester drives clk and csr_clk in phase from one source.
if {$mode eq "shift"} {
    set clk_period 10000
    set csr_period 10000
} else {
    set clk_period 909
    set csr_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SLICE CONSTANTS
# At PARK_DEPTH 8 the slice drives walk tag bits 4 and 3 from ties, so its
# timing view has no arc for them. The case analysis makes the top's holding
# flops of these bits constant instead of unconstrained.
set_case_analysis 0 [get_pins {u_slice*/walk_req_tag[3] u_slice*/walk_req_tag[4]}]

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

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]
set tck_outside [at_mean_arrival tck]

# PORT BUDGETS
# In shift the tester drives and samples every port but the TAP 40% of the
# period after the clock. The scan inputs keep that share in every mode.
if {$mode eq "shift"} {
    set desc_budget 4000
    set host_budget 4000
    set walk_budget 4000
    set csr_budget 4000
} else {
    set desc_budget 350
    set host_budget 480
    set walk_budget 450
    set csr_budget 1600
}
set scan_budget [expr {0.40 * $clk_period}]

# RECEIVE PORTS
set desc_inputs [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$clk_outside -max $desc_budget $desc_inputs
set_input_delay {*}$clk_outside -min 0 $desc_inputs
set_output_delay {*}$clk_outside -max $desc_budget [get_ports desc*_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports desc*_ready]

# HOST WRITE PORTS
set_input_delay {*}$clk_outside -max $host_budget [get_ports host*_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports host*_ready]
set host_outputs [get_ports {host*_valid host*_cmd[*]}]
set_output_delay {*}$clk_outside -max $host_budget $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# WALKER PORT
set walk_inputs [get_ports {walk_req_ready walk_rsp_valid walk_rsp_tag[*] walk_rsp_ok walk_rsp_ppn[*] walk_rsp_write walk_rsp_gen[*]}]
set walk_outputs [get_ports {walk_req_valid walk_req_key[*] walk_req_vpn[*] walk_req_tag[*] walk_rsp_ready}]
set_input_delay {*}$clk_outside -max $walk_budget $walk_inputs
set_input_delay {*}$clk_outside -min 0 $walk_inputs
set_output_delay {*}$clk_outside -max $walk_budget $walk_outputs
set_output_delay {*}$clk_outside -min 0 $walk_outputs

# REGISTER PORT
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr_outside -max $csr_budget $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max $csr_budget $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# TAP
set_input_delay {*}$tck_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# SCAN
# Scan ports count from clk, which csr_clk follows in phase during shift.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
# scan_out is defined only in shift, where the tester samples it. In func and
# bist it shows the last flop of a slice chain with no receiver, so it keeps
# only a tenth of the period, which holds it within one clk cycle.
if {$mode eq "shift"} {
    set scan_out_budget $scan_budget
} else {
    set scan_out_budget [expr {0.10 * $clk_period}]
}
set_output_delay {*}$clk_outside -max $scan_out_budget [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out[*]]

# RESETS
# The resets assert asynchronously at their synchronizers, so they are bounded
# to one clk period instead of being timed to a clock.
set resets [get_ports {rst_n csr_rst_n trst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# The register port crosses between csr_clk and clk through handshake
# synchronizers, and BIST start, done and fail cross between tck and clk. Each
# crossing is bounded to one clk period so held data settles before its
# synchronized qualifier, and hold is not checked across it.
if {$mode ne "shift"} {
    set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
    set_max_delay 909 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
    set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
}
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
