// Ingress gearbox

module raker_ingress (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         beat_valid,
  input         beat_first,
  input         beat_last,
  input         beat_flag,
  input  [23:0] high_bins,
  input         beat_accept,
  input         accept_last,
  output        beat_taken,
  output        gear_ok,

  output [23:0] rest_bins,
  output [1:0]  lane_phase,
  output [5:0]  lane_issue,
  output [6:1]  lane_offset,
  output        issue_old,
  output        issue_new,
  output        issue_last,
  output        param_swap,

  output        word_read,
  output [7:0]  word_number,
  output        word_half,
  output        tail_read
);

  reg        [1:0] phase_q;
  reg              old_done_q;
  reg              tail_q;
  reg        [6:1] offset_q;
  reg        [7:0] word_q;
  reg       [23:0] rest_q;

  // Parts that issue at this edge
  // An old part always issues at the first edge of its phase, so old_done_q
  // is only set while the phase waits for its new part.
  wire old_issue = (phase_q != 2'd0) & !old_done_q;
  wire new_issue = beat_valid & (phase_q != 2'd3) & !tail_q;
  wire advance = new_issue | (old_issue & ((phase_q == 2'd3) | tail_q));

  // Lanes of each part
  wire [5:0] old_lanes = {{2{phase_q == 2'd3}}, {2{phase_q[1]}}, {2{phase_q != 2'd0}}};
  wire [5:0] new_lanes = {{2{phase_q != 2'd3}}, {2{!phase_q[1]}}, {2{phase_q == 2'd0}}};
  wire [5:0] issue = ({6{old_issue}} & old_lanes) | ({6{new_issue}} & new_lanes);

  // Step the lane cycle
  wire [1:0] phase_next = advance ? (tail_q ? 2'd0 : phase_q + 2'd1) : phase_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      old_done_q <= 1'b0;
      tail_q <= 1'b0;
      offset_q <= 6'd0;
    end else begin
      phase_q <= phase_next;
      old_done_q <= !advance & (old_done_q | old_issue);
      tail_q <= new_issue & (phase_q == 2'd1) & beat_last;
      if (advance) begin
        offset_q <= tail_q ? 6'd0 : offset_q + 6'd3;
      end
    end
  end

  // Keep bins 4 to 7 for the next old part
  wire rest_clk;

  raker_clock_gate u_rest_gate (
    .clk     (clk),
    .enable  (new_issue & !phase_q[1]),
    .scan_en (scan_en),
    .gclk    (rest_clk)
  );

  always @(posedge rest_clk) begin
    rest_q <= high_bins;
  end

  // Admit a beat only for the lane cycle after the next one
  // P is still needed after the next edge when it holds beat 2 at phase 2,
  // and beat 2,047 at phase 1 is followed by a lane cycle with no new part.
  // Only an accept at this edge can leave P unused, so the test is shallow
  // in sense_valid.
  wire block_any = (phase_next == 2'd2);
  wire block_last = (phase_next == 2'd1);

  assign gear_ok = !(beat_accept & (block_any | (block_last & accept_last)));

  // Read the next plane word as the part with its first cell issues
  // Cell 64w falls in lane 0, 2 or 4, by the lane cycle's offset.
  wire [5:0] start_lanes = {1'b0, offset_q[5:1] == 5'd30, 1'b0, offset_q[5:1] == 5'd31, 1'b0, offset_q[5:1] == 5'd0};
  wire word_event = |(issue & start_lanes);

  always @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 8'd1;
    end else if (word_event) begin
      word_q <= word_q + 8'd1;
    end
  end

  assign word_read = word_event & beat_flag & (word_q != 8'd0);
  assign word_number = word_q;
  assign word_half = word_q[0];
  assign tail_read = word_event & (word_q == 8'd0);

  assign beat_taken = new_issue;
  assign rest_bins = rest_q;
  assign lane_phase = phase_q;
  assign lane_issue = issue;
  assign lane_offset = offset_q;
  assign issue_old = old_issue;
  assign issue_new = new_issue;
  assign issue_last = old_issue & tail_q;
  assign param_swap = new_issue & (phase_q == 2'd0) & beat_first;

endmodule
