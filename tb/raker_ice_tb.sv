// Raker-ICE top-level testbench

`timescale 1ns/100fs

module raker_ice_tb;

  localparam int BEATS = 2048;
  localparam int LATENCY = 8;
  localparam int SLICE_CYCLES = 2731;
  localparam int STORE_PLACES = 9;
  localparam int LANES = 6;
  localparam bit [31:0] ID_VALUE = 32'h524B4943;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_LOCK = 8'h02;
  localparam bit [7:0] ADDR_INVALIDATE = 8'h03;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [7:0] ADDR_DROPPED = 8'h05;
  localparam bit [7:0] ADDR_MALFORMED = 8'h06;

  // Gray code {upper, middle, lower} of each level
  localparam bit [2:0] GRAY [8] = '{3'b111, 3'b011, 3'b001, 3'b000, 3'b010, 3'b110, 3'b100, 3'b101};

  // Quantizer edge cases, printed by model/raker_model.py --quantizer-table.
  // Each case is one parameter set whose column n, at bin QUANT_BIN, gives the
  // raw LLR QUANT_RAW on page QUANT_PAGE and the cell field QUANT_FIELD.
  localparam int QUANT_CASES = 17;
  localparam int QUANT_SHIFT [QUANT_CASES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 14, 15};
  localparam bit [31:0] QUANT_WORDS [17][13] = '{
    '{32'h0003ffc0, 32'hf3c00000, 32'h00000003, 32'h0003fff8, 32'hffc002b0, 32'h00000003, 32'h00e3ffc0, 32'h0fc00000, 32'h01f9c000, 32'h3003fffa, 32'hf4c00000, 32'hfc092bff, 32'h0007ffff},
    '{32'h3ffff000, 32'hf0000000, 32'ha7fa88ff, 32'h3f2ff000, 32'hffc003f0, 32'h03f03fff, 32'hbffdd03e, 32'hf00003f9, 32'ha3f03f2d, 32'h09fff000, 32'hf03e03f0, 32'h03f03fff, 32'h00ffefcf},
    '{32'hc0fff000, 32'hf524000f, 32'h7c0e40ff, 32'h80100900, 32'hf00002a0, 32'h000fc0ff, 32'hc01bf000, 32'hf023000f, 32'ha2afc0ff, 32'hc0fff000, 32'hf000000f, 32'h000fffff, 32'h00ffff07},
    '{32'h00ffffc0, 32'h7ffffff4, 32'hfddfc0fd, 32'heb0d3280, 32'hffc0ffff, 32'h03ffecff, 32'hc0fff280, 32'hffc0ffff, 32'hfff4400f, 32'hc0ffffc0, 32'hffc0fdcf, 32'hffffc0ff, 32'h003ffe3f},
    '{32'hc0000000, 32'h000003ff, 32'h03ffc0fc, 32'hc0fc0000, 32'h000003ff, 32'h03ffc0fc, 32'h7eff6ff1, 32'h7032add8, 32'h01cfc0ff, 32'h40fc0000, 32'h000003f6, 32'hbffffffc, 32'h00fc0fff},
    '{32'hc0fff340, 32'hffc0026f, 32'h00db745f, 32'hc0ffffff, 32'hf3c003ff, 32'hd7fff3ff, 32'hc0ffffc0, 32'h0fc003ff, 32'hcfffc0fc, 32'hc05fffc0, 32'hffc003fa, 32'h03ffc0ff, 32'h00ffaff7},
    '{32'h3f03f0c0, 32'hffc0fff0, 32'h53f00003, 32'h3f03ffc0, 32'hffc0fc00, 32'hfff03f9f, 32'h7f000fc0, 32'hf12dffff, 32'hfedf3f03, 32'h3fafffc0, 32'hfff663f0, 32'hfff03f03, 32'h00fc7fff},
    '{32'h00029fc0, 32'h0fc003f0, 32'hfff00000, 32'h2d00052c, 32'h0fc0fd80, 32'hfff00000, 32'hc0a17aa1, 32'h0fc0ffff, 32'hfff02500, 32'h00000fc0, 32'h0fc0fdc0, 32'hfff000a4, 32'h00ff8fef},
    '{32'hff000dbf, 32'h003ffc0f, 32'hfc0fffe4, 32'hff02f03f, 32'h0fbffc0f, 32'hfc0fff00, 32'hff00003f, 32'h003fffdf, 32'h000fff00, 32'h8702703f, 32'h0000fc00, 32'hfe6458e0, 32'h0003ffff},
    '{32'hff000540, 32'h0fc0ffff, 32'h4fffd600, 32'hff000fc0, 32'h0fc0fc3f, 32'hffffffa8, 32'hffbb7fff, 32'h0fc0ffff, 32'hffffff00, 32'hd801c940, 32'h0fc0fc5f, 32'h8ff03f00, 32'h00e1ffff},
    '{32'h3f68003c, 32'hf41c0240, 32'h03f980ff, 32'h3ffff000, 32'hf00003f0, 32'ha9c03fff, 32'hff6ffc40, 32'hf000aff1, 32'h03f03fff, 32'h3ffff000, 32'hf00003f0, 32'h03f03fff, 32'h00ff8fc7},
    '{32'h1d000ff4, 32'h0fc00000, 32'h00000000, 32'h00000fc0, 32'h0c800000, 32'h000fc000, 32'h00038fc0, 32'h0fc00340, 32'hfc000000, 32'hd3fedf24, 32'h0fc0029b, 32'h00000000, 32'h00e17fff},
    '{32'h80000011, 32'h00000009, 32'h00000000, 32'h3f004880, 32'h000077f0, 32'h03d000fc, 32'h80000000, 32'h0000000d, 32'h00000000, 32'h00010000, 32'h0889a400, 32'h00000000, 32'h00ffffbf},
    '{32'hc1fcdfff, 32'h0007fc0f, 32'h171403fc, 32'hfffc0fff, 32'h0ffffc0f, 32'hfc033f00, 32'hfffedfff, 32'h0ffffc0f, 32'hfd1ffffc, 32'hfffc0fe8, 32'h0fff980f, 32'hfc0ffffc, 32'h00fffe87},
    '{32'hffffffe0, 32'hffc003ff, 32'h03ffe4ff, 32'hfffcf5c0, 32'hffc003ff, 32'h03ffffff, 32'hffffffc0, 32'hfdc003ff, 32'h03ffffff, 32'h8dfc4fc0, 32'hffc0fc08, 32'h03ff7f7f, 32'h0083ffff},
    '{32'h00ffffc0, 32'hffc603f0, 32'h021e734f, 32'h00fff222, 32'hffc003f0, 32'habf013d3, 32'h00fdafc0, 32'hffc003f0, 32'h03f000ff, 32'h00fffa00, 32'hafc0abf6, 32'h03c000fd, 32'h009f6f87},
    '{32'h3f03ffc0, 32'hffc0fff0, 32'h03f03f93, 32'h3d13ffc0, 32'hffef03f0, 32'h03f03f03, 32'h3f014480, 32'hffef000f, 32'h03f7bf03, 32'h1d03ffc0, 32'h958003f0, 32'h03f03f00, 32'h00fd0fff}
  };
  localparam int QUANT_BIN [17][8] = '{
    '{57, 16, 0, 52, 60, 41, 37, 63},
    '{63, 63, 30, 11, 9, 33, 0, 40},
    '{35, 49, 0, 5, 63, 19, 43, 45},
    '{63, 11, 22, 2, 44, 17, 28, 0},
    '{42, 63, 62, 0, 63, 21, 29, 47},
    '{63, 13, 0, 24, 39, 14, 26, 53},
    '{60, 3, 0, 40, 0, 61, 12, 23},
    '{50, 7, 52, 41, 40, 63, 28, 0},
    '{0, 60, 55, 57, 23, 1, 55, 0},
    '{63, 8, 45, 36, 21, 0, 2, 25},
    '{60, 48, 0, 26, 0, 39, 24, 42},
    '{36, 31, 62, 63, 48, 47, 58, 63},
    '{45, 35, 37, 63, 63, 62, 32, 62},
    '{8, 0, 45, 0, 0, 13, 49, 6},
    '{48, 7, 21, 31, 30, 2, 0, 63},
    '{51, 8, 27, 20, 51, 56, 1, 49},
    '{47, 21, 3, 52, 13, 41, 0, 63}
  };
  localparam int QUANT_PAGE [17][8] = '{
    '{0, 1, 2, 0, 0, 1, 0, 1},
    '{1, 2, 2, 2, 1, 0, 1, 2},
    '{0, 1, 2, 0, 0, 1, 1, 2},
    '{0, 0, 1, 1, 0, 0, 2, 1},
    '{2, 0, 2, 1, 2, 1, 2, 2},
    '{2, 2, 1, 2, 1, 1, 2, 2},
    '{0, 0, 0, 2, 1, 2, 2, 2},
    '{1, 1, 0, 0, 2, 2, 0, 1},
    '{1, 1, 2, 1, 0, 0, 2, 2},
    '{0, 0, 2, 1, 1, 2, 2, 1},
    '{2, 0, 1, 0, 2, 0, 1, 1},
    '{0, 2, 2, 2, 0, 2, 1, 0},
    '{1, 2, 2, 2, 0, 2, 0, 0},
    '{0, 0, 2, 2, 2, 1, 0, 2},
    '{2, 1, 2, 1, 1, 0, 2, 1},
    '{1, 2, 0, 1, 1, 2, 1, 2},
    '{2, 0, 1, 1, 0, 2, 0, 1}
  };
  localparam int QUANT_RAW [17][8] = '{
    '{6, -1, -31752, -7, 1, 7, 0, 31752},
    '{-1, 31752, 1, 0, 2, -13, -31752, -2},
    '{1, -4, 31752, -3, -31752, -1, 3, 4},
    '{-31752, -7, -1, 7, 1, 8, -8, 31752},
    '{15, 31752, -15, -31752, -1, 16, 1, -16},
    '{31752, -32, -31752, 1, 31, -1, -31, 32},
    '{63, -1, 31752, 64, -31752, 1, -63, -64},
    '{1, -127, 127, -1, -128, 31752, 128, -31752},
    '{31752, 256, -256, -1, -255, 255, 1, -31752},
    '{31752, 511, -511, 512, -1, -31752, 1, -512},
    '{-1024, 1023, -31752, -1, 31752, -1023, 1024, 1},
    '{2048, -2047, 1, -31752, 2047, -2048, -1, 31752},
    '{-4096, 1, -4095, 31752, -31752, 4096, -1, 4095},
    '{-8191, -31752, 8192, 31752, -1, 1, -8192, 8191},
    '{-16384, 16384, 1, 8192, -1, 16381, -31752, 31752},
    '{2, 8192, -2, -8191, -8192, 8191, -16381, 0},
    '{0, -1, 1, -16384, 16384, 2, 31752, -31752}
  };
  localparam bit [11:0] QUANT_FIELD [17][8] = '{
    '{12'ha76, 12'h1f9, 12'h997, 12'h979, 12'h971, 12'h979, 12'h000, 12'h979},
    '{12'h1f1, 12'h777, 12'h197, 12'h000, 12'hf11, 12'h799, 12'h999, 12'hf91},
    '{12'h090, 12'h7f9, 12'h779, 12'h71f, 12'h979, 12'h709, 12'h11f, 12'h19f},
    '{12'h799, 12'h71f, 12'h709, 12'h11f, 12'h770, 12'h991, 12'hf11, 12'h777},
    '{12'h197, 12'h797, 12'hf97, 12'h999, 12'h000, 12'hf17, 12'h097, 12'hf1f},
    '{12'h779, 12'hfff, 12'h997, 12'h000, 12'h711, 12'h000, 12'hf99, 12'h117},
    '{12'h9f1, 12'h990, 12'h797, 12'h177, 12'h799, 12'h097, 12'hff1, 12'hf11},
    '{12'h700, 12'h7f1, 12'h191, 12'h000, 12'hff1, 12'h797, 12'hf71, 12'h999},
    '{12'h979, 12'h111, 12'hf71, 12'h009, 12'h97f, 12'h971, 12'h000, 12'h997},
    '{12'h797, 12'h911, 12'hf17, 12'h217, 12'h000, 12'h979, 12'h070, 12'h1fe},
    '{12'hf9c, 12'h791, 12'hc9c, 12'h090, 12'h79c, 12'h79f, 12'h111, 12'h702},
    '{12'hb11, 12'hf14, 12'h007, 12'h967, 12'h911, 12'hf37, 12'h007, 12'h9e7},
    '{12'hefe, 12'h02e, 12'hf21, 12'h777, 12'h779, 12'h1a1, 12'h000, 12'hf71},
    '{12'h1ff, 12'h4fc, 12'h1f0, 12'h400, 12'h0fc, 12'h200, 12'h1ff, 12'h1ff},
    '{12'hf00, 12'h010, 12'h010, 12'hf10, 12'h000, 12'he21, 12'he21, 12'he21},
    '{12'h10f, 12'h10f, 12'h000, 12'h100, 12'h1ff, 12'h000, 12'h1fe, 12'h000},
    '{12'h001, 12'h000, 12'h000, 12'h0f0, 12'h001, 12'h000, 12'h0f1, 12'h0f0}
  };

  // Gearbox cases, printed by model/raker_model.py --gearbox-table.
  // Each case pauses sense_valid for GEAR_PAUSE_CYCLES after beat
  // GEAR_PAUSE_BEAT of two back-to-back slices (beats of the second counted
  // from 2,048) and gives the accept edges and the edges after which
  // llr_valid first drives each beat of a 16-beat window from GEAR_FIRST,
  // relative to the accept edge of the window's first beat.
  localparam int GEAR_CASES = 15;
  localparam int GEAR_PAUSE_BEAT [GEAR_CASES] = '{-1, 300, 300, 301, 301, 302, 302, 2044, 2044, 2045, 2045, 2046, 2046, 2047, 2047};
  localparam int GEAR_PAUSE_CYCLES [GEAR_CASES] = '{0, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2};
  localparam int GEAR_FIRST [GEAR_CASES] = '{2040, 296, 296, 296, 296, 296, 296, 2040, 2040, 2040, 2040, 2040, 2040, 2040, 2040};
  localparam int GEAR_ACCEPT [15][16] = '{
    '{0, 1, 2, 4, 5, 6, 8, 9, 11, 12, 13, 15, 16, 17, 19, 20},
    '{0, 2, 3, 4, 6, 8, 9, 11, 12, 13, 15, 16, 17, 19, 20, 21},
    '{0, 2, 3, 4, 6, 9, 10, 12, 13, 14, 16, 17, 18, 20, 21, 22},
    '{0, 2, 3, 4, 6, 7, 9, 11, 12, 13, 15, 16, 17, 19, 20, 21},
    '{0, 2, 3, 4, 6, 7, 10, 12, 13, 14, 16, 17, 18, 20, 21, 22},
    '{0, 2, 3, 4, 6, 7, 8, 10, 11, 12, 14, 15, 16, 18, 19, 20},
    '{0, 2, 3, 4, 6, 7, 8, 11, 12, 13, 15, 16, 17, 19, 20, 21},
    '{0, 1, 2, 4, 5, 7, 9, 10, 12, 13, 14, 16, 17, 18, 20, 21},
    '{0, 1, 2, 4, 5, 8, 10, 11, 13, 14, 15, 17, 18, 19, 21, 22},
    '{0, 1, 2, 4, 5, 6, 8, 9, 11, 12, 13, 15, 16, 17, 19, 20},
    '{0, 1, 2, 4, 5, 6, 9, 10, 12, 13, 14, 16, 17, 18, 20, 21},
    '{0, 1, 2, 4, 5, 6, 8, 10, 12, 13, 14, 16, 17, 18, 20, 21},
    '{0, 1, 2, 4, 5, 6, 8, 11, 13, 14, 15, 17, 18, 19, 21, 22},
    '{0, 1, 2, 4, 5, 6, 8, 9, 11, 12, 13, 15, 16, 17, 19, 20},
    '{0, 1, 2, 4, 5, 6, 8, 9, 12, 13, 14, 16, 17, 18, 20, 21}
  };
  localparam int GEAR_DRIVEN [15][16] = '{
    '{8, 9, 10, 12, 13, 14, 16, 17, 19, 20, 21, 23, 24, 25, 27, 28},
    '{8, 10, 11, 12, 14, 16, 17, 19, 20, 21, 23, 24, 25, 27, 28, 29},
    '{8, 10, 11, 12, 14, 17, 18, 20, 21, 22, 24, 25, 26, 28, 29, 30},
    '{8, 10, 11, 12, 14, 15, 17, 19, 20, 21, 23, 24, 25, 27, 28, 29},
    '{8, 10, 11, 12, 14, 15, 18, 20, 21, 22, 24, 25, 26, 28, 29, 30},
    '{8, 10, 11, 12, 14, 15, 16, 18, 19, 20, 22, 23, 24, 26, 27, 28},
    '{8, 10, 11, 12, 14, 15, 16, 19, 20, 21, 23, 24, 25, 27, 28, 29},
    '{8, 9, 10, 12, 13, 15, 17, 18, 20, 21, 22, 24, 25, 26, 28, 29},
    '{8, 9, 10, 12, 13, 16, 18, 19, 21, 22, 23, 25, 26, 27, 29, 30},
    '{8, 9, 10, 12, 13, 14, 16, 17, 19, 20, 21, 23, 24, 25, 27, 28},
    '{8, 9, 10, 12, 13, 14, 17, 18, 20, 21, 22, 24, 25, 26, 28, 29},
    '{8, 9, 10, 12, 13, 14, 16, 18, 20, 21, 22, 24, 25, 26, 28, 29},
    '{8, 9, 10, 12, 13, 14, 16, 19, 21, 22, 23, 25, 26, 27, 29, 30},
    '{8, 9, 10, 12, 13, 14, 16, 17, 19, 20, 21, 23, 24, 25, 27, 28},
    '{8, 9, 10, 12, 13, 14, 16, 17, 20, 21, 22, 24, 25, 26, 28, 29}
  };

  // Ports
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic req_valid = 0;
  logic [63:0] req_data = 0;
  wire req_ready;
  logic sense_valid = 0;
  logic [47:0] sense_data = 0;
  wire sense_ready;
  wire llr_valid;
  wire llr_last;
  wire [95:0] llr_data;
  logic llr_ready = 0;
  logic fill_valid = 0;
  logic fill_last = 0;
  logic [1:0] fill_plane = 0;
  logic [27:0] fill_tag = 0;
  logic [63:0] fill_data = 0;
  wire fill_ready;
  wire fill_req_valid;
  wire [27:0] fill_req_tag;
  wire [2:0] fill_req_planes;
  logic fill_req_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  raker_ice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .sense_valid(sense_valid),
    .sense_ready(sense_ready),
    .sense_data(sense_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_last(fill_last),
    .fill_plane(fill_plane),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tag(fill_req_tag),
    .fill_req_planes(fill_req_planes),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.937;
  int period_ps = 937;
  real clk_high_ns = 0.468;
  real clk_low_ns = 0.469;
  real core_skew_ns = 0.2;
  real test_skew_ns = 0.4;
  real reg_skew_ns = 1.0;
  real reg_phase_ns = 0.0;
  real clk_rise_time = 0.0;
  real reg_rise_time = 0.0;
  bit finished = 0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (!finished)
      $display("%11.3f ns  %s", $realtime, message);
  endfunction

  // Neighbor plane data
  longint unsigned data_salt = 0;

  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // Random streams
  // Each process draws from a stream of its own. The simulator shares one
  // generator for $urandom, so processes resumed in the same time step would
  // otherwise take each other's draws in an order that the build may change.
  class Stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function bit [31:0] word();
      longint unsigned value;
      state += 64'h9E3779B97F4A7C15;
      value = (state ^ (state >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      value = value ^ (value >> 31);
      return value[63:32];
    endfunction

    // Same argument order as $urandom_range
    function int range(int high, int low);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return percent > 0 && range(99, 0) < percent;
    endfunction
  endclass

  Stream test_stream;
  Stream request_stream;
  Stream sense_stream;
  Stream llr_stream;
  Stream fill_stream;
  Stream fill_request_stream;
  Stream answer_stream;
  Stream register_stream;
  Stream background_stream;

  function automatic bit [63:0] plane_word(bit [27:0] tag, int version, int plane, int word);
    bit [13:0] version_bits = version[13:0];
    bit [1:0] plane_bits = plane[1:0];
    bit [7:0] word_bits = word[7:0];
    return mix(data_salt ^ {tag, version_bits, plane_bits, word_bits, 12'h5a5});
  endfunction

  // Bench copy of the LLR computation
  int level_of_code [8];

  // Static methods, so that the simulator compiles them once rather than into every caller
  class Llr;
    static function int mean_of(bit [407:0] set, int level, int column);
      return int'(set[6 * (8 * level + column) +: 6]);
    endfunction

    static function int scale_of(bit [407:0] set, int level);
      return int'(set[384 + 3 * level +: 3]);
    endfunction

    static function int page_llr(int metric [8], int page);
      int best_one = 1 << 30;
      int best_zero = 1 << 30;
      for (int level = 0; level < 8; level++) begin
        if (GRAY[level][page]) begin
          if (metric[level] < best_one) best_one = metric[level];
        end else begin
          if (metric[level] < best_zero) best_zero = metric[level];
        end
      end
      return best_one - best_zero;
    endfunction

    static function void cell_metrics(bit [407:0] set, int x, int column, output int metric [8]);
      for (int level = 0; level < 8; level++) begin
        int distance = x - mean_of(set, level, column);
        metric[level] = (scale_of(set, level) + 1) * distance * distance;
      end
    endfunction

    static function int raw_llr(bit [407:0] set, int x, int column, int page);
      int metric [8];
      cell_metrics(set, x, column, metric);
      return page_llr(metric, page);
    endfunction

    static function bit [3:0] quantize(int raw, int shift);
      int magnitude = raw < 0 ? -raw : raw;
      int half = shift > 0 ? 1 << (shift - 1) : 0;
      int level = (magnitude + half) >>> shift;
      if (level > 7) level = 7;
      if (raw < 0) level = -level;
      return level[3:0];
    endfunction

    static function bit [11:0] cell_field(bit [407:0] set, int x, int column, int shift);
      int metric [8];
      bit [11:0] field;
      cell_metrics(set, x, column, metric);
      for (int page = 0; page < 3; page++)
        field[4 * page +: 4] = quantize(page_llr(metric, page), shift);
      return field;
    endfunction

    // Raw LLRs of the eight cells of a beat, field order as on llr_data
    static function void beat_raw(bit [407:0] set, bit [47:0] bin_word, int column [8], output int raw [24]);
      for (int lane = 0; lane < 8; lane++) begin
        int metric [8];
        cell_metrics(set, int'(bin_word[6 * lane +: 6]), column[lane], metric);
        for (int page = 0; page < 3; page++) raw[3 * lane + page] = page_llr(metric, page);
      end
    endfunction

    static function bit [95:0] quantize_beat(int raw [24], int shift);
      bit [95:0] beat;
      for (int field = 0; field < 24; field++) beat[4 * field +: 4] = quantize(raw[field], shift);
      return beat;
    endfunction
  endclass

  function automatic bit [407:0] quant_set(int index);
    bit [407:0] value = 0;
    for (int word = 0; word < 13; word++) begin
      bit [31:0] data = QUANT_WORDS[index][word];
      if (word < 12)
        value[32 * word +: 32] = data;
      else
        value[384 +: 24] = data[23:0];
    end
    return value;
  endfunction

  // Parameter set versions, each 408 bits as the register map lays them out
  bit [407:0] param_versions [$];
  int param_current [4];
  int param_previous [4];
  bit param_window [4];

  // Neighbor data versions per tag; a version changes only with an invalidation
  int tag_version [bit [27:0]];
  int tag_previous [bit [27:0]];
  bit tag_window [bit [27:0]];
  bit requested_tag [bit [27:0]];
  int fill_request_count [bit [27:0]];

  function automatic int version_of(bit [27:0] tag);
    return tag_version.exists(tag) ? tag_version[tag] : 0;
  endfunction

  class Slice;
    int id;
    bit flag;
    bit [1:0] set;
    bit [27:0] tag;
    bit [15:0] shift_mask;
    bit load_done;
    int quant_case;
    int param_options [$];
    int data_options [$];
    int shift_options [$];
    bit alive [$];
    bit [15:0] rival_shifts;
    int told_apart;
    int sent;
    int received;
    longint accept_edge;
    longint last_sense_edge;
    longint first_llr_edge;
    longint accept_at [int];
    longint driven_at [int];
    int pause_after [int];
    bit seamless;
    bit distinct;

    function new();
      id = 0;
      flag = 0;
      set = 0;
      tag = 0;
      shift_mask = 0;
      load_done = 0;
      quant_case = -1;
      rival_shifts = 0;
      told_apart = 0;
      sent = 0;
      received = 0;
      accept_edge = 0;
      last_sense_edge = 0;
      first_llr_edge = 0;
      seamless = 0;
      distinct = 0;
    endfunction

    function string describe();
      if (!flag) return $sformatf("slice %0d (flag 0, set %0d, %s)", id, set, shift_text(shift_mask));
      return $sformatf("slice %0d (flag 1, set %0d, tag 0x%07h, %s)", id, set, tag, shift_text(shift_mask));
    endfunction

    // Shifts of a mask as "shift 4", "shifts 4 or 9", "shifts 1, 4 or 9"
    static function string shift_text(bit [15:0] mask, string conjunction = "or");
      string text = "";
      int count = 0;
      int total = $countones(mask);
      if (total == 0) return "shift open";
      for (int shift = 0; shift < 16; shift++) begin
        if (!mask[shift]) continue;
        count++;
        text = {text, count == 1 ? "" : count == total ? {" ", conjunction, " "} : ", ", $sformatf("%0d", shift)};
      end
      return {total == 1 ? "shift " : "shifts ", text};
    endfunction
  endclass

  // Ingress gearbox as the specification gives it, stepped at every edge.
  // held is the sense port register P: 0 empty, 1 a beat for the next new
  // part, 2 bins 2 to 7 of a beat after phase 2. history[e] is the phase of
  // the lane cycle part issued e edges ago (-1 none, 4 the last lane cycle).
  class Gearbox;
    int phase;
    bit last;
    bit old;
    int held;
    int held_index;
    int history [8];
    bit overrun;

    function new();
      reset();
    endfunction

    function void reset();
      phase = 0;
      last = 0;
      old = 0;
      held = 0;
      held_index = 0;
      overrun = 0;
      foreach (history[index]) history[index] = -1;
    endfunction

    // Issue at one edge
    function void step();
      int issued = -1;
      if (last) begin
        issued = 4;
        phase = 0;
        last = 0;
        old = 0;
      end else if (phase == 3) begin
        issued = 3;
        phase = 0;
        old = 0;
        held = 0;
      end else begin
        if (old) begin
          issued = phase;
          old = 0;
        end
        if (held == 1) begin
          issued = phase;
          old = 1;
          if (phase == 2) begin
            held = 2;
            phase = 3;
          end else begin
            held = 0;
            if (phase == 1 && held_index == BEATS - 1) begin
              last = 1;
              phase = 2;
            end else
              phase++;
          end
        end
      end
      for (int index = 7; index > 0; index--) history[index] = history[index - 1];
      history[0] = issued;
    endfunction

    function void take(int index);
      if (held != 0) overrun = 1;
      held = 1;
      held_index = index;
    endfunction

    // The lane cycle issued at the next edge frees P and the one after it has a new part
    function bit ready();
      if (last) return held == 0;
      if (phase == 3) return 1;
      if (held == 1) return !(phase == 2 || (phase == 1 && held_index == BEATS - 1));
      return held == 0;
    endfunction

    // Phase 0 to 3, 4 to 6 for phases 0 to 2 waiting on their beat, 7 for the last lane cycle
    function int state();
      if (last) return 7;
      if (phase < 3 && held == 0 && !old) return 4 + phase;
      return phase;
    endfunction

    // Phase of the part in the egress pack, issued six edges ago
    function int egress();
      return history[5];
    endfunction
  endclass

  function automatic void add_param_option(Slice slice, int version);
    bit grown [$];
    for (int p = 0; p <= slice.param_options.size(); p++)
      for (int d = 0; d < slice.data_options.size(); d++)
        grown.push_back(p < slice.param_options.size() ? slice.alive[p * slice.data_options.size() + d] : 1'b1);
    slice.param_options.push_back(version);
    slice.alive = grown;
  endfunction

  function automatic void add_data_option(Slice slice, int version);
    bit grown [$];
    int width = slice.data_options.size();
    for (int p = 0; p < slice.param_options.size(); p++)
      for (int d = 0; d <= width; d++)
        grown.push_back(d < width ? slice.alive[p * width + d] : 1'b1);
    slice.data_options.push_back(version);
    slice.alive = grown;
  endfunction

  // Take the shifts collected over the load window once beat 0 is accepted
  // Each parameter and data option is repeated once for every shift.
  function automatic void fix_shift_options(Slice slice);
    bit grown [$];
    for (int shift = 0; shift < 16; shift++)
      if (slice.shift_mask[shift]) slice.shift_options.push_back(shift);
    foreach (slice.alive[combo])
      repeat (slice.shift_options.size()) grown.push_back(slice.alive[combo]);
    slice.alive = grown;
  endfunction

  // Neighbor column of each cell of a beat
  function automatic void beat_columns(Slice slice, int data_version, int index, output int column [8]);
    bit [63:0] lower = 0;
    bit [63:0] middle = 0;
    bit [63:0] upper = 0;
    if (slice.flag) begin
      lower = plane_word(slice.tag, data_version, 0, index / 8);
      middle = plane_word(slice.tag, data_version, 1, index / 8);
      upper = plane_word(slice.tag, data_version, 2, index / 8);
    end
    for (int lane = 0; lane < 8; lane++) begin
      int position = 8 * (index % 8) + lane;
      column[lane] = slice.flag ? level_of_code[{upper[position], middle[position], lower[position]}] : 0;
    end
  endfunction

  // Sequencer, decoder and sink settings
  int request_gap_percent = 0;
  int sense_gap_percent = 0;
  int fill_request_ready_percent = 100;
  int fill_gap_percent = 0;
  int fill_delay_max = 16;
  bit decoder_manual = 0;
  bit fill_direct = 0;
  int llr_random_permille = 0;
  int llr_long_permille = 0;
  bit llr_phase_drops = 0;
  bit llr_plan = 0;
  int llr_plan_index = 0;
  int sense_withdraw_percent = 0;
  bit sense_hold = 0;

  // Sequencer state
  bit [63:0] request_words [$];
  int request_cases [$];
  int presented_case = -1;
  int offer_high_run = 0;
  Slice slices [$];
  Slice sense_todo [$];
  Slice accepted_slices [$];
  int next_slice_id = 0;
  int current_shift = 0;
  bit [3:0] lock_bits = 0;

  // CONTROL and LOCK as the register port shows them
  // A write lands at some edge between the rise of its reg_req and the rise
  // of its reg_ack, so control_held keeps the old and the new value in between.
  bit [15:0] control_held = 16'b1;
  bit [3:0] lock_sure = 0;
  bit pending_write = 0;
  bit [7:0] pending_address = 0;
  bit [31:0] pending_data = 0;

  // Beats between the sense and LLR ports
  Slice inflight_slice [$];
  int inflight_index [$];
  bit [47:0] inflight_bins [$];
  longint inflight_edge [$];
  bit inflight_clean [$];
  bit llr_clean = 1;
  bit llr_head_seen = 0;
  longint llr_head_edge = 0;
  bit llr_head_clean = 0;
  int latency_max = 0;
  int latency_count = 0;
  longint slice_start_edges [$];
  bit sense_stall_phase [8];
  bit llr_drop_phase [24];
  int llr_boundary_drops = 0;
  int quant_hits [QUANT_CASES][8];

  // Gearbox and credit tracking
  Gearbox gear = new();
  int credit = STORE_PLACES;
  bit credit_ok = 1;
  bit predict_valid = 0;
  bit predict_ready = 0;
  bit predict_must = 0;
  int outstanding_max = 0;
  realtime store_full_time = -1.0;
  realtime store_clear_time = 0.0;
  longint last_accept_edge = 0;
  int pause_hits [3][3];
  int reset_ingress_hits [3][8];
  int reset_egress_hits [3][6];
  int llr_low_run = 0;
  int llr_low_phase = -1;
  int llr_drop_hits [6][4];
  int offset_hits [128][LANES];
  int crossing_hits [3][2];
  string kind_names [3] = '{"core", "register", "both"};

  // Decoder state
  class Transfer;
    bit [27:0] tag;
    int plane;
    int version;
    int beats;
    int change_at;
    bit [27:0] other_tag;
    int other_plane;
    bit garbage;
    longint due;

    function new();
      tag = 0;
      plane = 0;
      version = 0;
      beats = 256;
      change_at = -1;
      other_tag = 0;
      other_plane = 0;
      garbage = 0;
      due = 0;
    endfunction
  endclass

  Transfer fill_queue [$];
  Transfer fill_pending [$];
  Transfer fill_active;
  bit fill_busy = 0;
  int fill_beat = 0;
  bit [27:0] fill_request_tags [$];
  bit [2:0] fill_request_planes [$];
  bit [27:0] fill_offer_tags [$];
  longint fill_offer_edges [$];
  int expected_dropped = 0;
  int expected_malformed = 0;

  // Core clock domain sample state
  longint core_edge = 0;
  int core_low_run = 0;
  int core_high_run = 1000;
  longint core_first_low = 0;
  bit core_discard = 1;
  bit core_quiet = 0;
  bit core_pin_was_low = 1;
  bit core_open_next = 0;
  int core_resets = 0;
  bit req_fire = 0;
  bit sense_fire = 0;
  bit fill_fire = 0;
  bit fill_req_fire = 0;
  bit previous_discard = 1;
  bit previous_llr_valid = 0;
  bit previous_llr_ready = 0;
  bit previous_llr_last = 0;
  bit [95:0] previous_llr_data = 0;
  bit previous_fill_req_valid = 0;
  bit previous_fill_req_ready = 0;
  bit [27:0] previous_fill_req_tag = 0;
  bit [2:0] previous_fill_req_planes = 0;
  logic held_llr_last;
  logic [95:0] held_llr_data;
  logic [27:0] held_fill_req_tag;
  logic [2:0] held_fill_req_planes;
  bit llr_beat_since_reset = 0;
  int accepted_count = 0;
  int sense_count = 0;
  int llr_count = 0;

  // Register clock domain sample state
  longint reg_edge = 0;
  int reg_low_run = 0;
  int reg_high_run = 1000;
  longint reg_first_low = 0;
  bit reg_discard = 1;
  bit reg_quiet = 0;
  bit reg_pin_was_low = 1;
  bit reg_open_next = 0;
  int reg_resets = 0;
  bit reg_ack_seen = 0;
  bit [31:0] reg_rdata_seen = 0;
  bit previous_reg_discard = 1;
  bit previous_reg_ack = 0;
  bit previous_reg_req = 0;
  bit [31:0] previous_reg_rdata = 0;
  bit reg_acked = 0;
  int reg_tickets = 0;
  int reg_turn = 0;

  // Outputs change only just after an edge of their own clock
  always @(req_ready or sense_ready or llr_valid or llr_last or llr_data or fill_ready
           or fill_req_valid or fill_req_tag or fill_req_planes)
    if (core_edge > 0 && $realtime != clk_rise_time)
      fail($sformatf("core output changed %0.3f ns after the clk edge", $realtime - clk_rise_time));

  always @(reg_ack or reg_rdata)
    if (reg_edge > 0 && $realtime != reg_rise_time)
      fail($sformatf("register output changed %0.3f ns after the reg_clk edge", $realtime - reg_rise_time));

  // Flush every model of the core side at the first edge of a core reset
  function automatic void flush_core();
    request_words.delete();
    request_cases.delete();
    slices.delete();
    sense_todo.delete();
    inflight_slice.delete();
    store_clear_time = $realtime;
    inflight_index.delete();
    inflight_bins.delete();
    inflight_edge.delete();
    inflight_clean.delete();
    llr_clean = 1;
    llr_head_seen = 0;
    fill_queue.delete();
    fill_pending.delete();
    fill_busy = 0;
    requested_tag.delete();
    expected_dropped = 0;
    expected_malformed = 0;
    current_shift = 0;

    // Keep a CONTROL write caught by the reset possible, since it may land before or after it
    control_held = 16'b1;
    if (pending_write && pending_address == ADDR_CONTROL) control_held[pending_data[3:0]] = 1;
    // LOCK belongs to the firmware and keeps its bits through a core reset alone
    if (!reg_rst_n) begin
      lock_bits = 0;
      lock_sure = 0;
    end
    pending_write = 0;
    for (int set = 0; set < 4; set++) param_window[set] = 0;
  endfunction

  function automatic void accept_request();
    Slice slice = new();
    slice.id = next_slice_id++;
    slice.flag = req_data[54];
    slice.set = req_data[53:52];
    slice.tag = {req_data[47:24], req_data[51:48]};
    slice.quant_case = presented_case;
    slice.accept_edge = core_edge;
    slice.param_options.push_back(param_current[slice.set]);
    if (param_window[slice.set]) slice.param_options.push_front(param_previous[slice.set]);
    slice.data_options.push_back(slice.flag ? version_of(slice.tag) : 0);
    if (slice.flag && tag_window.exists(slice.tag) && tag_window[slice.tag])
      slice.data_options.push_front(tag_previous[slice.tag]);
    repeat (slice.param_options.size() * slice.data_options.size()) slice.alive.push_back(1'b1);
    if (slice.flag) requested_tag[slice.tag] = 1;
    slices.push_back(slice);
    sense_todo.push_back(slice);
    accepted_slices.push_back(slice);
    accepted_count++;
  endfunction

  function automatic void accept_sense();
    Slice slice;
    if (sense_todo.size() == 0) begin
      fail("sense beat accepted with no request outstanding");
      return;
    end
    slice = sense_todo[0];
    if (slice.sent == 0) begin
      if (!slice.load_done) slice.shift_mask |= control_held;
      fix_shift_options(slice);
    end
    inflight_slice.push_back(slice);
    inflight_index.push_back(slice.sent);
    inflight_bins.push_back(sense_data);
    inflight_edge.push_back(core_edge);
    inflight_clean.push_back(llr_clean);
    if (slice.sent < 16 || slice.sent >= BEATS - 16 || (slice.sent >= 288 && slice.sent < 320))
      slice.accept_at[slice.sent] = core_edge;
    if (slice.quant_case >= 0) begin
      bit [63:0] lower = plane_word(slice.tag, slice.data_options[0], 0, slice.sent / 8);
      bit [63:0] middle = plane_word(slice.tag, slice.data_options[0], 1, slice.sent / 8);
      bit [63:0] upper = plane_word(slice.tag, slice.data_options[0], 2, slice.sent / 8);
      for (int lane = 0; lane < 8; lane++) begin
        int position = 8 * (slice.sent % 8) + lane;
        int column = level_of_code[{upper[position], middle[position], lower[position]}];
        if (int'(sense_data[6 * lane +: 6]) == QUANT_BIN[slice.quant_case][column])
          quant_hits[slice.quant_case][column]++;
      end
    end
    slice.sent++;
    sense_count++;
    if (slice.sent == BEATS) begin
      slice.last_sense_edge = core_edge;
      void'(sense_todo.pop_front());
    end
  endfunction

  function automatic void check_llr_beat();
    Slice slice = inflight_slice[0];
    int index = inflight_index[0];
    bit [47:0] bin_word = inflight_bins[0];
    int width = slice.data_options.size();
    int shifts = slice.shift_options.size();
    int alive_count = 0;
    bit [95:0] first_expected = 0;
    bit have_expected = 0;
    bit [15:0] tried = 0;
    int matched_raw [24];
    if (llr_last !== (index == BEATS - 1))
      fail($sformatf("%s beat %0d: llr_last is %0b", slice.describe(), index, llr_last));

    // Compute raw LLRs once per parameter and data option, then quantize with each allowed shift
    for (int p = 0; p < slice.param_options.size(); p++) begin
      for (int d = 0; d < width; d++) begin
        int combo = (p * width + d) * shifts;
        int column [8];
        int raw [24];
        bit any = 0;
        for (int s = 0; s < shifts; s++) any |= slice.alive[combo + s];
        if (!any) continue;
        beat_columns(slice, slice.data_options[d], index, column);
        Llr::beat_raw(param_versions[slice.param_options[p]], bin_word, column, raw);
        for (int s = 0; s < shifts; s++) begin
          if (slice.alive[combo + s]) begin
            bit [95:0] beat = Llr::quantize_beat(raw, slice.shift_options[s]);
            tried[slice.shift_options[s]] = 1;
            if (!have_expected) begin
              first_expected = beat;
              have_expected = 1;
            end
            if (beat == llr_data) begin
              if (alive_count == 0) matched_raw = raw;
              alive_count++;
            end else
              slice.alive[combo + s] = 0;
          end
        end
      end
    end
    if (alive_count == 0) begin
      string cells = "";
      for (int lane = 0; lane < 8; lane++)
        if (first_expected[12 * lane +: 12] != llr_data[12 * lane +: 12])
          cells = {cells, $sformatf(" cell %0d bin %0d expected %03h seen %03h;", 8 * index + lane,
                                    bin_word[6 * lane +: 6], first_expected[12 * lane +: 12], llr_data[12 * lane +: 12])};
      fail($sformatf("%s beat %0d matches no allowed option, %s tried; expected %024h, seen %024h:%s",
                     slice.describe(), index, Slice::shift_text(tried, "and"), first_expected, llr_data, cells));
    end

    // Count beats that exactly one of the rival shifts explains
    if (slice.rival_shifts != 0 && alive_count > 0) begin
      int explained = 0;
      for (int shift = 0; shift < 16; shift++)
        if (slice.rival_shifts[shift] && Llr::quantize_beat(matched_raw, shift) == llr_data) explained++;
      if (explained == 1) slice.told_apart++;
    end

    if (slice.distinct && slice.flag)
      for (int position = 0; position < 8; position++)
        offset_hits[(8 * index + position) % 128][(8 * index + position) % LANES]++;
    if (index == 0) begin
      slice.first_llr_edge = core_edge;
      slice_start_edges.push_back(core_edge);
    end
    slice.received++;
    llr_count++;
    if (slice.received == BEATS) begin
      string used = "";
      for (int p = 0; p < slice.param_options.size(); p++)
        for (int d = 0; d < width; d++)
          for (int s = 0; s < shifts; s++)
            if (slice.alive[(p * width + d) * shifts + s])
              used = {used, $sformatf(" params v%0d", slice.param_options[p]),
                      slice.flag ? $sformatf(" data v%0d", slice.data_options[d]) : "",
                      shifts > 1 ? $sformatf(" shift %0d", slice.shift_options[s]) : ""};
      note($sformatf("%s complete, 2048 beats match,%s", slice.describe(), used));
      if (slices.size() == 0 || slices[0] != slice)
        fail($sformatf("%s completed out of order", slice.describe()));
      else
        void'(slices.pop_front());
    end
  endfunction

  function automatic void take_fill_request();
    bit [27:0] tag = fill_req_tag;
    if (fill_req_planes == 0)
      fail($sformatf("fill request for tag 0x%07h names no plane", tag));
    if (!requested_tag.exists(tag))
      fail($sformatf("fill request for tag 0x%07h, which no flagged request named since reset", tag));
    fill_request_count[tag] = fill_request_count.exists(tag) ? fill_request_count[tag] + 1 : 1;
    fill_request_tags.push_back(tag);
    fill_request_planes.push_back(fill_req_planes);
    if (!decoder_manual) begin
      for (int plane = 0; plane < 3; plane++) begin
        if (fill_req_planes[plane]) begin
          Transfer transfer = new();
          transfer.tag = tag;
          transfer.plane = plane;
          transfer.version = version_of(tag);
          transfer.beats = 256;
          transfer.change_at = -1;
          transfer.garbage = 0;
          transfer.due = core_edge + longint'(answer_stream.range(fill_delay_max, 0));
          fill_pending.push_back(transfer);
        end
      end
    end
  endfunction

  // Collect the shifts that CONTROL may hold while the next slice's shadow load may start
  // The window opens once the slice is accepted and the slice before it has
  // taken beat 0, and it stays shut while the slice's set is surely locked.
  function automatic void note_load_window();
    Slice slice = null;
    if (sense_todo.size() > 0 && sense_todo[0].sent == 0)
      slice = sense_todo[0];
    else if (sense_todo.size() > 1)
      slice = sense_todo[1];
    if (slice != null && !slice.load_done && !lock_sure[slice.set]) slice.shift_mask |= control_held;
  endfunction

  // Close the window once sense_ready offers beat 0, because that needs the slice's set in the shadow
  function automatic void note_load_done();
    if (sense_ready && sense_todo.size() > 0 && sense_todo[0].sent == 0) sense_todo[0].load_done = 1;
  endfunction

  function automatic void note_sense_stall();
    if (sense_todo.size() > 0)
      if (sense_todo[0].sent > 0) sense_stall_phase[sense_todo[0].sent % 8] = 1;
  endfunction

  function automatic void sample_llr();
    int latency;
    for (int field = 0; field < 24; field++)
      if (llr_data[4 * field +: 4] == 4'h8)
        fail($sformatf("LLR field %0d of a beat is -8", field));
    if (inflight_slice.size() == 0) begin
      fail("llr_valid with no sense beat outstanding");
      return;
    end
    if (!llr_head_seen) begin
      llr_head_seen = 1;
      llr_head_edge = core_edge;
      llr_head_clean = inflight_clean[0] && llr_clean;
      if (inflight_slice[0].accept_at.exists(inflight_index[0]))
        inflight_slice[0].driven_at[inflight_index[0]] = core_edge - 1;
    end
    if (!llr_ready) begin
      llr_clean = 0;
      return;
    end

    // Latency counts only beats that never queued behind a stalled one
    latency = int'(llr_head_edge - 1 - inflight_edge[0]);
    if (llr_head_clean) begin
      if (latency != LATENCY)
        fail($sformatf("%s beat %0d: accepted at edge %0d, first driven after edge %0d, latency %0d",
                       inflight_slice[0].describe(), inflight_index[0], inflight_edge[0], llr_head_edge - 1, latency));
      if (latency > latency_max) latency_max = latency;
      latency_count++;
    end
    check_llr_beat();
    void'(inflight_slice.pop_front());
    void'(inflight_index.pop_front());
    void'(inflight_bins.pop_front());
    void'(inflight_edge.pop_front());
    void'(inflight_clean.pop_front());
    llr_head_seen = 0;
  endfunction

  // sense_ready is set for the next cycle from the gearbox test and the credit
  // test. Within a slice, and at the start of a slice that the test knows to be
  // ready, both tests passing must raise it.
  function automatic void check_sense_ready();
    if (sense_ready && !predict_ready)
      fail($sformatf("sense_ready high against the %s (gearbox state %0d, %0d credits, %0d beats outstanding)",
                     credit_ok ? "gearbox test" : "credit test", gear.state(), credit, inflight_slice.size()));
    if (!sense_ready && predict_must)
      fail($sformatf("sense_ready low with the gearbox and credit tests passed, next beat %0d of %s (gearbox state %0d, %0d credits)",
                     sense_todo[0].sent, sense_todo[0].describe(), gear.state(), credit));
  endfunction

  // The oldest outstanding beat is driven from edge accept + 8, or as soon as the one before it transfers
  function automatic void check_llr_timing();
    longint due;
    if (inflight_slice.size() == 0) return;
    due = inflight_edge[0] + LATENCY;
    if (llr_valid && core_edge - 1 < due)
      fail($sformatf("%s beat %0d accepted at edge %0d driven after edge %0d, before edge %0d",
                     inflight_slice[0].describe(), inflight_index[0], inflight_edge[0], core_edge - 1, due));
    if (!llr_valid && core_edge - 1 >= due)
      fail($sformatf("%s beat %0d accepted at edge %0d not driven after edge %0d",
                     inflight_slice[0].describe(), inflight_index[0], inflight_edge[0], core_edge - 1));
  endfunction

  function automatic void advance_flow();
    bit moved = llr_valid && llr_ready;
    gear.step();
    if (sense_fire) begin
      int index = sense_todo.size() > 0 ? sense_todo[0].sent : 0;

      // Note plane word crossings, split when a pause held beat 8w back
      if (index % 8 == 0 && index > 0)
        if (sense_todo[0].distinct)
          crossing_hits[index / 8 % 3][core_edge - last_accept_edge > (index % 3 == 0 ? 2 : 1)] += 1;
      last_accept_edge = core_edge;
      gear.take(index);
      if (gear.overrun) fail("sense beat accepted over unused bins in the sense port register");
    end
    credit_ok = credit - int'(sense_fire) >= 1;
    credit += int'(moved) - int'(sense_fire);
  endfunction

  function automatic void predict_flow();
    if (inflight_slice.size() > STORE_PLACES)
      fail($sformatf("%0d beats accepted and not yet sent, the store holds %0d", inflight_slice.size(), STORE_PLACES));
    if (inflight_slice.size() > outstanding_max) outstanding_max = inflight_slice.size();
    if (inflight_slice.size() == STORE_PLACES) store_full_time = $realtime;
    predict_ready = gear.ready() && credit_ok;
    predict_must = 0;
    if (predict_ready && lock_bits == 0 && sense_todo.size() > 0)
      predict_must = sense_todo[0].sent > 0 || sense_todo[0].seamless;
    predict_valid = 1;
  endfunction

  // Coverage of llr_ready drops by the egress pack's phase and the drop length
  function automatic void note_llr_drop();
    if (!llr_ready) begin
      if (llr_low_run == 0) llr_low_phase = gear.egress();
      llr_low_run++;
    end else if (llr_low_run > 0) begin
      int length_class = llr_low_run == 1 ? 0 : llr_low_run == 2 ? 1 : llr_low_run < 9 ? 2 : 3;
      llr_drop_hits[llr_low_phase + 1][length_class]++;
      llr_low_run = 0;
    end
  endfunction

  function automatic void note_reset_state(int kind);
    int state = gear.state();
    int egress = gear.egress() + 1;
    reset_ingress_hits[kind][state]++;
    reset_egress_hits[kind][egress]++;
  endfunction

  // Core clock domain: reset tracking, port monitors and scoreboard
  always @(posedge clk) begin
    core_edge++;
    if (!rst_n) begin
      if (core_low_run == 0 && core_high_run > 2) begin
        core_first_low = core_edge;
        core_resets++;
        flush_core();
      end
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_low_run = 0;
      if (core_high_run < 1000) core_high_run++;
    end
    core_discard = core_low_run > 0 || core_high_run <= 4;
    // In scan_mode the pin resets the ports at the edge itself
    core_quiet = scan_mode ? core_pin_was_low : core_discard && core_edge >= core_first_low + 3;
    core_pin_was_low = !rst_n;
    core_open_next = rst_n && core_high_run >= 4;

    req_fire = req_valid && req_ready;
    sense_fire = sense_valid && sense_ready;
    fill_fire = fill_valid && fill_ready;
    fill_req_fire = fill_req_valid && fill_req_ready;

    if (core_quiet && (req_ready || sense_ready || fill_ready || llr_valid || fill_req_valid))
      fail($sformatf("core port active in reset (edge %0d after the reset pin fell): req_ready %0b sense_ready %0b fill_ready %0b llr_valid %0b fill_req_valid %0b",
                     core_edge - core_first_low + 1, req_ready, sense_ready, fill_ready, llr_valid, fill_req_valid));

    // Check that idle data outputs keep the last beat
    // The outputs seen here were driven at the edge before, which lies in the
    // reset window when previous_discard is set. The compare is four-state, so
    // that an unknown turning into a value also counts as a change.
    if (!previous_discard) begin
      if (!llr_valid && (llr_data !== held_llr_data || llr_last !== held_llr_last))
        fail($sformatf("llr_data or llr_last changed while llr_valid was low: %024h last %b, was %024h last %b",
                       llr_data, llr_last, held_llr_data, held_llr_last));
      if (!fill_req_valid && (fill_req_tag !== held_fill_req_tag || fill_req_planes !== held_fill_req_planes))
        fail($sformatf("fill request fields changed while fill_req_valid was low: tag 0x%07h planes %03b, was 0x%07h %03b",
                       fill_req_tag, fill_req_planes, held_fill_req_tag, held_fill_req_planes));

      // Expect llr_last at 0 from the end of a core reset until the first beat
      if (llr_valid)
        llr_beat_since_reset = 1;
      else if (!llr_beat_since_reset && llr_last !== 1'b0)
        fail($sformatf("llr_last is %b after the core reset, before the first LLR beat", llr_last));
    end else
      llr_beat_since_reset = 0;
    held_llr_last = llr_last;
    held_llr_data = llr_data;
    held_fill_req_tag = fill_req_tag;
    held_fill_req_planes = fill_req_planes;

    if (!core_discard) begin
      if (!fill_ready)
        fail("fill_ready is low while the core is out of reset");
      if (!previous_discard && previous_llr_valid && !previous_llr_ready
          && (!llr_valid || llr_data != previous_llr_data || llr_last != previous_llr_last))
        fail("LLR beat changed or was withdrawn before it transferred");
      if (!previous_discard && previous_fill_req_valid && !previous_fill_req_ready
          && (!fill_req_valid || fill_req_tag != previous_fill_req_tag || fill_req_planes != previous_fill_req_planes))
        fail("fill request changed or was withdrawn before it transferred");

      if (req_fire) accept_request();

      if (predict_valid) check_sense_ready();
      if (!previous_discard) check_llr_timing();
      note_llr_drop();
      advance_flow();

      if (sense_valid && !sense_ready) note_sense_stall();
      note_load_done();
      if (sense_fire) accept_sense();
      note_load_window();

      if (llr_valid) sample_llr();
      if (inflight_slice.size() == 0) llr_clean = 1;
      predict_flow();

      if (fill_req_valid && (previous_discard || !previous_fill_req_valid || previous_fill_req_ready)) begin
        fill_offer_tags.push_back(fill_req_tag);
        fill_offer_edges.push_back(core_edge);
      end
      if (fill_req_fire) take_fill_request();
    end else begin
      gear.reset();
      credit = STORE_PLACES;
      predict_valid = 0;
      llr_low_run = 0;
    end

    previous_discard = core_discard;
    previous_llr_valid = llr_valid;
    previous_llr_ready = llr_ready;
    previous_llr_last = llr_last;
    previous_llr_data = llr_data;
    previous_fill_req_valid = fill_req_valid;
    previous_fill_req_ready = fill_req_ready;
    previous_fill_req_tag = fill_req_tag;
    previous_fill_req_planes = fill_req_planes;
  end

  // Register clock domain: reset tracking and handshake monitor
  always @(posedge reg_clk) begin
    reg_edge++;
    if (!reg_rst_n) begin
      if (reg_low_run == 0 && reg_high_run > 2) begin
        reg_first_low = reg_edge;
        reg_resets++;
      end
      reg_low_run++;
      reg_high_run = 0;
    end else begin
      reg_low_run = 0;
      if (reg_high_run < 1000) reg_high_run++;
    end
    reg_discard = reg_low_run > 0 || reg_high_run <= 4;
    reg_quiet = scan_mode ? reg_pin_was_low : reg_discard && reg_edge >= reg_first_low + 3;
    reg_pin_was_low = !reg_rst_n;
    reg_open_next = reg_rst_n && reg_high_run >= 4;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;

    if (reg_quiet && reg_ack)
      fail($sformatf("reg_ack high in reset (edge %0d after reg_rst_n fell)", reg_edge - reg_first_low + 1));

    if (reg_req && !previous_reg_req) reg_acked = 0;
    if (!reg_discard && !previous_reg_discard) begin
      if (reg_ack && !previous_reg_ack) begin
        if (!reg_req || !previous_reg_req)
          fail("reg_ack rose with no access requested");
        if (reg_acked)
          fail("reg_ack rose twice for one access");
        reg_acked = 1;
      end
      if (!reg_ack && previous_reg_ack && previous_reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && previous_reg_ack && reg_rdata != previous_reg_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_discard) reg_acked = 0;

    previous_reg_discard = reg_discard;
    previous_reg_ack = reg_ack;
    previous_reg_req = reg_req;
    previous_reg_rdata = reg_rdata;
  end

  // Track CONTROL and LOCK writes from their handshake
  always @(posedge reg_req) begin
    pending_write = reg_we;
    pending_address = reg_addr;
    pending_data = reg_wdata;
    if (reg_we && reg_addr == ADDR_CONTROL) control_held[reg_wdata[3:0]] = 1;
    if (reg_we && reg_addr == ADDR_LOCK) lock_sure &= reg_wdata[3:0];
  end

  realtime reg_ack_rise_time = 0;
  longint reg_ack_core_edge = 0;

  always @(posedge reg_ack) begin
    reg_ack_rise_time = $realtime;
    reg_ack_core_edge = core_edge;
    if (pending_write && pending_address == ADDR_CONTROL) control_held = 16'b1 << pending_data[3:0];
    if (pending_write && pending_address == ADDR_LOCK) lock_sure = pending_data[3:0];
    pending_write = 0;
  end

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(clk_low_ns);
      clk_rise_time = $realtime;
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      #2.0;
      reg_rise_time = $realtime;
      reg_clk = 1;
      #2.0;
      reg_clk = 0;
    end
  endtask

  // Drivers move the inputs a fifth of a period after the edge, and the test
  // sequence acts after them, so its changes reach the drivers one edge later
  task automatic drive_cycle();
    @(posedge clk);
    #(core_skew_ns);
  endtask

  task automatic core_cycle();
    @(posedge clk);
    #(test_skew_ns);
  endtask

  task automatic reg_cycle();
    @(posedge reg_clk);
    #(reg_skew_ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) core_cycle();
  endtask

  // Bins at which the eight neighbor columns of a set give eight different fields
  int distinct_bins [4][$];

  function automatic bit [47:0] sense_bin_word(Slice slice, int index);
    bit [47:0] bin_word = 48'({sense_stream.word(), sense_stream.word()});
    if (slice.distinct)
      for (int position = 0; position < 8; position++)
        bin_word[6 * position +: 6] = 6'(distinct_bins[slice.set][sense_stream.range(distinct_bins[slice.set].size() - 1, 0)]);
    if (slice.quant_case >= 0 && slice.flag) begin
      int version = slice.data_options[0];
      bit [63:0] lower = plane_word(slice.tag, version, 0, index / 8);
      bit [63:0] middle = plane_word(slice.tag, version, 1, index / 8);
      bit [63:0] upper = plane_word(slice.tag, version, 2, index / 8);
      for (int lane = 0; lane < 8; lane++) begin
        int position = 8 * (index % 8) + lane;
        int column = level_of_code[{upper[position], middle[position], lower[position]}];
        if (sense_stream.range(3, 0) != 0)
          bin_word[6 * lane +: 6] = 6'(QUANT_BIN[slice.quant_case][column]);
      end
    end
    return bin_word;
  endfunction

  // Sequencer: requests
  task automatic drive_requests();
    forever begin
      drive_cycle();
      if (!core_open_next) begin
        req_valid = 0;
        continue;
      end
      if (req_valid && !req_fire) continue;
      req_valid = 0;
      if (request_words.size() > 0 && !request_stream.chance(request_gap_percent)) begin
        req_data = request_words.pop_front();
        presented_case = request_cases.pop_front();
        offer_high_run = core_high_run;
        req_valid = 1;
      end
    end
  endtask

  // Sequencer: exactly 2,048 sense beats per accepted request
  task automatic drive_sense();
    int pause = 0;
    Slice offered_slice = null;
    int offered_index = 0;
    forever begin
      drive_cycle();
      if (!core_open_next) begin
        sense_valid = 0;
        pause = 0;
        continue;
      end
      if (sense_valid && !sense_fire) begin
        // Withdraw a beat that waits, which the interface allows
        if (sense_stream.chance(sense_withdraw_percent)) begin
          sense_valid = 0;
          sense_data = 48'({sense_stream.word(), sense_stream.word()});
        end
        continue;
      end

      // Hold sense_valid low for the pause planned after this beat
      if (sense_valid && offered_slice != null && offered_slice.pause_after.exists(offered_index)) begin
        pause = offered_slice.pause_after[offered_index];
        if (pause <= 2) pause_hits[offered_index % 3][pause]++;
      end
      sense_valid = 0;
      if (pause > 0) begin
        pause--;
        continue;
      end
      if (sense_todo.size() > 0 && !sense_hold && !sense_stream.chance(sense_gap_percent)) begin
        offered_slice = sense_todo[0];
        offered_index = sense_todo[0].sent;
        sense_data = sense_bin_word(sense_todo[0], sense_todo[0].sent);
        sense_valid = 1;
      end
    end
  endtask

  // Decoder: LLR sink
  task automatic drive_llr_ready();
    int hold = 0;
    int last_drop_slice = -1;
    int last_drop_index = -1;
    int phase_slice = -1;
    int phase_next = 0;
    int plan_rest = 0;
    int plan_lengths [5] = '{1, 2, 3, 5, 12};
    forever begin
      drive_cycle();
      llr_ready = 1;
      if (hold > 0) begin
        hold--;
        llr_ready = 0;
        continue;
      end

      // Drop for each length when the egress pack is at each phase (-1 none, 4 the last lane cycle)
      if (llr_plan && llr_plan_index < 30) begin
        int target = llr_plan_index % 6 - 1;
        if (plan_rest > 0)
          plan_rest--;
        else if (gear.egress() == target) begin
          hold = plan_lengths[llr_plan_index / 6] - 1;
          llr_ready = 0;
          llr_plan_index++;
          plan_rest = 30 + llr_stream.range(20, 0);
          continue;
        end
      end
      if (llr_long_permille > 0 && llr_stream.range(999, 0) < llr_long_permille) begin
        hold = llr_stream.range(19, 4);
        llr_ready = 0;
        continue;
      end
      if (llr_random_permille > 0 && llr_stream.range(999, 0) < llr_random_permille) begin
        hold = llr_stream.range(2, 0);
        llr_ready = 0;
        continue;
      end
      // Drop for one cycle at each phase of the read period, then at the slice boundary
      if (llr_phase_drops && llr_valid && inflight_slice.size() > 0) begin
        int index = inflight_index[0];
        int id = inflight_slice[0].id;
        bit phase_point;
        bit boundary = index >= BEATS - 2 || index == 0;
        if (id != phase_slice) begin
          phase_slice = id;
          phase_next = 0;
        end
        phase_point = phase_next < 24 && index >= 64 + 80 * phase_next && index % 24 == phase_next;
        if (phase_point) phase_next++;
        if ((phase_point || boundary) && !(id == last_drop_slice && index == last_drop_index)) begin
          last_drop_slice = id;
          last_drop_index = index;
          llr_ready = 0;
          if (phase_point) llr_drop_phase[index % 24] = 1;
          if (boundary) begin
            llr_boundary_drops++;
            hold = llr_stream.range(2, 0);
          end
        end
      end
    end
  endtask

  // Decoder: fill request port
  task automatic drive_fill_request_ready();
    forever begin
      drive_cycle();
      fill_req_ready = fill_request_stream.range(99, 0) < fill_request_ready_percent;
    end
  endtask

  // Decoder: fill transfers, explicit ones first, then answers in random order
  task automatic drive_fill();
    forever begin
      drive_cycle();
      if (fill_direct) continue;
      if (!core_open_next) begin
        fill_valid = 0;
        fill_busy = 0;
        continue;
      end
      if (fill_valid && fill_fire && fill_busy) fill_beat++;
      fill_valid = 0;
      if (fill_busy && fill_beat == fill_active.beats) fill_busy = 0;
      if (!fill_busy) begin
        if (fill_queue.size() > 0) begin
          fill_active = fill_queue.pop_front();
          fill_busy = 1;
        end else if (fill_pending.size() > 0 && !fill_stream.chance(fill_gap_percent)) begin
          int due [$];
          for (int index = 0; index < fill_pending.size(); index++)
            if (fill_pending[index].due <= core_edge) due.push_back(index);
          if (due.size() > 0) begin
            int pick = due[fill_stream.range(due.size() - 1, 0)];
            fill_active = fill_pending[pick];
            fill_pending.delete(pick);
            fill_busy = 1;
          end
        end
        fill_beat = 0;
      end
      if (fill_busy && !fill_stream.chance(fill_gap_percent)) begin
        bit switched = fill_active.change_at >= 0 && fill_beat >= fill_active.change_at;
        bit [27:0] tag = switched ? fill_active.other_tag : fill_active.tag;
        int plane = switched ? fill_active.other_plane : fill_active.plane;
        int version = fill_active.garbage ? fill_active.version + 8192 : fill_active.version;
        fill_tag = tag;
        fill_plane = plane[1:0];
        fill_data = plane_word(tag, version, plane, fill_beat % 256);
        fill_last = fill_beat == fill_active.beats - 1;
        fill_valid = 1;
      end
    end
  endtask

  // Register port
  // Accesses take the port in the order of their tickets, which the test
  // sequence hands out, and each waits for its turn on the change itself
  // rather than polling at the step where the one before it lets go.
  task automatic port_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit completed,
                             input bit drop_on_reset, input int ticket, input Stream stream);
    int waited = 0;
    int start_resets;
    completed = 0;
    read_data = 0;
    reg_cycle();
    wait (reg_turn == ticket);
    while (!reg_open_next) reg_cycle();
    start_resets = reg_resets;
    if (write && address == ADDR_STATUS) store_clear_time = $realtime;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1;
    forever begin
      reg_cycle();
      if (drop_on_reset && reg_resets != start_resets) begin
        reg_req = 0;
        reg_turn++;
        return;
      end
      if (reg_ack_seen && !reg_discard) break;
      if (++waited > 600)
        fail($sformatf("register access to 0x%02h not acknowledged", address));
    end
    read_data = reg_rdata_seen;

    // Hold the request a little past the acknowledge now and then
    repeat (stream.range(3, 0) == 0 ? stream.range(3, 1) : 0) begin
      reg_cycle();
      if (reg_discard) break;
    end
    reg_req = 0;
    waited = 0;
    forever begin
      reg_cycle();
      if (!reg_ack_seen || reg_discard) break;
      if (++waited > 600)
        fail($sformatf("reg_ack for 0x%02h stayed high", address));
    end
    completed = 1;
    reg_turn++;
  endtask

  // Register agent for the test sequence. Each access is handed to the agent
  // process, so that the simulator does not copy the handshake above into
  // every caller.
  bit agent_request = 0;
  bit agent_write;
  bit [7:0] agent_address;
  bit [31:0] agent_data;
  bit [31:0] agent_read_data;
  bit agent_completed;
  int agent_ticket;

  task automatic run_register_agent();
    forever begin
      wait (agent_request);
      port_access(agent_write, agent_address, agent_data, agent_read_data, agent_completed, 0, agent_ticket,
                  register_stream);
      agent_request = 0;
    end
  endtask

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_ticket = reg_tickets++;
    agent_request = 1;
    wait (!agent_request);
    read_data = agent_read_data;
  endtask

  // One access at a time may run behind the test, to be cut by a reset
  bit background_done = 1;
  bit background_completed = 0;
  bit [31:0] background_data = 0;

  task automatic start_background(bit write, bit [7:0] address, bit [31:0] data, bit drop_on_reset);
    int ticket = reg_tickets++;
    background_done = 0;
    background_completed = 0;
    fork
      begin
        bit [31:0] read_data;
        bit completed;
        port_access(write, address, data, read_data, completed, drop_on_reset, ticket, background_stream);
        background_data = read_data;
        background_completed = completed;
        background_done = 1;
      end
    join_none
  endtask

  task automatic wait_background();
    int waited = 0;
    while (!background_done) begin
      @(posedge reg_clk or posedge background_done);
      if (++waited > 1000) fail("background register access never ended");
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic set_shift(int shift);
    reg_write(ADDR_CONTROL, 32'(shift));
    current_shift = shift;
  endtask

  // Count a bit as set from the start of the write that sets it
  task automatic set_lock(bit [3:0] bits);
    lock_bits |= bits;
    reg_write(ADDR_LOCK, {28'h0, bits});
    lock_bits = bits;
  endtask

  // Parameter sets
  function automatic bit [407:0] random_set();
    bit [407:0] value;
    for (int word = 0; word < 12; word++) value[32 * word +: 32] = test_stream.word();
    value[384 +: 24] = 24'(test_stream.word());
    return value;
  endfunction

  function automatic bit [31:0] set_word(bit [407:0] value, int word);
    return word < 12 ? value[32 * word +: 32] : {8'h00, value[384 +: 24]};
  endfunction

  function automatic bit [7:0] param_address(int set, int word);
    return 8'(16 + 16 * set + word);
  endfunction

  task automatic write_set_words(int set, bit [407:0] value);
    for (int word = 0; word < 13; word++) begin
      bit [31:0] data = set_word(value, word);
      if (word == 12) data[31:24] = 8'(test_stream.word());
      reg_write(param_address(set, word), data);
    end
  endtask

  // Write a set that no queued or streaming slice names
  task automatic load_set(int set, bit [407:0] value);
    param_versions.push_back(value);
    param_current[set] = param_versions.size() - 1;
    write_set_words(set, value);
  endtask

  // Rewrite a set under its lock; a slice that had not started may see either version
  task automatic update_set_locked(int set, bit [407:0] value);
    int version;
    param_versions.push_back(value);
    version = param_versions.size() - 1;
    param_previous[set] = param_current[set];
    param_current[set] = version;
    param_window[set] = 1;
    foreach (slices[index])
      if (int'(slices[index].set) == set && slices[index].sent == 0) add_param_option(slices[index], version);
    set_lock(lock_bits | (4'b1 << set));
    write_set_words(set, value);
    set_lock(lock_bits & ~(4'b1 << set));
    param_window[set] = 0;
    note($sformatf("set %0d rewritten under its lock as params v%0d", set, version));
  endtask

  task automatic prepare_sets();
    for (int set = 0; set < 4; set++) load_set(set, random_set());
  endtask

  // Invalidation, after the neighbor data of the tags have changed
  task automatic invalidate(bit [27:0] tag, bit all);
    bit [27:0] changed [$];
    if (all) begin
      foreach (tag_version[key]) changed.push_back(key);
      foreach (requested_tag[key]) if (!tag_version.exists(key)) changed.push_back(key);
    end else
      changed.push_back(tag);
    foreach (changed[index]) begin
      bit [27:0] key = changed[index];
      tag_previous[key] = version_of(key);
      tag_version[key] = version_of(key) + 1;
      tag_window[key] = 1;
      foreach (slices[slice_index])
        if (slices[slice_index].flag && slices[slice_index].tag == key && slices[slice_index].sent == 0)
          add_data_option(slices[slice_index], tag_version[key]);
    end
    reg_write(ADDR_INVALIDATE, {all, 3'b000, tag});
    foreach (changed[index]) tag_window[changed[index]] = 0;
    if (all) note("invalidated every tag");
    else note($sformatf("invalidated tag 0x%07h, its data now v%0d", tag, tag_version[tag]));
  endtask

  // Traffic
  function automatic bit [63:0] request_word(bit flag, int set, bit [27:0] tag);
    bit [63:0] word = {test_stream.word(), test_stream.word()};
    word[47:24] = tag[27:4];
    word[51:48] = tag[3:0];
    word[53:52] = set[1:0];
    word[54] = flag;
    return word;
  endfunction

  task automatic send(bit flag, int set, bit [27:0] tag, int quant_case = -1);
    request_words.push_back(request_word(flag, set, tag));
    request_cases.push_back(quant_case);
  endtask

  function automatic bit [27:0] random_tag();
    return 28'(test_stream.word());
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (slices.size() > 0 || request_words.size() > 0 || req_valid) begin
      core_cycle();
      if (++waited > limit)
        fail($sformatf("hang while %s: %0d requests unsent, %0d slices open, %0d sense beats and %0d LLR beats so far",
                       what, request_words.size(), slices.size(), sense_count, llr_count));
    end
  endtask

  task automatic wait_accepted(int count, int limit, string what);
    int waited = 0;
    while (accepted_count < count) begin
      core_cycle();
      if (++waited > limit) fail($sformatf("hang while %s: %0d requests accepted", what, accepted_count));
    end
  endtask

  task automatic wait_llr_beats(Slice slice, int count, int limit);
    int waited = 0;
    while (slice.received < count) begin
      core_cycle();
      if (++waited > limit) fail($sformatf("hang waiting for LLR beats of %s", slice.describe()));
    end
  endtask

  task automatic wait_fill_idle(int limit);
    int waited = 0;
    while (fill_queue.size() > 0 || fill_busy || fill_pending.size() > 0) begin
      core_cycle();
      if (++waited > limit) fail("hang waiting for the decoder's transfers to end");
    end
  endtask

  function automatic Transfer transfer_of(bit [27:0] tag, int plane, int beats, bit garbage);
    Transfer transfer = new();
    transfer.tag = tag;
    transfer.plane = plane;
    transfer.version = version_of(tag);
    transfer.beats = beats;
    transfer.change_at = -1;
    transfer.garbage = garbage;
    transfer.due = 0;
    return transfer;
  endfunction

  task automatic push_transfer(Transfer transfer);
    fill_queue.push_back(transfer);
  endtask

  task automatic wait_fill_request(bit [27:0] tag, bit [2:0] planes, int limit);
    int waited = 0;
    bit [2:0] seen = 0;
    while (seen != planes) begin
      while (fill_request_tags.size() > 0) begin
        bit [27:0] request_tag = fill_request_tags.pop_front();
        bit [2:0] request_planes = fill_request_planes.pop_front();
        if (request_tag != tag || (request_planes & ~planes) != 0 || (request_planes & seen) != 0)
          fail($sformatf("fill request for tag 0x%07h planes %03b, expected tag 0x%07h planes %03b",
                         request_tag, request_planes, tag, planes & ~seen));
        seen |= request_planes;
      end
      if (seen == planes) break;
      core_cycle();
      if (++waited > limit)
        fail($sformatf("no fill request for tag 0x%07h planes %03b", tag, planes & ~seen));
    end
  endtask

  task automatic check_counters();
    expect_reg(ADDR_DROPPED, expected_dropped);
    expect_reg(ADDR_MALFORMED, expected_malformed);
    note($sformatf("FILL_DROPPED %0d and FILL_MALFORMED %0d as expected", expected_dropped, expected_malformed));
  endtask

  // Edge at which the numbered fill request for a tag was first seen
  function automatic longint fill_offer_edge(bit [27:0] tag, int number);
    int seen = 0;
    foreach (fill_offer_tags[index])
      if (fill_offer_tags[index] == tag)
        if (++seen == number) return fill_offer_edges[index];
    fail($sformatf("fill request %0d of tag 0x%07h never seen", number, tag));
    return 0;
  endfunction

  task automatic check_fill_requests(bit [27:0] tag, int count);
    int seen = fill_request_count.exists(tag) ? fill_request_count[tag] : 0;
    if (seen != count)
      fail($sformatf("tag 0x%07h drew %0d fill requests, expected %0d", tag, seen, count));
  endtask

  // Whole picoseconds from 10% to 90% of a clk period, a point that no clk or reg_clk edge shares
  function automatic real core_fraction();
    return test_stream.range(period_ps * 9 / 10, period_ps / 10) / 1000.0;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    @(posedge clk);
    #(core_fraction());
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
    core_cycle();
  endtask

  task automatic pulse_reg_reset(real length_ns);
    @(posedge reg_clk);
    #(4.0 * test_stream.range(90, 10) / 100.0);
    reg_rst_n = 0;
    #(length_ns);
    reg_rst_n = 1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    repeat (test_stream.range(4, 1)) @(posedge clk);
    #(core_fraction());
    rst_n = 0;
    reg_rst_n = 0;
    #(length_ns);
    @(posedge clk);
    #(core_fraction());
    rst_n = 1;
    reg_rst_n = 1;
    core_cycle();
  endtask

  // Wait until the core has left reset and offer traffic in its first cycle
  task automatic after_core_reset(string what);
    while (!core_open_next) core_cycle();
    note($sformatf("core out of reset after %s", what));
  endtask

  task automatic check_first_offer();
    int waited = 0;
    while (!req_valid) begin
      core_cycle();
      if (++waited > 20) fail("no request offered after the reset");
    end
    // Edge 4 after the release is the first at which the logic is out of reset
    if (offer_high_run != 4)
      fail($sformatf("first request after the reset offered %0d edges after release", offer_high_run));
  endtask

  function automatic int count_ones(bit [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // STORE_FULL may read 1 only after a full store since the last clear that came before the read
  task automatic expect_status(int holding, int marked, int held, int streaming, string what);
    bit [31:0] status;
    realtime cleared = store_clear_time;
    read_status(status);
    if ((holding >= 0 && count_ones(status[3:0]) != holding) || (marked >= 0 && count_ones(status[7:4]) != marked)
        || (held >= 0 && int'(status[11:8]) != held) || (streaming >= 0 && int'(status[12]) != streaming) || status[31:14] != 0
        || (status[13] && store_full_time <= cleared))
      fail($sformatf("STATUS %08h %s: expected %0d entries holding tags, %0d marked, %0d requests held, streaming %0d",
                     status, what, holding, marked, held, streaming));
  endtask

  // Throughput and latency figures
  task automatic report_latency();
    $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("latency measured on %0d beats", latency_count));
  endtask

  // Tests
  task automatic test_workload();
    bit [27:0] tag [4];
    longint total = 0;
    int intervals = 0;
    note("workload: back-to-back slices, both streams unstalled");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(6, 2));
    fill_request_ready_percent = 70;
    fill_gap_percent = 5;
    fill_delay_max = 20;
    send(1, 0, tag[0]);
    send(0, 1, tag[3]);
    send(1, 2, tag[1]);
    send(1, 3, tag[1]);
    send(1, 0, tag[2]);
    send(0, 2, tag[3]);
    send(1, 1, tag[0]);
    wait_idle(40000, "streaming the workload");
    for (int index = 2; index < slice_start_edges.size(); index++) begin
      longint interval = slice_start_edges[index] - slice_start_edges[index - 1];
      if (interval != longint'(SLICE_CYCLES))
        fail($sformatf("slice %0d started %0d cycles after the one before, expected %0d", index, interval, SLICE_CYCLES));
      total += interval;
      intervals++;
    end
    if (intervals < 4) fail("fewer than four steady-state slices");
    $display("FIGURE slice_cycles %0d", (total + longint'(intervals) - 1) / longint'(intervals));
    for (int index = 0; index < 3; index++) check_fill_requests(tag[index], 1);
    check_counters();
  endtask

  task automatic test_stalls();
    bit [27:0] tag [2];
    note("stalls: back-pressure on every stream");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(5, 1));
    request_gap_percent = 50;
    sense_gap_percent = 15;
    fill_request_ready_percent = 40;
    fill_gap_percent = 20;
    fill_delay_max = 200;
    llr_random_permille = 40;
    llr_long_permille = 3;
    llr_phase_drops = 1;
    send(1, 0, tag[0]);
    send(0, 1, tag[1]);
    send(1, 2, tag[1]);
    send(1, 3, tag[0]);
    wait_idle(60000, "streaming under back-pressure");
    for (int phase = 0; phase < 24; phase++)
      if (!llr_drop_phase[phase]) fail($sformatf("no single-cycle llr_ready drop at beat phase %0d of 24", phase));
    for (int phase = 0; phase < 8; phase++)
      if (!sense_stall_phase[phase]) fail($sformatf("sense_ready never fell at read phase %0d", phase));
    if (llr_boundary_drops < 6) fail("too few llr_ready drops at slice boundaries");
    note($sformatf("llr_ready dropped at all 24 beat phases (read period and gearbox) and %0d times at slice boundaries; sense stalls seen at all 8 phases",
                   llr_boundary_drops));
    check_fill_requests(tag[0], 1);
    check_fill_requests(tag[1], 1);
    check_counters();
  endtask

  task automatic test_cache();
    bit [27:0] tag [5];
    int base;
    note("cache: five neighbors through four entries, then the first again");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(5, 1));
    fill_request_ready_percent = 60;
    fill_delay_max = 40;
    base = accepted_slices.size();
    for (int index = 0; index < 5; index++) send(1, test_stream.range(3, 0), tag[index]);
    send(1, test_stream.range(3, 0), tag[0]);
    send(1, test_stream.range(3, 0), tag[0]);
    wait_idle(60000, "cycling five neighbors");
    // A request that finds no entry still transfers into the request port register,
    // so the allocation is judged by when its fill request first appears.
    if (fill_offer_edge(tag[4], 1) <= accepted_slices[base].last_sense_edge)
      fail("the fifth neighbor took an entry while every entry was referenced");
    if (fill_offer_edge(tag[0], 2) <= accepted_slices[base + 1].last_sense_edge)
      fail("the first neighbor came back before an entry was free");
    check_fill_requests(tag[0], 2);
    for (int index = 1; index < 5; index++) check_fill_requests(tag[index], 1);
    note("fill requests: first neighbor twice, every other neighbor once, the repeated request shared one");
    expect_status(4, 0, 0, 0, "after the cache test");
    check_counters();
  endtask

  task automatic test_fills();
    bit [27:0] tag_a = random_tag();
    bit [27:0] tag_b = random_tag();
    bit [27:0] stranger = random_tag();
    Transfer transfer;
    int base;
    note("fills: dropped, malformed and interrupted transfers");
    prepare_sets();
    set_shift(test_stream.range(5, 1));
    decoder_manual = 1;
    fill_request_ready_percent = 100;
    fill_gap_percent = 0;
    base = accepted_slices.size();
    send(1, 0, tag_a);
    wait_fill_request(tag_a, 3'b111, 200);

    // Unknown tags, one of a single beat
    push_transfer(transfer_of(stranger, 1, 256, 1));
    push_transfer(transfer_of(stranger, 0, 1, 1));
    expected_dropped += 2;

    // Malformed transfers of requested planes, each followed by a new request
    push_transfer(transfer_of(tag_a, 0, 255, 1));
    expected_malformed++;
    wait_fill_request(tag_a, 3'b001, 2000);
    note("255-beat transfer counted as malformed and plane 0 requested again");
    push_transfer(transfer_of(tag_a, 1, 257, 1));
    expected_malformed++;
    wait_fill_request(tag_a, 3'b010, 2000);
    note("257-beat transfer counted as malformed and plane 1 requested again");
    transfer = transfer_of(tag_a, 2, 256, 0);
    transfer.change_at = 100;
    transfer.other_tag = stranger;
    transfer.other_plane = 2;
    push_transfer(transfer);
    expected_malformed++;
    wait_fill_request(tag_a, 3'b100, 2000);
    note("tag change at beat 100 counted as malformed and plane 2 requested again");
    transfer = transfer_of(tag_a, 2, 256, 0);
    transfer.change_at = 50;
    transfer.other_tag = tag_a;
    transfer.other_plane = 0;
    push_transfer(transfer);
    expected_malformed++;
    wait_fill_request(tag_a, 3'b100, 2000);
    note("plane change at beat 50 counted as malformed and plane 2 requested again");

    // Two malformed transfers while fill_req_ready is low merge or follow in turn
    fill_request_ready_percent = 0;
    push_transfer(transfer_of(tag_a, 0, 1, 1));
    push_transfer(transfer_of(tag_a, 1, 255, 1));
    expected_malformed += 2;
    wait_fill_idle(2000);
    core_cycles(20);
    fill_request_ready_percent = 100;
    wait_fill_request(tag_a, 3'b011, 200);
    note("planes 0 and 1 requested again after fill_req_ready returned");
    if (accepted_slices[base].sent != 0) fail("slice started before its planes were valid");

    // Good answers, then a duplicate while the slice streams
    push_transfer(transfer_of(tag_a, 2, 256, 0));
    push_transfer(transfer_of(tag_a, 0, 256, 0));
    push_transfer(transfer_of(tag_a, 1, 256, 0));
    wait_llr_beats(accepted_slices[base], 1, 5000);
    push_transfer(transfer_of(tag_a, 0, 256, 1));
    expected_dropped++;
    wait_fill_idle(2000);
    check_counters();

    // A transfer of an unknown tag is dropped whole, though its tag is allocated midway
    fill_gap_percent = 60;
    push_transfer(transfer_of(tag_b, 0, 256, 0));
    expected_dropped++;
    while (fill_beat < 60 || !fill_busy) core_cycle();
    send(1, 1, tag_b);
    wait_accepted(base + 2, 2000, "sending the second request");
    if (!fill_busy || fill_beat > 200) fail("the transfer ended before its tag was allocated");
    note($sformatf("tag 0x%07h allocated at beat %0d of a transfer that is being dropped", tag_b, fill_beat));
    fill_gap_percent = 0;
    wait_fill_request(tag_b, 3'b111, 3000);
    push_transfer(transfer_of(tag_b, 1, 256, 0));
    push_transfer(transfer_of(tag_b, 0, 256, 0));
    push_transfer(transfer_of(tag_b, 2, 256, 0));
    wait_idle(20000, "completing the filled slices");
    check_counters();

    // A write clears each counter alone
    reg_write(ADDR_DROPPED, 32'hFFFFFFFF);
    expected_dropped = 0;
    check_counters();
    reg_write(ADDR_MALFORMED, 0);
    expected_malformed = 0;
    check_counters();
    decoder_manual = 0;
  endtask

  task automatic test_invalidate();
    bit [27:0] tag_p = random_tag();
    bit [27:0] tag_q = random_tag();
    bit [27:0] absent = random_tag();
    int base;
    note("invalidate: single tags, a referenced entry, every tag");
    prepare_sets();
    set_shift(test_stream.range(5, 1));
    fill_delay_max = 30;
    base = accepted_slices.size();
    send(1, 0, tag_p);
    send(1, 1, tag_q);
    wait_accepted(base + 2, 2000, "sending the first two requests");
    wait_llr_beats(accepted_slices[base + 1], 10, 12000);

    // Unreferenced entry goes at once, referenced one is marked
    expect_status(2, 0, -1, 1, "while the second slice streams");
    invalidate(tag_p, 0);
    invalidate(tag_q, 0);
    expect_status(1, 1, -1, 1, "after invalidating an idle and a referenced entry");
    invalidate(absent, 0);
    send(1, 2, tag_p);
    send(1, 3, tag_q);
    wait_accepted(base + 4, 6000, "sending the requests after invalidation");
    wait_idle(20000, "refilling invalidated tags");
    if (fill_offer_edge(tag_q, 2) <= accepted_slices[base + 1].last_sense_edge)
      fail("a tag marked for invalidation was fetched again before its entry was released");
    check_fill_requests(tag_p, 2);
    check_fill_requests(tag_q, 2);
    expect_status(2, 0, 0, 0, "after the refill");

    // Every tag at once
    invalidate(0, 1);
    expect_status(0, 0, 0, 0, "after invalidating every tag");
    send(1, 0, tag_q);
    wait_idle(10000, "refilling after invalidating every tag");
    check_fill_requests(tag_q, 3);
    check_counters();
  endtask

  task automatic test_registers();
    bit [407:0] value [4];
    bit [7:0] unmapped [10] = '{8'h07, 8'h0F, 8'h1D, 8'h1F, 8'h2D, 8'h3F, 8'h4D, 8'h50, 8'h90, 8'hFF};
    int base;
    note("registers: reset values, access rules, parameter sets and locks");

    // Reset values
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CONTROL, 0);
    expect_reg(ADDR_LOCK, 0);
    expect_reg(ADDR_INVALIDATE, 0);
    expect_reg(ADDR_STATUS, 0);
    expect_reg(ADDR_DROPPED, 0);
    expect_reg(ADDR_MALFORMED, 0);

    // Writable fields, read-only registers
    reg_write(ADDR_CONTROL, 32'hFFFFFFFF);
    expect_reg(ADDR_CONTROL, 32'hF, 32'hF);
    set_shift(9);
    expect_reg(ADDR_CONTROL, 9);
    set_lock(4'hA);
    expect_reg(ADDR_LOCK, 32'hA);
    set_lock(4'h5);
    expect_reg(ADDR_LOCK, 32'h5);
    set_lock(0);
    expect_reg(ADDR_LOCK, 0);
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, 0);
    note("ID, CONTROL, LOCK, STATUS and counters read as specified");

    // Every word of every set
    for (int set = 0; set < 4; set++) begin
      value[set] = random_set();
      load_set(set, value[set]);
    end
    for (int set = 0; set < 4; set++)
      for (int word = 0; word < 13; word++)
        expect_reg(param_address(set, word), set_word(value[set], word));
    note("all 52 parameter words read back, bits 31:24 of word 12 as 0");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFFFFFF);
      expect_reg(unmapped[index], 0);
    end
    for (int set = 0; set < 4; set++)
      for (int word = 0; word < 13; word++)
        expect_reg(param_address(set, word), set_word(value[set], word));
    expect_reg(ADDR_CONTROL, 9);
    expect_reg(ADDR_LOCK, 0);
    note("unmapped addresses read 0 and writes to them change nothing");

    // A set rewritten under its lock while requests naming it are queued
    set_shift(4);
    base = accepted_slices.size();
    send(0, 1, random_tag());
    send(1, 1, random_tag());
    send(0, 1, random_tag());
    wait_accepted(base + 3, 2000, "queueing three requests on set 1");
    wait_llr_beats(accepted_slices[base], 1, 4000);
    expect_status(-1, 0, -1, 1, "while a slice streams");
    update_set_locked(1, random_set());

    // Words of an idle set during the slice
    value[3] = random_set();
    load_set(3, value[3]);
    for (int word = 0; word < 13; word++) expect_reg(param_address(3, word), set_word(value[3], word));
    wait_idle(20000, "streaming around the locked update");

    // A locked set holds its slice and every request behind it
    set_shift(6);
    set_lock(4'b0100);
    base = accepted_slices.size();
    send(0, 2, random_tag());
    send(0, 0, random_tag());
    wait_accepted(base + 2, 2000, "queueing behind a locked set");
    core_cycles(300);
    if (accepted_slices[base].sent != 0 || accepted_slices[base + 1].sent != 0)
      fail("a slice started while its set was locked");
    expect_status(-1, 0, 2, 0, "with two requests held behind a locked set");
    note("two requests wait behind a locked set");
    set_lock(0);
    wait_idle(12000, "streaming after the unlock");

    // Change the shift while idle and expect no move on the LLR port
    set_shift(15);
    core_cycles(8);
    set_shift(0);
    core_cycles(8);
    note("LLR_SHIFT changed while idle with the LLR port unchanged");
    check_counters();
  endtask

  task automatic test_quantizer();
    bit [27:0] tag = random_tag();
    note($sformatf("quantizer: %0d parameter sets at every shift", QUANT_CASES));
    load_set(0, quant_set(0));
    for (int index = 0; index < QUANT_CASES; index++) begin
      wait_idle(8000, "streaming a quantizer slice");
      if (index == 0 || QUANT_SHIFT[index] != current_shift) set_shift(QUANT_SHIFT[index]);
      send(1, index % 4, tag, index);
      if (index + 1 < QUANT_CASES) load_set((index + 1) % 4, quant_set(index + 1));
    end
    wait_idle(8000, "streaming the last quantizer slice");
    for (int index = 0; index < QUANT_CASES; index++)
      for (int column = 0; column < 8; column++)
        if (quant_hits[index][column] == 0)
          fail($sformatf("quantizer case %0d column %0d never reached", index, column));
    note("every quantizer edge case reached on every page it was built for");
    check_fill_requests(tag, 1);
    check_counters();
  endtask

  // Write LLR_SHIFT and expect the new value from a read at once
  task automatic write_shift(int shift);
    set_shift(shift);
    expect_reg(ADDR_CONTROL, shift);
  endtask

  task automatic wait_sent(Slice slice, int count, int limit);
    int waited = 0;
    while (slice.sent < count) begin
      core_cycle();
      if (++waited > limit) fail($sformatf("hang waiting for sense beat %0d of %s", count, slice.describe()));
    end
  endtask

  function automatic bit [15:0] surviving_shifts(Slice slice);
    bit [15:0] mask = 0;
    int shifts = slice.shift_options.size();
    foreach (slice.alive[combo])
      if (slice.alive[combo]) mask[slice.shift_options[combo % shifts]] = 1;
    return mask;
  endfunction

  task automatic test_shift_stream();
    // Shifts 1, 5, 6 and 9 give different LLRs on almost every beat of random sets and bins
    int shift [7] = '{5, 9, 1, 6, 9, 1, 5};
    bit [15:0] written = 0;
    bit [27:0] tag = random_tag();
    Slice stream [$];
    int base;
    note("shift stream: LLR_SHIFT written while slices stream back to back");
    foreach (shift[index]) written[shift[index]] = 1;
    prepare_sets();
    fill_delay_max = 8;
    write_shift(shift[0]);
    base = accepted_slices.size();

    // Write in the middle of a slice with no request behind it
    send(0, 0, random_tag());
    wait_accepted(base + 1, 2000, "sending the first slice");
    stream.push_back(accepted_slices[base]);
    stream[0].rival_shifts = written;
    wait_sent(stream[0], 400, 4000);
    write_shift(shift[1]);
    note($sformatf("LLR_SHIFT %0d written at beat %0d of slice %0d, no slice queued", shift[1], stream[0].sent, stream[0].id));

    // Queue four slices behind it
    send(1, 1, tag);
    send(0, 2, random_tag());
    send(0, 3, random_tag());
    send(1, 0, tag);
    wait_accepted(base + 5, 4000, "queueing four slices");
    for (int index = 1; index < 5; index++) begin
      stream.push_back(accepted_slices[base + index]);
      stream[index].rival_shifts = written;
    end

    // Write in the last beats of a slice
    wait_sent(stream[1], BEATS - 18, 8000);
    write_shift(shift[2]);
    note($sformatf("LLR_SHIFT %0d written from beat %0d of slice %0d", shift[2], BEATS - 18, stream[1].id));

    // Write right after beat 0, while the shadow load of the next slice runs
    wait_sent(stream[3], 1, 8000);
    write_shift(shift[3]);
    note($sformatf("LLR_SHIFT %0d written after beat 0 of slice %0d, as slice %0d loads", shift[3], stream[3].id, stream[4].id));

    // Write a few beats before beat 0, to land as the load behind that slice starts
    send(0, 1, random_tag());
    wait_accepted(base + 6, 2000, "queueing the sixth slice");
    stream.push_back(accepted_slices[base + 5]);
    stream[5].rival_shifts = written;
    wait_sent(stream[3], BEATS - 8, 8000);
    write_shift(shift[4]);
    note($sformatf("LLR_SHIFT %0d written from beat %0d of slice %0d, near the load of slice %0d",
                   shift[4], BEATS - 8, stream[3].id, stream[5].id));

    // Write while the next slice waits on its set's lock, then release it
    set_lock(4'b0100);
    send(0, 2, random_tag());
    wait_accepted(base + 7, 2000, "queueing the locked slice");
    stream.push_back(accepted_slices[base + 6]);
    stream[6].rival_shifts = written;
    wait_sent(stream[5], 300, 8000);
    write_shift(shift[5]);
    set_lock(0);
    note($sformatf("LLR_SHIFT %0d written at beat %0d of slice %0d, slice %0d held by the lock of set 2",
                   shift[5], stream[5].sent, stream[5].id, stream[6].id));

    // Write while a loaded slice waits for its beat 0, with one more slice queued
    // The pause after the last beat before it keeps sense_ready high for beat 0
    // long enough for the write to be acknowledged first.
    send(0, 3, random_tag());
    send(0, 0, random_tag());
    wait_accepted(base + 9, 4000, "queueing the last two slices");
    for (int index = 7; index < 9; index++) begin
      stream.push_back(accepted_slices[base + index]);
      stream[index].rival_shifts = written;
    end
    stream[6].pause_after[BEATS - 1] = 200;
    wait_sent(stream[6], BEATS, 8000);
    while (!sense_ready) core_cycle();
    write_shift(shift[6]);
    if (stream[7].sent != 0) fail($sformatf("slice %0d took beat 0 before LLR_SHIFT was written", stream[7].id));
    note($sformatf("LLR_SHIFT %0d written while slice %0d waited for beat 0 with its set loaded", shift[6], stream[7].id));
    wait_idle(20000, "streaming the shift slices");

    // Expect one shift where no write raced the load window
    begin
      int exact [5] = '{0, 1, 6, 7, 8};
      int value [5] = '{shift[0], shift[1], shift[5], shift[5], shift[6]};
      foreach (exact[index])
        if (stream[exact[index]].shift_mask != 16'b1 << value[index])
          fail($sformatf("%s allows %s, expected shift %0d alone", stream[exact[index]].describe(),
                         Slice::shift_text(stream[exact[index]].shift_mask), value[index]));
    end

    // Report which value each raced slice took
    foreach (stream[index])
      if ($countones(stream[index].shift_mask) > 1)
        note($sformatf("slice %0d took %s of %s", stream[index].id, Slice::shift_text(surviving_shifts(stream[index])),
                       Slice::shift_text(stream[index].shift_mask)));

    // Check that each beat tells the written shifts apart and that no slice waited
    for (int index = 0; index < stream.size(); index++) begin
      if (stream[index].told_apart < BEATS - 48)
        fail($sformatf("%s: only %0d of 2048 beats tell %s apart", stream[index].describe(), stream[index].told_apart,
                       Slice::shift_text(written)));
      if (index > 0 && index != 7 && stream[index].first_llr_edge - stream[index - 1].first_llr_edge != SLICE_CYCLES)
        fail($sformatf("%s started %0d cycles after the slice before, expected %0d", stream[index].describe(),
                       stream[index].first_llr_edge - stream[index - 1].first_llr_edge, SLICE_CYCLES));
    end
    begin
      int fewest = BEATS;
      foreach (stream[index]) if (stream[index].told_apart < fewest) fewest = stream[index].told_apart;
      note($sformatf("%0d slices back to back but for the held one, each at least %0d of 2048 beats telling %s apart",
                     stream.size(), fewest, Slice::shift_text(written)));
    end
    check_fill_requests(tag, 1);
    check_counters();
  endtask

  task automatic test_core_reset();
    bit [27:0] pool [6];
    note("core reset: rst_n alone for two clk periods, mid-traffic");
    foreach (pool[index]) pool[index] = random_tag();
    prepare_sets();
    for (int round = 0; round < 6; round++) begin
      int base = accepted_slices.size();
      if (slices.size() == 0 && request_words.size() == 0 && !req_valid) set_shift(test_stream.range(7, 1));
      request_gap_percent = test_stream.range(30, 0);
      sense_gap_percent = test_stream.range(20, 0);
      fill_request_ready_percent = test_stream.range(100, 30);
      fill_gap_percent = test_stream.range(20, 0);
      llr_random_permille = test_stream.range(60, 0);
      if (round == 2) begin
        // Full queue behind a locked set, with a request waiting at the port
        set_lock(4'b1000);
        for (int index = 0; index < 10; index++) send(0, 3, pool[0]);
        core_cycles(200);
        if (accepted_count - base < 8 || accepted_count - base > 9)
          fail($sformatf("%0d requests accepted into an eight-entry queue", accepted_count - base));
        expect_status(-1, 0, 8, 0, "with a full queue");
        note($sformatf("queue full at 8 with %0d requests accepted", accepted_count - base));
      end else begin
        for (int index = 0; index < 3; index++)
          send(test_stream.chance(70), test_stream.range(3, 0), pool[test_stream.range(5, 0)]);
        // A dropped transfer that the reset must clear from the counter
        push_transfer(transfer_of(random_tag(), 0, 1, 1));
        expected_dropped++;
        core_cycles(test_stream.range(1500, 50));
      end
      request_gap_percent = 0;
      pulse_core_reset(2 * period_ns);
      send(1, test_stream.range(3, 0), pool[test_stream.range(5, 0)]);
      after_core_reset($sformatf("reset %0d", round));
      check_first_offer();
      expect_reg(ADDR_CONTROL, 0);
      expect_reg(ADDR_LOCK, {28'h0, lock_bits});
      if (lock_bits != 0) set_lock(0);
      expect_reg(ADDR_DROPPED, 0);
      current_shift = 0;
      if (round % 2 == 1) wait_idle(12000, "finishing the slice sent after the reset");
    end
    request_gap_percent = 0;
    llr_random_permille = 0;
    send(1, 1, pool[0]);
    send(0, 2, pool[1]);
    wait_idle(20000, "streaming after the resets");
    check_counters();
  endtask

  // Core reset while a CONTROL write is in flight on the register port
  // Each placement puts the fall of rst_n a number of reg_clk periods after
  // reg_req rises, then moves it off the clk edges. The first slice after the
  // reset must use 0 or the written shift for every LLR, and CONTROL must read
  // the same value once the write is acknowledged.
  task automatic test_shift_reset();
    real placement [10] = '{0.2, 1.0, 2.0, 3.0, 4.0, 4.5, 5.0, 5.5, 6.0, 6.5};
    int shift [4] = '{5, 9, 6, 8};
    int early = 0;
    int late = 0;
    int took_written = 0;
    int took_zero = 0;
    int raced = 0;
    note("shift reset: rst_n asserted while an LLR_SHIFT write is in flight");
    prepare_sets();
    foreach (placement[index]) begin
      int written = shift[index % 4];
      bit [15:0] rivals = (16'b1 << written) | 16'b1;
      realtime request_time;
      realtime reset_time;
      realtime gap;
      longint write_ack_edge;
      bit acked_before;
      bit [31:0] control;
      bit [15:0] used;
      Slice first_slice;
      Slice next_slice;
      int base;
      wait_idle(12000, "settling before the shift reset");

      // Start the write and place the reset inside its handshake
      start_background(1, ADDR_CONTROL, 32'(written), 0);
      @(posedge reg_req);
      request_time = $realtime;
      #(4.0 * placement[index]);
      @(posedge clk);
      #(core_fraction());
      acked_before = reg_ack_rise_time > request_time;
      reset_time = $realtime;
      rst_n = 0;
      #(2 * period_ns);
      rst_n = 1;
      core_cycle();

      // Offer the first slice at the first edge the core takes it
      base = accepted_slices.size();
      send(0, index % 4, random_tag());
      after_core_reset($sformatf("shift reset %0d", index));
      check_first_offer();
      wait_accepted(base + 1, 2000, "sending the first slice after the shift reset");
      first_slice = accepted_slices[base];
      first_slice.rival_shifts = rivals;

      // Read CONTROL once the write has been acknowledged
      wait_background();
      if (!background_completed) fail("CONTROL write cut by the core reset was never acknowledged");
      gap = reg_ack_rise_time - reset_time;
      write_ack_edge = reg_ack_core_edge;
      if (acked_before) begin
        note($sformatf("placement %0d: reg_ack rose %0.3f ns before rst_n fell", index, -gap));
      end else begin
        if (reset_time - request_time < 4.0) early++;
        if (gap < 4.0) late++;
        note($sformatf("placement %0d: rst_n fell %0.3f ns after reg_req rose and %0.3f ns before reg_ack rose",
                       index, reset_time - request_time, gap));
      end
      reg_read(ADDR_CONTROL, control);
      if (acked_before ? control != 0 : control != 0 && control != written)
        fail($sformatf("CONTROL reads %08h after the core reset, expected %s", control,
                       acked_before ? "0" : $sformatf("0 or %0d", written)));

      // Check that the first slice used one shift, the one CONTROL holds
      wait_idle(12000, "streaming the first slice after the shift reset");
      used = surviving_shifts(first_slice);
      if ((used & ~rivals) != 0 || used == 0)
        fail($sformatf("%s took %s, expected shift 0 or %0d", first_slice.describe(), Slice::shift_text(used), written));
      if (first_slice.told_apart < BEATS - 48)
        fail($sformatf("%s: only %0d of 2048 beats tell %s apart", first_slice.describe(), first_slice.told_apart,
                       Slice::shift_text(rivals)));
      else if (used != 16'b1 << control[3:0]) begin
        // Allow a write performed again after the reset to land after the slice's load window opened
        if (write_ack_edge < first_slice.accept_edge + 2)
          fail($sformatf("%s took %s while CONTROL reads %0d, acknowledged before its load window opened",
                         first_slice.describe(), Slice::shift_text(used), control));
        raced++;
      end
      if (used == 16'b1) took_zero++; else took_written++;
      note($sformatf("%s took %s, CONTROL reads %0d, reg_ack rose %0d edges after the request was accepted",
                     first_slice.describe(), Slice::shift_text(used), control, write_ack_edge - first_slice.accept_edge));

      // Expect the read value alone on the next slice
      control_held = 16'b1 << control[3:0];
      current_shift = int'(control[3:0]);
      base = accepted_slices.size();
      send(0, (index + 1) % 4, random_tag());
      wait_accepted(base + 1, 2000, "sending the slice after the read");
      next_slice = accepted_slices[base];
      wait_idle(12000, "streaming the slice after the read");
      if (next_slice.shift_mask != 16'b1 << control[3:0])
        fail($sformatf("%s allows %s, expected shift %0d alone", next_slice.describe(),
                       Slice::shift_text(next_slice.shift_mask), control));
    end

    // Check that the placements reached both ends of the handshake
    if (early == 0) fail("no core reset fell within a reg_clk period of reg_req rising");
    if (late == 0) fail("no core reset fell within a reg_clk period before reg_ack rose");
    note($sformatf("%0d placements early and %0d late in the handshake; first slices took the written shift %0d times and 0 %0d times",
                   early, late, took_written, took_zero));
    note($sformatf("%0d first slices loaded before the write performed again after the reset landed", raced));
    check_counters();
  endtask

  task automatic test_reg_reset();
    bit [31:0] word_value [13];
    note("register port reset: reg_rst_n alone for two reg_clk periods, mid-access");
    prepare_sets();
    set_shift(3);
    for (int word = 0; word < 13; word++) word_value[word] = set_word(param_versions[param_current[3]], word);
    send(1, 0, random_tag());
    send(0, 1, random_tag());
    for (int round = 0; round < 10; round++) begin
      int word = test_stream.range(12, 0);
      bit write = round % 3 != 2;
      bit keep = round % 2;
      bit [31:0] data = test_stream.word();
      bit [7:0] address = write || round % 6 == 2 ? param_address(3, word) : ADDR_ID;
      if (word == 12) data[31:24] = 0;
      start_background(write, address, data, !keep);
      repeat (test_stream.range(12, 0)) @(posedge reg_clk);
      pulse_reg_reset(8.0);
      if (!keep) begin
        // Access in the first reg_clk cycle after the reset
        expect_reg(ADDR_ID, ID_VALUE);
        wait_background();
      end else begin
        wait_background();
        if (!background_completed) fail("an access held through reg_rst_n was never acknowledged");
        if (!write && background_data != (address == ADDR_ID ? ID_VALUE : word_value[word]))
          fail($sformatf("read of 0x%02h through a register port reset returned %08h", address, background_data));
      end
      if (write) begin
        bit [31:0] now;
        reg_read(address, now);
        if (keep && now != data)
          fail($sformatf("write of %08h to 0x%02h held through reset reads back %08h", data, address, now));
        if (!keep && now != data && now != word_value[word])
          fail($sformatf("abandoned write to 0x%02h reads back %08h, neither old %08h nor new %08h",
                         address, now, word_value[word], data));
        word_value[word] = now;
      end
      begin
        string kind = write ? "write" : "read";
        string request = keep ? "held" : "dropped";
        note($sformatf("register reset %0d in a %s of 0x%02h, request %s", round, kind, address, request));
      end
    end
    wait_idle(12000, "streaming through register port resets");
    expect_reg(ADDR_CONTROL, 3);
    check_counters();
  endtask

  task automatic test_both_resets();
    bit [31:0] old_value;
    int length = 0;
    note("both resets: together at the power-up minimum, and in each cycle of a register access");
    prepare_sets();
    set_shift(2);

    // Both together, mid-traffic
    for (int round = 0; round < 2; round++) begin
      send(1, 0, random_tag());
      send(0, 1, random_tag());
      core_cycles(test_stream.range(2500, 200));
      start_background(0, ADDR_STATUS, 0, 0);
      pulse_both_resets(24.0);
      send(1, 2, random_tag());
      after_core_reset("both resets");
      check_first_offer();
      wait_background();
      expect_reg(ADDR_ID, ID_VALUE);
      expect_reg(ADDR_CONTROL, 0);
      current_shift = 0;
    end
    wait_idle(12000, "streaming after both resets");

    // Length of one access in reg_clk cycles
    begin
      longint start = reg_edge;
      reg_write(param_address(3, 0), test_stream.word());
      length = int'(reg_edge - start);
    end
    note($sformatf("one register access takes %0d reg_clk cycles", length));

    // Each reset in each cycle of a write
    for (int cycle = 0; cycle <= length; cycle++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int word = (cycle + kind) % 12;
        bit [7:0] address = param_address(3, word);
        bit [31:0] data = test_stream.word();
        bit keep = kind == 0 || test_stream.range(1, 0);
        bit [31:0] now;
        reg_read(address, old_value);
        start_background(1, address, data, !keep);
        repeat (cycle) @(posedge reg_clk);
        case (kind)
          0: pulse_core_reset(2 * period_ns);
          1: pulse_reg_reset(8.0);
          default: pulse_both_resets(24.0);
        endcase
        wait_background();
        reg_read(address, now);
        if (keep && now != data)
          fail($sformatf("write held through reset kind %0d (core, port, both) in cycle %0d reads back %08h, expected %08h",
                         kind, cycle, now, data));
        if (!keep && now != data && now != old_value)
          fail($sformatf("abandoned write in cycle %0d reads back %08h, neither %08h nor %08h", cycle, now, old_value, data));
        if (kind != 1) begin
          expect_reg(ADDR_CONTROL, 0);
          current_shift = 0;
        end
      end
    end
    note($sformatf("core, register port and double resets in each of %0d cycles of a write", length + 1));
    begin
      bit [407:0] value = param_versions[param_current[3]];
      for (int word = 0; word < 12; word++) begin
        bit [31:0] now;
        reg_read(param_address(3, word), now);
        value[32 * word +: 32] = now;
      end
      param_versions[param_current[3]] = value;
    end
    send(1, 3, random_tag());
    send(0, 0, random_tag());
    wait_idle(12000, "streaming after the reset sweep");
    check_counters();
    scan_resets();
  endtask

  // Resets in scan_mode, taken straight from the pins at the clock edge
  task automatic scan_resets();
    bit [4:0] core_ports;
    int waited = 0;
    int ticket;
    note("scan_mode: each reset pin acts directly, as a synchronous reset");

    // Stream a flag-clear slice with a fill request held at its port
    fill_request_ready_percent = 0;
    send(0, 1, random_tag());
    send(1, 0, random_tag());
    do begin
      core_cycle();
      core_ports = {req_ready, sense_ready, fill_ready, llr_valid, fill_req_valid};
      if (++waited > 3000) fail($sformatf("ready and valid outputs never all high: %05b", core_ports));
    end while (core_ports != 5'b11111);
    scan_mode = 1;
    core_cycle();
    core_ports = {req_ready, sense_ready, fill_ready, llr_valid, fill_req_valid};
    if (core_ports != 5'b11111) fail($sformatf("ready and valid outputs moved when scan_mode rose: %05b", core_ports));

    // Hold the core reset pin low for three edges
    rst_n = 0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      core_cycle();
      core_ports = {req_ready, sense_ready, fill_ready, llr_valid, fill_req_valid};
      if (core_ports != 0)
        fail($sformatf("scan_mode: after clk edge %0d with rst_n low, req_ready sense_ready fill_ready llr_valid fill_req_valid are %05b",
                       edge_number, core_ports));
    end
    rst_n = 1;
    core_cycle();
    if (!fill_ready) fail("scan_mode: fill_ready still low after the first clk edge with rst_n high");
    note("scan_mode: core ports low from the first edge with rst_n low, fill_ready back at the first edge with it high");
    current_shift = 0;
    fill_request_ready_percent = 100;
    core_cycles(8);

    // Hold the register port reset low for two edges while reg_ack is high
    ticket = reg_tickets++;
    wait (reg_turn == ticket);
    reg_addr = ADDR_ID;
    reg_we = 0;
    reg_req = 1;
    waited = 0;
    do begin
      reg_cycle();
      if (++waited > 50) fail("scan_mode: read of ID not acknowledged");
    end while (!reg_ack);
    reg_rst_n = 0;
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      reg_cycle();
      if (reg_ack) fail($sformatf("scan_mode: reg_ack high after reg_clk edge %0d with reg_rst_n low", edge_number));
    end
    reg_rst_n = 1;

    // Expect the request still held to be performed again
    waited = 0;
    do begin
      reg_cycle();
      if (++waited > 50) fail("scan_mode: read held through reg_rst_n not acknowledged");
    end while (!reg_ack);
    if (reg_rdata != ID_VALUE) fail($sformatf("scan_mode: read of ID after reg_rst_n returned %08h", reg_rdata));
    reg_req = 0;
    waited = 0;
    do begin
      reg_cycle();
      if (++waited > 50) fail("scan_mode: reg_ack stayed high");
    end while (reg_ack);
    reg_turn++;
    note("scan_mode: reg_ack low from the first edge with reg_rst_n low, held read acknowledged after release");

    // Return to functional mode once both synchronizers have settled
    repeat (4) reg_cycle();
    scan_mode = 0;
    send(1, 2, random_tag());
    send(0, 3, random_tag());
    wait_idle(12000, "streaming after the scan_mode resets");
    check_counters();
  endtask

  task automatic test_random();
    bit [27:0] pool [6];
    bit reset_done = 0;
    note($sformatf("random mix, seed %0d", seed));
    foreach (pool[index]) pool[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(6, 0));
    for (int round = 0; round < 5; round++) begin
      int event_kind = test_stream.range(5, 0);
      request_gap_percent = test_stream.range(40, 0);
      sense_gap_percent = test_stream.range(20, 0);
      fill_request_ready_percent = test_stream.range(100, 20);
      fill_gap_percent = test_stream.range(30, 0);
      fill_delay_max = test_stream.range(300, 0);
      llr_random_permille = test_stream.range(80, 0);
      llr_long_permille = test_stream.range(3, 0);
      llr_phase_drops = test_stream.range(1, 0);
      send(test_stream.chance(70), test_stream.range(3, 0), pool[test_stream.range(5, 0)]);
      if (test_stream.chance(50)) send(test_stream.chance(70), test_stream.range(3, 0), pool[test_stream.range(5, 0)]);
      core_cycles(test_stream.range(1500, 100));
      case (event_kind)
        0: invalidate(pool[test_stream.range(5, 0)], 0);
        1: update_set_locked(test_stream.range(3, 0), random_set());
        2: begin
          push_transfer(transfer_of(random_tag(), test_stream.range(2, 0), test_stream.range(300, 1), 1));
          expected_dropped++;
          wait_fill_idle(20000);
        end
        3: if (!reset_done) begin
          reset_done = 1;
          pulse_core_reset(2 * period_ns);
          after_core_reset("random reset");
        end
        4: begin
          start_background(0, ADDR_ID, 0, 1);
          repeat (test_stream.range(10, 0)) @(posedge reg_clk);
          pulse_reg_reset(8.0);
          wait_background();
          expect_reg(ADDR_ID, ID_VALUE);
        end
        default: invalidate(0, 1);
      endcase
      if (round == 2) begin
        wait_idle(30000, "draining the random mix");
        set_shift(test_stream.range(6, 0));
      end
    end
    wait_idle(40000, "draining the random mix");
    check_counters();
  endtask

  // Wait until a fill request is driven, without taking it
  task automatic wait_fill_offer(bit [27:0] tag, bit [2:0] planes, int limit);
    int waited = 0;
    while (!(fill_req_valid && fill_req_tag == tag && fill_req_planes == planes)) begin
      core_cycle();
      if (++waited > limit)
        fail($sformatf("fill request for tag 0x%07h planes %03b never driven", tag, planes));
    end
  endtask

  // Answer a request taken before an invalidation with data read after it
  task automatic stale_answer();
    bit [27:0] tag = random_tag();
    int owed_planes [$];
    int base = accepted_slices.size();
    note("stale answer: a fill request taken after its plane was filled, answered after an invalidation");
    decoder_manual = 1;
    fill_request_ready_percent = 100;
    fill_gap_percent = 0;
    send(1, 0, tag);
    wait_fill_request(tag, 3'b111, 2000);

    // Make a second request for plane 0 and hold it at the port
    push_transfer(transfer_of(tag, 1, 256, 0));
    push_transfer(transfer_of(tag, 2, 256, 0));
    wait_fill_idle(2000);
    fill_request_ready_percent = 0;
    push_transfer(transfer_of(tag, 0, 255, 1));
    expected_malformed++;
    wait_fill_offer(tag, 3'b001, 2000);

    // Fill plane 0 unrequested while that request waits
    // The first request for plane 0 has transferred, so the interface fixes this transfer as written.
    // Sent against the allocation's own request, it would land where the order is free.
    push_transfer(transfer_of(tag, 0, 256, 0));
    wait_llr_beats(accepted_slices[base], 1, 5000);
    if (!fill_req_valid || fill_req_tag != tag) fail("the held fill request left the port");
    note("plane 0 filled by an unrequested transfer, slice streaming, request for plane 0 still held");

    // Take the request late, then let the slice free its entry
    fill_request_ready_percent = 100;
    wait_fill_request(tag, 3'b001, 200);
    owed_planes.push_back(0);
    wait_idle(8000, "streaming the first slice of the stale-answer case");
    check_counters();

    // Erase, then request the tag again
    invalidate(tag, 0);
    expect_status(0, 0, 0, 0, "after invalidating the idle entry");
    send(1, 1, tag);
    wait_fill_request(tag, 3'b111, 2000);

    // Send the owed answer into the new entry, read after the erase
    foreach (owed_planes[index]) push_transfer(transfer_of(tag, owed_planes[index], 256, 0));
    push_transfer(transfer_of(tag, 1, 256, 0));
    push_transfer(transfer_of(tag, 2, 256, 0));
    wait_llr_beats(accepted_slices[base + 1], 1, 5000);
    note($sformatf("late answer for plane 0 written into the new entry with data v%0d, slice streaming", version_of(tag)));

    // Expect the answer to the new request for plane 0 to be dropped
    push_transfer(transfer_of(tag, 0, 256, 0));
    expected_dropped++;
    wait_idle(8000, "streaming the slice after the invalidation");
    check_fill_requests(tag, 3);
    check_counters();
    decoder_manual = 0;
  endtask

  // Cut a 257-beat transfer with a core reset after its first beat
  task automatic cut_transfer();
    bit [27:0] tag = random_tag();
    int version = version_of(tag);
    int beat = 0;
    int requests_before;
    note("cut transfer: a core reset after the first beat of a 257-beat transfer");
    decoder_manual = 1;
    fill_request_ready_percent = 100;
    fill_gap_percent = 0;
    send(1, 2, tag);
    wait_fill_request(tag, 3'b111, 2000);
    push_transfer(transfer_of(tag, 1, 256, 0));
    push_transfer(transfer_of(tag, 2, 256, 0));
    wait_fill_idle(2000);
    requests_before = fill_request_count[tag];

    // Drive plane 0 beat by beat and drop rst_n once beat 0 has transferred
    fill_direct = 1;
    fill_tag = tag;
    fill_plane = 2'd0;
    fill_data = plane_word(tag, version, 0, 0);
    fill_last = 0;
    fill_valid = 1;
    forever begin
      core_cycle();
      if (fill_fire) beat++;
      if (beat == 1 && rst_n) begin
        rst_n = 0;
        fork
          begin
            #(2 * period_ns);
            rst_n = 1;
          end
        join_none
      end

      // Abandon the transfer while fill_ready is low
      if (!fill_ready) begin
        fill_valid = 0;
        break;
      end
      if (beat > 256) fail("the 257-beat transfer ended without a reset");
      fill_data = plane_word(tag, version, 0, beat % 256);
      fill_last = beat == 256;
    end
    if (beat != 4)
      fail($sformatf("fill_ready fell after %0d beats, expected beat 0 and the beats of edges 1 to 3", beat));
    note($sformatf("transfer abandoned at fill_ready low after %0d beats, %0d of them in the reset", beat, beat - 1));
    fill_direct = 0;

    // Repeat the lost request and fetch every plane from its first beat
    send(1, 2, tag);
    after_core_reset("the cut transfer");
    check_first_offer();
    expect_reg(ADDR_MALFORMED, 0);
    wait_fill_request(tag, 3'b111, 2000);
    push_transfer(transfer_of(tag, 0, 256, 0));
    push_transfer(transfer_of(tag, 1, 256, 0));
    push_transfer(transfer_of(tag, 2, 256, 0));
    wait_idle(8000, "streaming after the cut transfer");
    check_fill_requests(tag, requests_before + 1);
    check_counters();
    note("slice matched the planes sent whole after the reset, no transfer counted");
    decoder_manual = 0;
  endtask

  task automatic test_decoder_rules();
    note("decoder rules: answers after an invalidation, transfers across a core reset");
    prepare_sets();
    set_shift(test_stream.range(5, 1));
    stale_answer();
    cut_transfer();
  endtask

  // Traffic settings of a test that starts after another in the same run
  task automatic default_traffic();
    request_gap_percent = 0;
    sense_gap_percent = 0;
    fill_request_ready_percent = 100;
    fill_gap_percent = 0;
    fill_delay_max = 16;
    decoder_manual = 0;
    llr_random_permille = 0;
    llr_long_permille = 0;
    llr_phase_drops = 0;
    llr_plan = 0;
    sense_withdraw_percent = 0;
    sense_hold = 0;
  endtask

  // Compare the accept and first-driven edges of two slices with a gearbox case
  task automatic check_gear_case(Slice first_slice, Slice second_slice, int row);
    int first = GEAR_FIRST[row];
    Slice origin_slice = first < BEATS ? first_slice : second_slice;
    longint origin;
    if (!origin_slice.accept_at.exists(first % BEATS)) begin
      fail($sformatf("gearbox case %0d: beat %0d of %s was never accepted", row, first % BEATS, origin_slice.describe()));
      return;
    end
    origin = origin_slice.accept_at[first % BEATS];
    for (int index = 0; index < 16; index++) begin
      int beat = first + index;
      Slice slice = beat < BEATS ? first_slice : second_slice;
      longint accepted;
      longint driven;
      if (!slice.accept_at.exists(beat % BEATS) || !slice.driven_at.exists(beat % BEATS)) begin
        fail($sformatf("gearbox case %0d: beat %0d of %s has no accept or drive edge", row, beat % BEATS, slice.describe()));
        return;
      end
      accepted = slice.accept_at[beat % BEATS] - origin;
      driven = slice.driven_at[beat % BEATS] - origin;
      if (accepted != GEAR_ACCEPT[row][index] || driven != GEAR_DRIVEN[row][index])
        fail($sformatf("gearbox case %0d (pause of %0d after beat %0d): beat %0d of %s accepted at +%0d and driven after +%0d, the model gives +%0d and +%0d",
                       row, GEAR_PAUSE_CYCLES[row], GEAR_PAUSE_BEAT[row], beat % BEATS, slice.describe(),
                       accepted, driven, GEAR_ACCEPT[row][index], GEAR_DRIVEN[row][index]));
    end
  endtask

  // Pauses for the gearbox case rows of one slice, then more in its middle
  task automatic plan_pauses(Slice slice, int index);
    int row = index < 8 ? 7 + index : 0;
    slice.seamless = 1;
    if (index < 6) slice.pause_after[GEAR_PAUSE_BEAT[1 + index]] = GEAR_PAUSE_CYCLES[1 + index];
    if (index <= 8 && GEAR_PAUSE_BEAT[row] >= 0) slice.pause_after[GEAR_PAUSE_BEAT[row]] = GEAR_PAUSE_CYCLES[row];
    if (index % 2 == 0) begin
      for (int beat = 330; beat < 1990; beat += 7) slice.pause_after[beat] = 1 + beat / 7 % 2;
    end else begin
      for (int beat = 330; beat < 1990; beat++)
        if (test_stream.chance(25)) slice.pause_after[beat] = test_stream.range(4, 1);
    end
  endtask

  task automatic test_pauses();
    bit [27:0] tag [2];
    bit flags [10] = '{1, 0, 1, 0, 1, 1, 0, 1, 0, 0};
    int sets [10] = '{0, 1, 2, 3, 3, 2, 1, 0, 1, 2};
    int base;
    note("pauses: sense_valid low for one and two cycles after beats of each phase, llr_ready high");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(6, 2));
    fill_delay_max = 4;
    base = accepted_slices.size();
    sense_hold = 1;
    for (int index = 0; index < 10; index++) send(flags[index], sets[index], tag[index % 2]);
    wait_accepted(base + 8, 4000, "queueing the paused slices");
    wait_fill_idle(8000);
    core_cycles(40);
    for (int index = 0; index < 8; index++) plan_pauses(accepted_slices[base + index], index);
    sense_hold = 0;
    wait_accepted(base + 10, 12000, "queueing the last two paused slices");
    for (int index = 8; index < 10; index++) plan_pauses(accepted_slices[base + index], index);
    wait_idle(60000, "streaming the paused slices");

    // Compare every case of the model's table
    for (int index = 0; index < 9; index++) begin
      if (index < 6) check_gear_case(accepted_slices[base + index], accepted_slices[base + index + 1], 1 + index);
      check_gear_case(accepted_slices[base + index], accepted_slices[base + index + 1], index < 8 ? 7 + index : 0);
    end
    note($sformatf("accept and drive edges match the model in all %0d gearbox cases", GEAR_CASES));
    for (int phase = 0; phase < 3; phase++)
      for (int cycles = 1; cycles <= 2; cycles++)
        if (pause_hits[phase][cycles] == 0)
          fail($sformatf("no pause of %0d cycles after a beat of phase %0d", cycles, phase));
    note($sformatf("pauses after beats of phases 0, 1, 2: %0d, %0d, %0d of one cycle and %0d, %0d, %0d of two",
                   pause_hits[0][1], pause_hits[1][1], pause_hits[2][1], pause_hits[0][2], pause_hits[1][2], pause_hits[2][2]));
    note($sformatf("worst latency %0d edges over %0d beats", latency_max, latency_count));
    check_fill_requests(tag[0], 1);
    check_fill_requests(tag[1], 1);
    check_counters();
  endtask

  task automatic test_slices();
    bit [27:0] tag [4];
    int base;
    note("slices: eight slices back to back, each with another parameter set, neighbor or flag");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(6, 1));
    fill_delay_max = 8;
    base = accepted_slices.size();
    sense_hold = 1;
    send(1, 0, tag[0]);
    send(0, 1, random_tag());
    send(1, 2, tag[1]);
    send(1, 2, tag[2]);
    send(0, 3, random_tag());
    send(1, 1, tag[0]);
    send(1, 3, tag[3]);
    send(0, 3, random_tag());
    wait_accepted(base + 8, 4000, "queueing eight slices");
    wait_fill_idle(12000);
    core_cycles(40);
    expect_status(4, 0, 8, -1, "with eight slices queued and the sense stream held");
    for (int index = 0; index < 8; index++) accepted_slices[base + index].seamless = 1;
    sense_hold = 0;
    wait_idle(30000, "streaming eight slices back to back");
    for (int index = 1; index < 8; index++) begin
      Slice earlier = accepted_slices[base + index - 1];
      Slice later = accepted_slices[base + index];
      longint gap = later.accept_at[0] - earlier.accept_at[BEATS - 1];
      if (later.first_llr_edge - earlier.first_llr_edge != SLICE_CYCLES || gap != 2)
        fail($sformatf("%s started %0d cycles after the slice before, its beat 0 %0d edges after beat 2,047",
                       later.describe(), later.first_llr_edge - earlier.first_llr_edge, gap));
    end
    note($sformatf("seven boundaries with no idle lane cycle, each slice %0d cycles", SLICE_CYCLES));
    for (int index = 0; index < 4; index++) check_fill_requests(tag[index], 1);
    check_counters();
  endtask

  task automatic test_llr_drops();
    bit [27:0] tag [2];
    int base;
    note("llr drops: llr_ready low for 1 to 12 cycles at each phase of the egress pack");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(6, 1));
    fill_delay_max = 8;
    outstanding_max = 0;
    foreach (llr_drop_hits[phase, length]) llr_drop_hits[phase][length] = 0;
    base = accepted_slices.size();

    // Rare sense gaps leave edges with nothing in the egress pack
    sense_gap_percent = 2;
    llr_plan_index = 0;
    llr_plan = 1;
    for (int index = 0; index < 7; index++) send(index % 3 != 1, index % 4, tag[index % 2]);

    // Add a slice whenever the queue runs low until all 30 planned drops are made
    // The drops at the last lane cycle need a slice boundary each.
    for (int index = 7; llr_plan_index < 30; ) begin
      core_cycle();
      if (slices.size() + request_words.size() < 2) begin
        if (index == 16) fail($sformatf("only %0d of 30 planned llr_ready drops made in 16 slices", llr_plan_index));
        send(index % 3 != 1, index % 4, tag[index % 2]);
        index++;
      end
    end
    wait_idle(40000, "streaming with planned llr_ready drops");
    llr_plan = 0;
    for (int phase = 0; phase < 6; phase++)
      for (int length = 0; length < 4; length++)
        if (llr_drop_hits[phase][length] == 0)
          fail($sformatf("no llr_ready drop of %s cycles with egress phase %0d", length == 0 ? "1" : length == 1 ? "2" : length == 2 ? "3 to 8" : "9 or more", phase - 1));
    if (outstanding_max != STORE_PLACES)
      fail($sformatf("at most %0d beats outstanding under long llr_ready drops, the store holds %0d", outstanding_max, STORE_PLACES));
    note($sformatf("llr_ready dropped for 1, 2, 3 to 8 and 9 or more cycles at every egress phase; %0d beats outstanding at most",
                   outstanding_max));

    // Random drops on both streams
    sense_gap_percent = 20;
    sense_withdraw_percent = 20;
    llr_random_permille = 150;
    llr_long_permille = 8;
    send(1, 2, tag[0]);
    send(0, 3, random_tag());
    wait_idle(20000, "streaming with random drops on both streams");
    check_counters();
  endtask

  function automatic int streamed_beats();
    if (sense_todo.size() == 0) return -1;
    return sense_todo[0].sent;
  endfunction

  // Wait for a gearbox state of a reset round; -8 matches any state, -9 any waiting state
  task automatic wait_gear(int state, int egress, int limit, string what);
    int waited = 0;
    forever begin
      core_cycle();
      if (!core_discard && (state == -8 || gear.state() == state || (state == -9 && gear.state() >= 4 && gear.state() <= 6))
          && (egress == -8 || gear.egress() == egress)) break;
      if (++waited > limit) begin
        note($sformatf("gearbox state %0d with egress phase %0d not reached while %s", state, egress, what));
        break;
      end
    end
  endtask

  task automatic test_gear_resets();
    int states [8] = '{0, 1, 2, 3, -9, -8, 7, -8};
    int egresses [8] = '{2, 3, 0, 1, -8, -1, -8, 4};
    note("gearbox resets: core, register port and both resets in every phase of both gearboxes");
    prepare_sets();
    foreach (reset_ingress_hits[kind, state]) reset_ingress_hits[kind][state] = 0;
    foreach (reset_egress_hits[kind, phase]) reset_egress_hits[kind][phase] = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int round = 0; round < 8; round++) begin
        sense_gap_percent = states[round] == -9 || egresses[round] == -1 ? 30 : 0;
        if (slices.size() < 2) send(kind == 0 && round == 0, test_stream.range(3, 0), random_tag());
        if (slices.size() < 2 && (states[round] == 7 || egresses[round] == 4)) send(0, test_stream.range(3, 0), random_tag());
        wait_gear(-8, -8, 20, "starting");
        for (int waited = 0; streamed_beats() < 20; waited++) begin
          core_cycle();
          if (waited > 4000) fail("no slice streamed between gearbox resets");
        end
        wait_gear(states[round], egresses[round], 6000, $sformatf("waiting for a %s reset", kind_names[kind]));
        note_reset_state(kind);
        case (kind)
          0: begin
            rst_n = 0;
            #(2 * period_ns);
            rst_n = 1;
          end
          1: begin
            start_background(0, ADDR_ID, 0, 1);
            reg_rst_n = 0;
            #(8.0);
            reg_rst_n = 1;
            wait_background();
            expect_reg(ADDR_ID, ID_VALUE);
          end
          default: begin
            rst_n = 0;
            reg_rst_n = 0;
            #(24.0);
            core_cycle();
            rst_n = 1;
            reg_rst_n = 1;
          end
        endcase
        if (kind != 1) begin
          send(0, test_stream.range(3, 0), random_tag());
          after_core_reset($sformatf("a %s reset in gearbox state %0d", kind_names[kind], gear.state()));
          check_first_offer();
          current_shift = 0;
          if (kind == 2) expect_reg(ADDR_ID, ID_VALUE);
        end
      end
      note($sformatf("%s resets: ingress states %0d %0d %0d %0d, waiting %0d %0d %0d, last %0d; egress none %0d, phases %0d %0d %0d %0d, last %0d",
                     kind_names[kind], reset_ingress_hits[kind][0], reset_ingress_hits[kind][1], reset_ingress_hits[kind][2],
                     reset_ingress_hits[kind][3], reset_ingress_hits[kind][4], reset_ingress_hits[kind][5],
                     reset_ingress_hits[kind][6], reset_ingress_hits[kind][7], reset_egress_hits[kind][0],
                     reset_egress_hits[kind][1], reset_egress_hits[kind][2], reset_egress_hits[kind][3],
                     reset_egress_hits[kind][4], reset_egress_hits[kind][5]));
    end
    sense_gap_percent = 0;
    wait_idle(20000, "streaming after the gearbox resets");
    for (int kind = 0; kind < 3; kind++) begin
      for (int state = 0; state < 4; state++)
        if (reset_ingress_hits[kind][state] == 0 || reset_egress_hits[kind][state + 1] == 0)
          fail($sformatf("no %s reset with the ingress or egress gearbox in phase %0d", kind_names[kind], state));
      if (reset_ingress_hits[kind][7] == 0 || reset_egress_hits[kind][5] == 0)
        fail($sformatf("no %s reset at the last lane cycle of a slice", kind_names[kind]));
      if (reset_ingress_hits[kind][4] + reset_ingress_hits[kind][5] + reset_ingress_hits[kind][6] == 0)
        fail($sformatf("no %s reset while the gearbox waited for a beat", kind_names[kind]));
    end
    check_counters();
  endtask

  // A set whose eight neighbor columns give eight different fields at many bins
  task automatic load_distinct_set(int set);
    bit [407:0] value;
    int attempt = 0;
    // Loops are while loops so that the simulator does not unroll them
    while (attempt < 400) begin
      int x = 0;
      value = random_set();
      distinct_bins[set].delete();
      while (x < 64) begin
        bit [11:0] fields [$];
        bit same = 0;
        int column = 0;
        while (column < 8) begin
          bit [11:0] field = Llr::cell_field(value, x, column, current_shift);
          foreach (fields[other]) if (fields[other] == field) same = 1;
          fields.push_back(field);
          column++;
        end
        if (!same) distinct_bins[set].push_back(x);
        x++;
      end
      if (distinct_bins[set].size() >= 8) break;
      attempt++;
    end
    if (distinct_bins[set].size() < 8) fail("no parameter set separates the eight neighbor levels");
    load_set(set, value);
    note($sformatf("set %0d separates every neighbor level at %0d bins", set, distinct_bins[set].size()));
  endtask

  task automatic test_offsets();
    bit [27:0] tag [2];
    int base;
    note("offsets: every cell offset of the plane window and every word crossing, each neighbor level telling");
    foreach (tag[index]) tag[index] = random_tag();
    set_shift(5);
    load_distinct_set(0);
    load_distinct_set(1);
    foreach (offset_hits[offset, lane]) offset_hits[offset][lane] = 0;
    foreach (crossing_hits[position, split]) crossing_hits[position][split] = 0;
    fill_delay_max = 8;
    base = accepted_slices.size();
    sense_hold = 1;
    for (int index = 0; index < 4; index++) send(1, index % 2, tag[index % 2]);
    wait_accepted(base + 4, 4000, "queueing the offset slices");
    wait_fill_idle(8000);
    core_cycles(40);
    for (int index = 0; index < 4; index++) begin
      Slice slice = accepted_slices[base + index];
      slice.distinct = 1;
      slice.seamless = 1;
      for (int word = 1; word < 256; word++) begin
        if (index == 1) slice.pause_after[8 * word - 1] = 1 + word % 2;
        if (index == 2) begin
          slice.pause_after[8 * word - 2] = 1 + word % 2;
          slice.pause_after[8 * word] = 2 - word % 2;
        end
      end
      if (index == 3)
        for (int beat = 0; beat < BEATS - 1; beat++)
          if (test_stream.chance(20)) slice.pause_after[beat] = test_stream.range(3, 1);
    end
    sense_hold = 0;
    wait_idle(20000, "streaming the offset slices");
    for (int offset = 0; offset < 128; offset++)
      for (int lane = offset % 2; lane < LANES; lane += 2)
        if (offset_hits[offset][lane] == 0) fail($sformatf("cell offset %0d never checked in lane %0d", offset, lane));
    for (int position = 0; position < 3; position++)
      for (int split = 0; split < 2; split++)
        if (crossing_hits[position][split] == 0)
          fail($sformatf("no %s word crossing with cell 64w in lane %0d", split ? "split" : "whole", (4 * position) % LANES));
    note($sformatf("every offset checked in every lane of its parity; word crossings at lanes 0, 4, 2: %0d, %0d, %0d whole, %0d, %0d, %0d split",
                   crossing_hits[0][0], crossing_hits[1][0], crossing_hits[2][0],
                   crossing_hits[0][1], crossing_hits[1][1], crossing_hits[2][1]));
    check_counters();
  endtask

  task automatic test_last_cycle();
    bit [27:0] tag [3];
    int base;
    note("last lane cycle: four cells of beat 2,047 next to the first lane cycle of another slice");
    foreach (tag[index]) tag[index] = random_tag();
    prepare_sets();
    set_shift(test_stream.range(6, 1));
    fill_delay_max = 8;
    base = accepted_slices.size();
    sense_hold = 1;
    send(1, 0, tag[0]);
    send(0, 1, random_tag());
    send(1, 2, tag[1]);
    send(1, 3, tag[0]);
    send(0, 3, random_tag());
    wait_accepted(base + 5, 4000, "queueing the boundary slices");
    wait_fill_idle(8000);
    core_cycles(40);
    for (int index = 0; index < 5; index++) accepted_slices[base + index].seamless = 1;
    accepted_slices[base + 1].pause_after[GEAR_PAUSE_BEAT[11]] = GEAR_PAUSE_CYCLES[11];
    accepted_slices[base + 2].pause_after[GEAR_PAUSE_BEAT[14]] = GEAR_PAUSE_CYCLES[14];
    sense_hold = 0;

    // Drop llr_ready around the fourth boundary only, once the cases before it are driven
    wait_llr_beats(accepted_slices[base + 3], 16, 12000);
    llr_phase_drops = 1;
    wait_idle(20000, "streaming the boundary slices");
    llr_phase_drops = 0;
    check_gear_case(accepted_slices[base], accepted_slices[base + 1], 0);
    check_gear_case(accepted_slices[base + 1], accepted_slices[base + 2], 11);
    check_gear_case(accepted_slices[base + 2], accepted_slices[base + 3], 14);
    note("boundaries with flag and set changes match the model, unpaused and paused after beats 2,046 and 2,047");

    // An idle engine after the last lane cycle, then a late request and a late fill
    core_cycles(100);
    if (llr_valid) fail("llr_valid high with the engine idle");
    send(0, 1, random_tag());
    decoder_manual = 1;
    fill_request_tags.delete();
    fill_request_planes.delete();
    send(1, 0, tag[2]);
    wait_fill_request(tag[2], 3'b111, 2000);
    while (accepted_slices[base + 5].sent < BEATS) core_cycle();
    core_cycles(test_stream.range(6, 1));
    push_transfer(transfer_of(tag[2], 0, 256, 0));
    push_transfer(transfer_of(tag[2], 2, 256, 0));
    push_transfer(transfer_of(tag[2], 1, 256, 0));
    wait_idle(12000, "streaming after a late fill");
    decoder_manual = 0;
    note("slice after an idle gap and slice after a late fill match");
    check_counters();
  endtask

  // The bench's gearbox against the model's table
  function automatic void check_gearbox_table();
    for (int row = 0; row < GEAR_CASES; row++) begin
      Gearbox model = new();
      longint accepted [int];
      bit accepted_edge [longint];
      int beat = 0;
      int pause = 0;
      bit valid = 1;
      bit ready = 0;
      int credits = STORE_PLACES;
      for (longint step_edge = 1; beat < 2 * BEATS && step_edge < 16 * BEATS; step_edge++) begin
        bit take = valid && ready;
        bit moved = accepted_edge.exists(step_edge - LATENCY - 1);
        bit credit_pass;
        model.step();
        if (take) begin
          model.take(beat % BEATS);
          accepted[beat] = step_edge;
          accepted_edge[step_edge] = 1;
        end
        credit_pass = credits - int'(take) >= 1;
        credits += int'(moved) - int'(take);
        ready = model.ready() && credit_pass;
        if (take) begin
          pause = beat == GEAR_PAUSE_BEAT[row] ? GEAR_PAUSE_CYCLES[row] : 0;
          beat++;
        end
        valid = pause == 0;
        if (pause > 0) pause--;
      end
      if (model.overrun || beat < 2 * BEATS) begin
        fail($sformatf("bench gearbox stalls or overruns in case %0d", row));
        return;
      end
      for (int index = 0; index < 16; index++) begin
        longint offset = accepted[GEAR_FIRST[row] + index] - accepted[GEAR_FIRST[row]];
        if (offset != GEAR_ACCEPT[row][index] || offset + LATENCY != GEAR_DRIVEN[row][index])
          fail($sformatf("bench gearbox disagrees with the model in case %0d, beat %0d: +%0d, model +%0d driven +%0d",
                         row, GEAR_FIRST[row] + index, offset, GEAR_ACCEPT[row][index], GEAR_DRIVEN[row][index]));
      end
    end
    note($sformatf("bench gearbox matches the model in %0d pause cases", GEAR_CASES));
  endfunction

  // Cross-check of the bench's LLR function against the model's table
  task automatic check_quantizer_table();
    for (int index = 0; index < QUANT_CASES; index++) begin
      bit [407:0] set = quant_set(index);
      for (int column = 0; column < 8; column++) begin
        int raw = Llr::raw_llr(set, QUANT_BIN[index][column], column, QUANT_PAGE[index][column]);
        bit [11:0] field = Llr::cell_field(set, QUANT_BIN[index][column], column, QUANT_SHIFT[index]);
        if (raw != QUANT_RAW[index][column] || field != QUANT_FIELD[index][column])
          fail($sformatf("bench LLR function disagrees with the model: case %0d column %0d raw %0d field %03h, model %0d %03h",
                         index, column, raw, field, QUANT_RAW[index][column], QUANT_FIELD[index][column]));
      end
    end
    note($sformatf("bench LLR function matches the model in %0d quantizer cells", QUANT_CASES * 8));
  endtask

  // A run takes one test or several joined by +, each from where the last one left off
  task automatic run_test();
    string names [$];
    int start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == "+") begin
        names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    foreach (names[index]) begin
      if (index > 0) begin
        default_traffic();
        note($sformatf("next test %s", names[index]));
      end
      // Run each test in a process of its own, which the simulator compiles as a separate function
      case (names[index])
        "workload": fork test_workload(); join
        "stalls": fork test_stalls(); join
        "cache": fork test_cache(); join
        "fills": fork test_fills(); join
        "invalidate": fork test_invalidate(); join
        "registers": fork test_registers(); join
        "quantizer": fork test_quantizer(); join
        "core_reset": fork test_core_reset(); join
        "reg_reset": fork test_reg_reset(); join
        "both_resets": fork test_both_resets(); join
        "random": fork test_random(); join
        "decoder_rules": fork test_decoder_rules(); join
        "pauses": fork test_pauses(); join
        "slices": fork test_slices(); join
        "llr_drops": fork test_llr_drops(); join
        "gear_resets": fork test_gear_resets(); join
        "offsets": fork test_offsets(); join
        "last_cycle": fork test_last_cycle(); join
        "shift_stream": fork test_shift_stream(); join
        "shift_reset": fork test_shift_reset(); join
        default: fail($sformatf("unknown test %s", names[index]));
      endcase
    end
  endtask

  // Main sequence
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_skew_ns = (period_ps / 5) / 1000.0;
    test_skew_ns = (2 * (period_ps / 5)) / 1000.0;

    // Keep every reg_clk event half a picosecond off the clk grid
    // The clk events fall on whole picoseconds and the two periods share no
    // factor, so without the offset some reg_clk edge would meet a clk edge or
    // a driver's step, and the outcome would rest on process order.
    reg_phase_ns = $urandom_range(3999, 0) / 1000.0 + 0.0005;
    data_salt = {$urandom, $urandom};
    test_stream = new({$urandom, $urandom});
    request_stream = new({$urandom, $urandom});
    sense_stream = new({$urandom, $urandom});
    llr_stream = new({$urandom, $urandom});
    fill_stream = new({$urandom, $urandom});
    fill_request_stream = new({$urandom, $urandom});
    answer_stream = new({$urandom, $urandom});
    register_stream = new({$urandom, $urandom});
    background_stream = new({$urandom, $urandom});
    for (int level = 0; level < 8; level++) begin
      level_of_code[GRAY[level]] = level;
      sense_stall_phase[level] = 0;
    end
    foreach (llr_drop_phase[phase]) llr_drop_phase[phase] = 0;
    for (int index = 0; index < QUANT_CASES; index++)
      for (int column = 0; column < 8; column++) quant_hits[index][column] = 0;
    for (int set = 0; set < 4; set++) begin
      param_versions.push_back(0);
      param_current[set] = set;
      param_previous[set] = set;
      param_window[set] = 0;
    end
    note($sformatf("test %s, clk period %0.3f ns, reg_clk 4.000 ns, phase %0.3f ns", test_name, period_ns, reg_phase_ns));
    check_quantizer_table();
    check_gearbox_table();

    fork
      run_core_clock();
      run_reg_clock();
      drive_requests();
      drive_sense();
      drive_llr_ready();
      drive_fill_request_ready();
      drive_fill();
      run_register_agent();
      begin
        #(400_000.0);
        fail("watchdog: the run took longer than 400 us");
      end
    join_none

    // Power-up: both resets for six reg_clk periods
    #(24.0);
    @(posedge clk);
    #(core_fraction());
    rst_n = 1;
    reg_rst_n = 1;
    after_core_reset("power-up");
    while (!reg_open_next) reg_cycle();
    expect_reg(ADDR_ID, ID_VALUE);

    run_test();

    if (latency_count == 0) fail("no LLR beat was measured");
    report_latency();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
