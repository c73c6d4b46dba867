# ----------------------------------------------------------------------------
# prach_corr.sdc  correlator partition constraints for every mode
# ----------------------------------------------------------------------------
# Units: ps and fF (the ASAP7 Liberty units).

source /opt/signoff/sdc.tcl

# The mode comes from SIGNOFF_MODE. The flow leaves it unset and times the
# functional clock with scan_en and test_mode free, so that shift and capture
# paths get setup and hold repair along with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
    error "prach_corr.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 5000.0
} else {
    set period 941.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional and memory BIST modes: no test logic in the path.
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Capture: test_mode bypasses the reset synchronizer and opens the clock
# gates, and the scan flops take their functional input.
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
# timed path starts at it; paths through the bypass from rst_n stay timed.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}
# Flow: the tester drives scan_en on the 5000 ps shift clock, and the shift
# mode times it against that clock. The flow has only the 941 ps clock, so
# scan_en gets five periods (4705 ps) for setup, with hold kept at the launch
# edge; one period would size its tree for a speed that it never runs at.
if {$mode eq "flow"} {
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold  4 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's budgets. The top gives its own ports half a cycle of
# outside delay (470 ps at 941 ps, 2500 ps in shift). Between the top and a
# partition both ends are registers at the ports, and the partition's clock
# pin is reached earlier than the top's registers by the partition's insertion
# delay, so both registers see one edge at the mean arrival. That register to
# register cycle is split at the partition pin:
#
#   path                                     941 ps       5000 ps (shift)
#   top register to partition pin            470          2500    delay -max
#   partition pin to port register           443          2472    left inside
#   port register to partition pin           443          2472    left inside
#   partition pin to top register            470          2500    delay -max
#
# The 28 ps setup uncertainty is charged once, inside the partition. The top
# side covers clock to output, the spine wire with its repeaters and, for
# outputs, the clamp gate beside the pin. The minimum delays are 0 ps, so the
# far register's clock to output is left as hold margin.
set outside_max [expr {$period / 2.0}]
set outside_min 0.0

set outside [at_mean_arrival clk]

# Tones and occasion control from the top's spine registers
set tone_inputs [get_ports {tone_* occ_* cfg_*}]
set_input_delay {*}$outside -max $outside_max $tone_inputs
set_input_delay {*}$outside -min $outside_min $tone_inputs

# Profile to the top's sum registers
set profile_outputs [get_ports {prof_*}]
set_output_delay {*}$outside -max $outside_max $profile_outputs
set_output_delay {*}$outside -min $outside_min $profile_outputs

# Memory BIST handshake with the top's power controller
set_input_delay  {*}$outside -max $outside_max [get_ports mbist_start]
set_input_delay  {*}$outside -min $outside_min [get_ports mbist_start]
set_output_delay {*}$outside -max $outside_max [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min $outside_min [get_ports {mbist_done mbist_fail}]

# Scan ports and test controls
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $outside_max $test_inputs
set_input_delay  {*}$outside -min $outside_min $test_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]

# Reset from the top's power controller
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports rst_n]
# In functional and BIST modes rst_n reaches only the asynchronous pins of the
# reset synchronizer, so it is bounded to one period and has no hold check. In
# the test modes it passes the synchronizer's bypass and is a plain input.
if {$mode in {func mbist}} {
    set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views for the top are written with ::abstract_view set: a driving cell there
# would be counted into every arc of the partition's Liberty.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros ship a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
