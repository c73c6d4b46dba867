# ----------------------------------------------------------------------------
# prach_top.sdc  top level constraints for every mode
# ----------------------------------------------------------------------------
# Units: ps and fF (the ASAP7 Liberty units).

source /opt/signoff/sdc.tcl

# The mode comes from SIGNOFF_MODE. The flow leaves it unset and times the
# functional clocks with scan_en and test_mode free, so that shift and capture
# paths get setup and hold repair along with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
    error "prach_top.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axil_clk is clk divided by two outside the block, rising edges aligned, so
# the two clocks are timed together as synchronous clocks.
if {$mode eq "shift"} {
    set core_period 5000.0
    set axil_period 5000.0
} else {
    set core_period  941.0
    set axil_period 1882.0
}
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 28.0 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk axil_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional and memory BIST modes: no test logic in the path.
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Capture: test_mode bypasses the reset and power-good synchronizers and opens
# the clock gates, and the scan flops take their functional input.
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Shift: scan_en is left free and timed as a data input with the shift
# mode's 2500 ps budget, from the tester to every scan flop's SE pin. Both
# inputs of each scan flop are then timed at the shift period.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}
# Flow: test_mode is held by case analysis in every sign-off mode, so no
# timed path starts at it; paths through the bypasses stay timed.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}
# Flow: the tester drives scan_en on the 5000 ps shift clocks, and the shift
# mode times it against them. The flow has only the functional clocks, so
# scan_en gets five periods of the capturing clock for setup (4705 ps at
# clk), with hold kept at the launch edge; one period would size its tree for
# a speed that it never runs at. The hold edge counts in periods of the capturing clock (-end), because
# axil_clk registers also take scan_en and a launch-clock count would put
# their hold check two axil_clk periods late.
if {$mode eq "flow"} {
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold  4 -end -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outside delays as the requirements give them. In shift every port has
# 2500 ps, half the 5000 ps scan period.
proc shift_or {budget} {
    upvar 1 mode mode
    expr {$mode eq "shift" ? 2500.0 : $budget}
}

# Flow: hold repair keeps 25 ps over the bound at every data input, since the
# extraction read port hold up to 20 ps under global route's estimate. The
# input buffer is the port net's driver, so the delay lands at the port side.
# The ECO times the extraction and sets ::input_hold_margin to 0.
proc input_min {} {
    upvar 1 mode mode
    if {$mode ne "flow"} {
        return 0.0
    }
    if {[info exists ::input_hold_margin]} {
        return [expr {-$::input_hold_margin}]
    }
    return -25.0
}

set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# Tone stream, clk
set tone_inputs [get_ports {s_tone_tdata[*] s_tone_tuser[*] s_tone_tlast s_tone_tvalid}]
set_input_delay  {*}$core -max [shift_or 470.0] $tone_inputs
set_input_delay  {*}$core -min [input_min]      $tone_inputs
set_output_delay {*}$core -max [shift_or 470.0] [get_ports s_tone_tready]
set_output_delay {*}$core -min 0.0              [get_ports s_tone_tready]

# Report stream, clk
set report_outputs [get_ports {m_rpt_tdata[*] m_rpt_tlast m_rpt_tvalid}]
set_output_delay {*}$core -max [shift_or 376.0] $report_outputs
set_output_delay {*}$core -min 0.0              $report_outputs
set_input_delay  {*}$core -max [shift_or 376.0] [get_ports m_rpt_tready]
set_input_delay  {*}$core -min [input_min]      [get_ports m_rpt_tready]

# Pass-through bus, clk
set_input_delay  {*}$core -max [shift_or 423.0] [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay  {*}$core -min [input_min]      [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core -max [shift_or 423.0] [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core -min 0.0              [get_ports {pt_out_data[*] pt_out_valid}]

# AXI4-Lite, axil_clk
set_input_delay  {*}$axil -max [shift_or 941.0] [get_ports s_axil_*  -filter "direction == input"]
set_input_delay  {*}$axil -min [input_min]      [get_ports s_axil_*  -filter "direction == input"]
set_output_delay {*}$axil -max [shift_or 941.0] [get_ports s_axil_*  -filter "direction == output"]
set_output_delay {*}$axil -min 0.0              [get_ports s_axil_*  -filter "direction == output"]

# Test controls and the clk chains
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay  {*}$core -max [shift_or 470.0] $core_test_inputs
set_input_delay  {*}$core -min [input_min]      $core_test_inputs
set_output_delay {*}$core -max [shift_or 470.0] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0.0              [get_ports {scan_out[0] scan_out[1]}]

# Flow: scan_en takes the tester's 2500 ps less the 295 ps by which five clk
# periods fall short of the shift period, so that the multicycle leaves the
# path to each clk scan flop and partition pin the shift mode's 2472 ps. At 470
# ps it would have 4207 ps, which the resizer meets with one long series of
# buffers that misses in shift.
if {$mode eq "flow"} {
    set scan_en_outside [expr {2500.0 - (5000.0 - 5 * $core_period)}]
    set_input_delay {*}$core -max $scan_en_outside [get_ports scan_en]
}

# The PD_PRACH chains, clk
set partition_scan_in  [get_ports {scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set partition_scan_out [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max [shift_or 470.0] $partition_scan_in
set_input_delay  {*}$core -min [input_min]      $partition_scan_in
set_output_delay {*}$core -max [shift_or 470.0] $partition_scan_out
set_output_delay {*}$core -min 0.0              $partition_scan_out

# The axil_clk chain
set_input_delay  {*}$axil -max [shift_or 470.0] [get_ports {scan_in[2]}]
set_input_delay  {*}$axil -min [input_min]      [get_ports {scan_in[2]}]
set_output_delay {*}$axil -max [shift_or 470.0] [get_ports {scan_out[2]}]
set_output_delay {*}$axil -min 0.0              [get_ports {scan_out[2]}]

# Resets and power-good
# All three are asynchronous to both clocks in every mode. In the functional
# and BIST modes each reaches only the data pin of its synchronizer's first
# stage, which clears no flop, so every reset reaches the logic and the ports
# from a synchronizer register on timed paths. In the test modes each passes
# the synchronizers' bypass, and the tester changes it only while the clocks
# are stopped. Each is therefore bounded to one period of its clock from the
# pin, with no hold check. The bound counts from the clock edge, since
# -ignore_clock_latency leaves the tree's latency out of the required time,
# and it replaces the 470 ps outside budget on every path.
set_input_delay -clock clk      0.0 [get_ports {rst_n prach_pwr_good}]
set_input_delay -clock axil_clk 0.0 [get_ports axil_rst_n]
# Core reset and power-good, one clk period from the pin
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n prach_pwr_good}]
# AXI4-Lite reset, one axil_clk period from the pin
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]
# Asynchronous inputs, no hold or removal check
set_false_path -hold -from [get_ports {rst_n axil_rst_n prach_pwr_good}]

# Outside the functional and BIST modes test_mode is free or high, and a
# reset then reaches the ready and valid gates at the ports through the
# bypass, with no register. The tester changes the resets only while the
# clocks are stopped, so these paths are not timed; the functional paths
# from the synchronizer registers to the same outputs stay timed.
if {$mode in {flow shift capture}} {
    set reset_gated_outputs [get_ports {s_tone_tready m_rpt_tvalid s_axil_awready s_axil_wready
                                        s_axil_arready s_axil_bvalid s_axil_rvalid}]
    # Reset assertion to the gated outputs, asynchronous
    set_false_path -from [get_ports {rst_n axil_rst_n}] -to $reset_gated_outputs
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# The partition's Liberty gives its pins no slew limit, so repair would leave
# the long spine nets into them unbuffered. The kit's 320 ps limit is set on
# the whole design to cover them.
set_max_transition 320.0 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
