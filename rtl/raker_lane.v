// Estimation lane

(* keep_hierarchy *)
module raker_lane #(parameter INDEX = 0) (
  input clk, input rst_n, input scan_en,
  input lane_issue, input [1:0] lane_phase, input [6:1] lane_offset, input beat_flag,
  input [23:0] lane_bins,
  input plane_strobe, input plane_half,
  input [95:0] plane_bits,
  input [383:0] means, input [23:0] scales, input [3:0] llr_shift,
  output [11:0] lane_llr);

  function [14:0] smaller;
    input [14:0] first;
    input [14:0] second;
    begin
      smaller = (first < second) ? first : second;
    end
  endfunction

  // Extra term of the recoded weight
  localparam [1:0] TERM_NONE = 2'd0;
  localparam [1:0] TERM_PLUS = 2'd1;
  localparam [1:0] TERM_TWICE = 2'd2;
  localparam [1:0] TERM_MINUS = 2'd3;

  // Gray map, neighbor level of each page code {lower, middle, upper}
  function [2:0] level_of_code;
    input [2:0] bits;
    begin
      case (bits)
        3'b111: level_of_code = 3'd0;
        3'b110: level_of_code = 3'd1;
        3'b100: level_of_code = 3'd2;
        3'b000: level_of_code = 3'd3;
        3'b010: level_of_code = 3'd4;
        3'b011: level_of_code = 3'd5;
        3'b001: level_of_code = 3'd6;
        3'b101: level_of_code = 3'd7;
      endcase
    end
  endfunction

  // Square of each 7-bit signed difference
  function [1535:0] square_table;
    input unused;
    integer index;
    integer magnitude;
    begin
      square_table = 1536'd0;
      for (index = 0; index < 128; index = index + 1) begin
        magnitude = (index < 64) ? index : 128 - index;
        square_table[12 * index +: 12] = magnitude * magnitude;
      end
    end
  endfunction

  localparam [1535:0] SQUARES = square_table(1'b0);

  genvar level;
  genvar code;
  genvar stage;
  genvar page;

  // Stage valid bits
  reg [5:1] valid;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 5'd0;
    else
      valid <= {valid[4:1], lane_issue};
  end

  // Stage clock gates
  wire [6:1] stage_enable = {valid[5:1], lane_issue};
  wire [6:1] stage_clk;

  generate
    for (stage = 1; stage <= 6; stage = stage + 1) begin : gen_stage_gate
      raker_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable[stage]),
        .scan_en(scan_en),
        .gclk(stage_clk[stage])
      );
    end
  endgenerate

  // Select the bin of this phase
  // The four bins of the lane's parity come in phase order, from the sense
  // port register or the remainder register.
  wire [5:0] bin = lane_bins[6 * lane_phase +: 6];

  // Cell offset of this lane, in cell pairs
  localparam [6:1] PAIR = INDEX / 2;
  wire [6:1] offset = lane_offset + PAIR;

  // Beat register
  // The cell among the 32 of the lane's parity is kept one-hot, so that the
  // plane bit select in the next cycle is a single AND-OR level.
  reg [5:0] bin_1;
  reg half_1;
  reg [31:0] cell_1;
  reg flag_1;

  always @(posedge stage_clk[1]) begin
    bin_1 <= bin;
    half_1 <= offset[6];
    cell_1 <= 32'd1 << offset[5:1];
    flag_1 <= beat_flag;
  end

  // Plane window, even and odd words
  // Each half captures on the read strobe alone, because the macro drives its word for one cycle only.
  wire even_clk;
  wire odd_clk;
  reg [95:0] window_even;
  reg [95:0] window_odd;

  raker_clock_gate u_gate_even (
    .clk(clk),
    .enable(plane_strobe & ~plane_half),
    .scan_en(scan_en),
    .gclk(even_clk)
  );

  raker_clock_gate u_gate_odd (
    .clk(clk),
    .enable(plane_strobe & plane_half),
    .scan_en(scan_en),
    .gclk(odd_clk)
  );

  always @(posedge even_clk)
    window_even <= plane_bits;

  always @(posedge odd_clk)
    window_odd <= plane_bits;

  // Neighbor page bits
  // Each page takes its bit from both halves, and the word parity picks one.
  wire [2:0] even_bits;
  wire [2:0] odd_bits;

  generate
    for (page = 0; page < 3; page = page + 1) begin : gen_page_bit
      assign even_bits[page] = |(window_even[32 * page +: 32] & cell_1);
      assign odd_bits[page] = |(window_odd[32 * page +: 32] & cell_1);
    end
  endgenerate

  wire [2:0] page_bits = half_1 ? odd_bits : even_bits;
  wire lower_bit = page_bits[0];
  wire middle_bit = page_bits[1];
  wire upper_bit = page_bits[2];

  // Page code of the neighbor level, or the erased code when the flag is clear
  // The means are ordered by page code below, so no Gray decode sits on this path.
  wire [2:0] page_code = {lower_bit, middle_bit, upper_bit} | {3{~flag_1}};

  // Mean select
  wire [47:0] mean;

  generate
    for (level = 0; level < 8; level = level + 1) begin : gen_mean
      wire [47:0] means_by_code;

      for (code = 0; code < 8; code = code + 1) begin : gen_code
        localparam [2:0] COLUMN = level_of_code(code);
        assign means_by_code[6 * code +: 6] = means[48 * level + 6 * COLUMN +: 6];
      end

      assign mean[6 * level +: 6] = means_by_code[6 * page_code +: 6];
    end
  endgenerate

  // Mean register
  reg [47:0] mean_2;
  reg [5:0] bin_2;
  reg [23:0] scale_2;

  always @(posedge stage_clk[2]) begin
    mean_2 <= mean;
    bin_2 <= bin_1;
    scale_2 <= scales;
  end

  // Squares
  // Each square is read from a table by the signed difference, so that no
  // absolute value or multiplier follows the subtract.
  wire [95:0] square;

  generate
    for (level = 0; level < 8; level = level + 1) begin : gen_square
      wire [6:0] difference = {1'b0, bin_2} - {1'b0, mean_2[6 * level +: 6]};
      assign square[12 * level +: 12] = SQUARES[12 * difference +: 12];
    end
  endgenerate

  // Scale recode
  // The weight s + 1 becomes a shift of d^2 plus one more term of 0, d^2,
  // 2d^2 or -d^2, so that the scale product is a single add.
  wire [31:0] weight;

  generate
    for (level = 0; level < 8; level = level + 1) begin : gen_weight
      reg [3:0] recoded;

      always @(*) begin
        case (scale_2[3 * level +: 3])
          3'd0: recoded = {2'd0, TERM_NONE};
          3'd1: recoded = {2'd1, TERM_NONE};
          3'd2: recoded = {2'd1, TERM_PLUS};
          3'd3: recoded = {2'd2, TERM_NONE};
          3'd4: recoded = {2'd2, TERM_PLUS};
          3'd5: recoded = {2'd2, TERM_TWICE};
          3'd6: recoded = {2'd3, TERM_MINUS};
          default: recoded = {2'd3, TERM_NONE};
        endcase
      end

      assign weight[4 * level +: 4] = recoded;
    end
  endgenerate

  reg [95:0] square_3;
  reg [31:0] weight_3;

  always @(posedge stage_clk[3]) begin
    square_3 <= square;
    weight_3 <= weight;
  end

  // Metrics (s + 1) d^2 and their pairwise minima
  wire [119:0] metric;

  generate
    for (level = 0; level < 8; level = level + 1) begin : gen_metric
      wire [14:0] value = {3'd0, square_3[12 * level +: 12]};
      wire [1:0] shift = weight_3[4 * level + 2 +: 2];
      wire [1:0] term = weight_3[4 * level +: 2];
      wire [14:0] shifted = value << shift;
      reg [14:0] extra;

      always @(*) begin
        case (term)
          TERM_PLUS: extra = value;
          TERM_TWICE: extra = value << 1;
          TERM_MINUS: extra = ~value;
          default: extra = 15'd0;
        endcase
      end

      assign metric[15 * level +: 15] = shifted + extra + {14'd0, term == TERM_MINUS};
    end
  endgenerate

  // Pairwise minima shared between pages
  wire [14:0] pair_0_1 = smaller(metric[0 +: 15], metric[15 +: 15]);
  wire [14:0] pair_0_7 = smaller(metric[0 +: 15], metric[105 +: 15]);
  wire [14:0] pair_1_2 = smaller(metric[15 +: 15], metric[30 +: 15]);
  wire [14:0] pair_2_7 = smaller(metric[30 +: 15], metric[105 +: 15]);
  wire [14:0] pair_3_4 = smaller(metric[45 +: 15], metric[60 +: 15]);
  wire [14:0] pair_3_6 = smaller(metric[45 +: 15], metric[90 +: 15]);
  wire [14:0] pair_4_5 = smaller(metric[60 +: 15], metric[75 +: 15]);
  wire [14:0] pair_5_6 = smaller(metric[75 +: 15], metric[90 +: 15]);

  reg [119:0] pair_4;

  always @(posedge stage_clk[4]) begin
    pair_4 <= {pair_5_6, pair_4_5, pair_3_6, pair_3_4, pair_2_7, pair_1_2, pair_0_7, pair_0_1};
  end

  // Minima over the levels of each page bit value
  // Lower is 1 at levels 0, 1, 2, 7; middle at 0, 1, 4, 5; upper at 0, 5, 6, 7.
  wire [14:0] min_0_1 = pair_4[0 +: 15];
  wire [14:0] min_0_7 = pair_4[15 +: 15];
  wire [14:0] min_1_2 = pair_4[30 +: 15];
  wire [14:0] min_2_7 = pair_4[45 +: 15];
  wire [14:0] min_3_4 = pair_4[60 +: 15];
  wire [14:0] min_3_6 = pair_4[75 +: 15];
  wire [14:0] min_4_5 = pair_4[90 +: 15];
  wire [14:0] min_5_6 = pair_4[105 +: 15];

  wire [44:0] minimum_one;
  wire [44:0] minimum_zero;

  assign minimum_one[0 +: 15] = smaller(min_0_1, min_2_7);
  assign minimum_zero[0 +: 15] = smaller(min_3_4, min_5_6);
  assign minimum_one[15 +: 15] = smaller(min_0_1, min_4_5);
  assign minimum_zero[15 +: 15] = smaller(min_2_7, min_3_6);
  assign minimum_one[30 +: 15] = smaller(min_0_7, min_5_6);
  assign minimum_zero[30 +: 15] = smaller(min_1_2, min_3_4);

  // Sign and magnitude of each raw LLR
  wire [44:0] magnitude;
  wire [2:0] negative;

  generate
    for (page = 0; page < 3; page = page + 1) begin : gen_difference
      wire [14:0] one = minimum_one[15 * page +: 15];
      wire [14:0] zero = minimum_zero[15 * page +: 15];

      assign negative[page] = one < zero;
      assign magnitude[15 * page +: 15] = negative[page] ? zero - one : one - zero;
    end
  endgenerate

  reg [44:0] magnitude_5;
  reg [2:0] negative_5;

  always @(posedge stage_clk[5]) begin
    magnitude_5 <= magnitude;
    negative_5 <= negative;
  end

  // Magnitude bits from k + 3 up saturate the output
  wire [14:0] saturate_mask = {15{1'b1}} << ({1'b0, llr_shift} + 5'd3);

  // Quantizer
  wire [11:0] llr;

  generate
    for (page = 0; page < 3; page = page + 1) begin : gen_quantizer
      wire [14:0] size_in = magnitude_5[15 * page +: 15];

      // Bits k + 2 to k - 1 of the magnitude, the last one for rounding
      wire [18:0] padded = {3'd0, size_in, 1'b0};
      wire [3:0] scaled = padded[{1'b0, llr_shift} +: 4];
      wire [3:0] rounded = {1'b0, scaled[3:1]} + {3'd0, scaled[0]};
      wire saturate = ((size_in & saturate_mask) != 15'd0) | rounded[3];
      wire [3:0] size = saturate ? 4'd7 : rounded;

      assign llr[4 * page +: 4] = negative_5[page] ? 4'd0 - size : size;
    end
  endgenerate

  // LLR register
  reg [11:0] llr_6;

  always @(posedge stage_clk[6]) begin
    llr_6 <= llr;
  end

  assign lane_llr = llr_6;

endmodule
