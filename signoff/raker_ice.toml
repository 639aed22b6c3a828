include = "signoff/raker_ice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/results/asap7/raker_ice/base/6_final.gds"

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
