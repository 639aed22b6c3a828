// Two-flop synchronizer

module raker_sync #(parameter WIDTH = 1) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta_q;
  reg [WIDTH-1:0] sync_q;

  // Sample the foreign level
  always @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
