include = "signoff/raker_ice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/results/asap7/raker_ice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Project benches beside the locked one: STATUS.STORE_FULL, and the
# invalidation and lock cases
[[extra_bench]]
top = "raker_ice_store_full_tb"
files = ["tb/raker_ice_store_full_tb.sv"]
plusargs = ["+test=set_hold +period_ns=0.833", "+test=clear_write +period_ns=0.833",
            "+test=set_clear_edge +period_ns=0.833", "+test=read_set_edge +period_ns=0.833",
            "+test=core_reset +period_ns=0.833", "+test=reg_reset +period_ns=0.833",
            "+test=reg_reset_write +period_ns=0.833", "+test=core_reset_write +period_ns=0.833",
            "+test=one_edge +period_ns=0.833", "+test=burst_end +period_ns=0.833",
            "+test=workload +period_ns=0.833"]

[[extra_bench]]
top = "raker_ice_cases_tb"
files = ["tb/raker_ice_cases_tb.sv"]
plusargs = ["+test=inval_after_ack +period_ns=0.833", "+test=inval_mixed_planes +period_ns=0.833",
            "+test=inval_during_transfer +period_ns=0.833",
            "+test=lock_core_reset +period_ns=0.833", "+test=lock_reset_before_words +period_ns=0.833",
            "+test=lock_rmw_core_reset +period_ns=0.833", "+test=lock_read_core_reset +period_ns=0.833"]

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
reason = "Each reset pin is asynchronous and enters a three-flop raker_reset_sync in each clock domain that it resets (rst_n in clk; reg_rst_n in reg_clk, and in clk for the LOCK hold state), whose first two stages form the synchronizer."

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
