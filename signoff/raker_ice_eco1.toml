include = "signoff/raker_ice.limits.toml"
name = "raker_ice_eco1"
design = "eco/raker_ice_eco1.json"

# ECO 1 on the release 1.2 database (flow/eco1.mk)
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/flow/results/asap7/raker_ice/base/6_final.gds"

# What ECO 1 keeps of release 1.2
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds cells in free sites and rewires four lane shift trees, so every start cell stays where it is and the block's boundary does not change. The netlist is not kept because the ECO adds 16 flops and their gates and moves loads, and the clock tree is not kept because the new flops join existing clk leaf nets, which changes the leaves' sinks."

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/raker_ice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/raker_ice_shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and enters its own three-flop raker_reset_sync, whose first two stages form the synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "With scan_mode at 1 the reset synchronizers are bypassed and each pin acts as a synchronous reset, timed against the tester clock."

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q*"]
to = ["u_regs.u_request_sync.meta_q*"]
reason = "Four-phase request level from the reg_clk side, taken into clk by a two-flop raker_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*"]
to = ["u_regs.u_ack_sync.meta_q*"]
reason = "Four-phase acknowledge level from the clk side, taken into reg_clk by a two-flop raker_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we_q*", "u_regs.hold_addr_q*", "u_regs.hold_wdata_q*"]
reason = "Write flag, address and data are held on the reg_clk side for the whole access, and the clk side captures them only once the synchronized request is high."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold_q*"]
reason = "The read word is held on the clk side until the request falls, and the reg_clk side captures it only once the synchronized acknowledge is high."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops on the synthesized database, ahead of the floorplan, and the chains are stitched after placement, so scan_in drives nothing in the RTL and scan_out is tied low there. With scan_en at 0 every scan flop takes its D input."

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The scan lockup latch, a DLLx1 clocked by reg_clk, where the top chain passes from the reg_clk flops to the clk flops."

[[allow]]
what = "unread_input"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]", "req_data[8]", "req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "The request word's target wordline (bits 23:0) is not used by the engine and bits 63:55 are reserved, as the interface's request word table states."

# ECO budgets, from the specification's ECO 1 section
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 93

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 172

# Release 1.2 figures (run 032), within the record check's 2%, a slack within
# 2% of the period (18.7 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = -0.0080
max = 0.0294

[[goal]]
figure = "hold_slack_func_FF_ns"
min = -0.0100
max = 0.0274

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = -0.0100
max = 0.0274

[[goal]]
figure = "port_skew_ns"
min = 0.03227
max = 0.03359

[[goal]]
figure = "clock_skew_ns"
min = 0.06928
max = 0.07211

[[goal]]
figure = "ir_drop_pct"
min = 1.0773
max = 1.1213
