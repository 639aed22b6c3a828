# Raker-ICE functional mode

# Check the units
# Every figure below is in ps and fF, the units of the ASAP7 cell libraries.
# The SRAM library is in ns and pF, so it must not be the first library read.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "raker_ice_func.sdc: the timer's units are not ps and fF"
}

# Test pins
# Hold scan_mode at 0, so that both resets pass their synchronizers and each
# clock pin carries its own clock.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en at 0, so that every scan flop takes its D input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Core clock
# The bounds across the clock crossings below are one core period.
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set core [at_mean_arrival clk]

# Request and sense ingress
set ingress [get_ports {req_valid req_data* sense_valid sense_data*}]
set_input_delay {*}$core -max 420 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 375 [get_ports {req_ready sense_ready}]
set_output_delay {*}$core -min 0 [get_ports {req_ready sense_ready}]

# LLR egress
set_input_delay {*}$core -max 375 [get_ports llr_ready]
set_input_delay {*}$core -min 0 [get_ports llr_ready]
set egress [get_ports {llr_valid llr_last llr_data*}]
set_output_delay {*}$core -max 375 $egress
set_output_delay {*}$core -min 0 $egress

# Plane fill
set fill [get_ports {fill_valid fill_last fill_plane* fill_tag* fill_data*}]
set_input_delay {*}$core -max 375 $fill
set_input_delay {*}$core -min 0 $fill
set_output_delay {*}$core -max 375 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Fill request
set_input_delay {*}$core -max 375 [get_ports fill_req_ready]
set_input_delay {*}$core -min 0 [get_ports fill_req_ready]
set fill_request [get_ports {fill_req_valid fill_req_tag* fill_req_planes*}]
set_output_delay {*}$core -max 375 $fill_request
set_output_delay {*}$core -min 0 $fill_request

# Register clock
set reg_clk_period 4000
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
set register [at_mean_arrival reg_clk]

# Register port
set access [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 2000 $access
set_input_delay {*}$register -min 0 $access
set response [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 2000 $response
set_output_delay {*}$register -min 0 $response

# Reset pins
# Each reset pin is asynchronous and feeds only the first flop of its
# three-flop synchronizer. It is bounded to one core period with no hold check,
# and the zero input delay only gives the bound a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Request level
# The register side's request level enters a two-flop synchronizer on clk.
# The clocks are asynchronous, so the path is bounded to one core period and
# has no hold check.
set request_sync [get_cells u_regs.u_request_sync.meta_q*]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Held access fields
# Write flag, address and data stay in their reg_clk registers until the
# access ends, and the core side samples them only once the synchronized
# request is high. They are bounded like the request, so that they settle
# before it is seen.
set held [get_cells {u_regs.hold_we_q* u_regs.hold_addr_q* u_regs.hold_wdata_q*}]
set_max_delay $clk_period -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# Acknowledge level
# The core side's acknowledge level enters a two-flop synchronizer on reg_clk.
# It is bounded to one core period with no hold check.
set acknowledge_sync [get_cells u_regs.u_ack_sync.meta_q*]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Held read word
# The read word stays in its clk register until the next access, and the
# register side samples it only once the synchronized acknowledge is high. It
# is bounded like the acknowledge.
set read_hold [get_cells u_regs.read_hold_q*]
set_max_delay $clk_period -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]

# Scan chain ends
# With scan_en at 0 the chains carry no data that anyone reads, but the timer
# still checks the scan inputs of the flops. Once the chains are stitched, the
# chain ends are bounded like the reset pins, so that no endpoint is left
# unconstrained. Until then scan_in drives nothing and scan_out is tied low,
# and a bound would match no path.
set_input_delay -clock clk 0 [get_ports scan_in*]
set_output_delay -clock clk 0 [get_ports scan_out*]
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]]} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Lockup latch hop
# The chain that passes from the reg_clk tree to the clk tree does so through
# a lockup latch, the only latch in the block, into a scan input. With scan_en
# at 0 the hop carries nothing, but the timer still checks it as a path between
# the asynchronous clocks, so it is bounded like the handshake. The latch is
# found by its cell and exists only once the chains are stitched, and until
# then the bound is left out, since an empty -to would widen it to every path
# between the clocks.
set lockups [concat [get_cells -quiet -filter "ref_name =~ DLLx*"] [get_cells -quiet -filter "ref_name =~ DHLx*"]]
if {[llength $lockups]} {
    set hop_ends [get_fanout -from [get_pins -of_objects $lockups -filter "direction == output"] -endpoints_only -flat]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $hop_ends
    set_false_path -hold -from [get_clocks reg_clk] -to $hop_ends
}
