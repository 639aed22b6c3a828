include = "signoff/raker_ice.limits.toml"
name = "raker_ice_eco2"
design = "eco/raker_ice_eco2.json"

# ECO 2 on the release 3.1 database (flow/eco2.mk)

[files]
synth = "build/eco2/synth.v"
odb = "build/eco2/final.odb"
gds = "build/eco2/flow/results/asap7/raker_ice/base/6_final.gds"

# What ECO 2 keeps of release 3.1
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_29_flop_0"]
reason = "ECO 2 is a metal-only fix: it rewires spare cells that release 3.1 placed, so every cell, its place and the fill stay, and only the nets in eco/eco2_spares.csv are routed again, up to M5, so V5 and the layers above it are held. The clock tree gains one sink, spare_29_flop_0, whose clock pin moves from its cluster's tie net to clock_leaf_clk_17_net, the clk leaf of the core-side dropped and malformed counters. The netlist is not kept because the fix changes the connections of 32 pins."

[[macro]]
name = "fakeram_256x64"

# STORE_FULL tests of the patched bench
# The locked bench runs unchanged as the design's bench. These runs count for
# coverage and mutants, and scripts/eco2_tests.sh runs them as a check of its
# own, on the patch and on release 3.1's RTL.
[[extra_bench]]
top = "raker_ice_eco2_tb"
files = ["build/eco2/src/tb/raker_ice_eco2_tb.sv"]
plusargs = ["+test=set_hold +period_ns=0.833", "+test=clear_write +period_ns=0.833",
            "+test=set_clear_edge +period_ns=0.833", "+test=read_set_edge +period_ns=0.833",
            "+test=core_reset +period_ns=0.833", "+test=reg_reset +period_ns=0.833",
            "+test=reg_reset_write +period_ns=0.833", "+test=core_reset_write +period_ns=0.833",
            "+test=one_edge +period_ns=0.833", "+test=burst_end +period_ns=0.833",
            "+test=workload +period_ns=0.833"]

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

# Power at TT on the sustained workload at the SDC period, from FIGURE power_mw
# Release 1.3 draws 82.25 mW (run 035), of which 59.97 mW are in the twelve
# macros: 34.42 mW of clock-edge charge (the macro view charges each edge,
# 2.868 mW a macro at 1.067 GHz), 1.55 mW of leakage and the 24 mW that the
# power section adds (2 mW a macro). Release 2.0 gates each macro clock with
# the macro's registered chip enable, which is high in 2.1% of the workload's
# cycles (3.2% for entries 0 and 1, 2.1% for entry 2, 0 for entry 3 in run
# 035's activity), so the edge charge falls to about 0.7 mW and the block to
# about 49 mW. The goal, 58.0 mW, is 29.5% under release 1.3 and leaves about
# 9 mW for the twelve gates, the clock tree's changes and the estimate. The
# macro figures rest on a typical-only view and are estimates. Release 2.0
# draws 48.16 mW at 937 ps (run 039). At 833 ps the 24 mW adder and the
# 1.62 mW leakage stay, the other 22.5 mW scale with the clock to about
# 25.4 mW, and the added registers and upsizing bring the block to about 52
# to 54 mW, so the goal stays 58.0 mW.
[[goal]]
figure = "power_mw"
max = 58.0

# Core clock period, from FIGURE period_clk_ns
# The 1.2 GHz grade keeps pace with a 3,600 MT/s channel at one third of its
# transfer rate, 833 ps. The port delays are absolute, so the block closed at
# 833 ps also meets the 1.067 GHz grade (937 ps).
[[goal]]
figure = "period_clk_ns"
max = 0.833

# ECO budgets, from the specification's ECO 2 section
# Only spares are used, and nets_rerouted counts every net in the spare table,
# the 7 tie nets that used spare inputs leave included.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
