// Reset synchronizer

module raker_reset_sync (
  input  clk,
  input  rst_pin_n,
  input  scan_mode,
  output port_rst_n,
  output logic_rst_n
);

  wire stage1_rst;
  wire stage2_rst_n;
  wire stage3_rst;
  wire port_sync_n;
  wire logic_sync_n;

  // Chain the kit flops
  // Each stage takes the QN of the one before it, so the polarity alternates
  // along the chain and no gate sits between the stages.
  DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(rst_pin_n), .QN(stage1_rst));
  DFFHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1_rst), .QN(stage2_rst_n));
  DFFHQNx1_ASAP7_75t_R u_stage3 (.CLK(clk), .D(stage2_rst_n), .QN(stage3_rst));

  // Form the port and logic resets
  assign port_sync_n = stage2_rst_n & ~stage3_rst;
  assign logic_sync_n = ~stage3_rst;

  // Bypass the chain in scan mode
  assign port_rst_n = scan_mode ? rst_pin_n : port_sync_n;
  assign logic_rst_n = scan_mode ? rst_pin_n : logic_sync_n;

endmodule
