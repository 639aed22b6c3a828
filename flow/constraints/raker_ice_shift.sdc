# Raker-ICE scan shift mode

# Check the units
# Every figure below is in ps and fF, the units of the ASAP7 cell libraries.
# The SRAM library is in ns and pF, so it must not be the first library read.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "raker_ice_shift.sdc: the timer's units are not ps and fF"
}

# Test pins
# Hold scan_mode at 1, so that both resets act straight from their pins and
# both clock pins carry the tester clock.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en at 1, so that every scan flop takes its SI input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The macro has a typical view only, so its delays and its setup time take
# 10% instead of the 5% on the rest of the design.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester clock
# Both clock pins take the one 100 MHz tester clock, so the two trees are
# timed as a single clock and nothing crosses between them in this mode.
create_clock -name scan_clk -period 10000 [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set tester [at_mean_arrival scan_clk]

# Every port
# The reset synchronizers are bypassed here, so the reset pins are timed like
# any other input.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
