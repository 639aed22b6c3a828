// Raker-ICE top
module raker_ice #(parameter LANES = 6) (
  input                  clk,
  input                  rst_n,
  input                  req_valid,
  output                 req_ready,
  input  [63:0]          req_data,
  input                  sense_valid,
  output                 sense_ready,
  input  [47:0]          sense_data,
  output                 llr_valid,
  input                  llr_ready,
  output                 llr_last,
  output [95:0]          llr_data,
  input                  fill_valid,
  output                 fill_ready,
  input                  fill_last,
  input  [1:0]           fill_plane,
  input  [27:0]          fill_tag,
  input  [63:0]          fill_data,
  output                 fill_req_valid,
  input                  fill_req_ready,
  output [27:0]          fill_req_tag,
  output [2:0]           fill_req_planes,
  input                  reg_clk,
  input                  reg_rst_n,
  input                  reg_req,
  input                  reg_we,
  input  [7:0]           reg_addr,
  input  [31:0]          reg_wdata,
  output                 reg_ack,
  output [31:0]          reg_rdata,
  input                  scan_en,
  input                  scan_mode,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]           scan_out
);

  genvar i;
  genvar p;
  genvar k;

  // Reset synchronizers
  wire core_port_rst_n;
  wire core_rst_n;
  wire reg_port_rst_n;
  wire reg_logic_rst_n;
  wire lock_rst_n;

  raker_reset_sync u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  raker_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_pin_n   (reg_rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (reg_port_rst_n),
    .logic_rst_n (reg_logic_rst_n)
  );

  // The register port reset taken into clk, for LOCK alone
  raker_reset_sync u_lock_reset (
    .clk         (clk),
    .rst_pin_n   (reg_rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (),
    .logic_rst_n (lock_rst_n)
  );

  // Queue to scheduler
  wire       queue_push;
  wire [1:0] push_entry;
  wire       push_flag;
  wire [1:0] push_set;
  wire       queue_pop;
  wire [3:0] queue_count;
  wire [1:0] head_entry;
  wire       head_flag;
  wire [1:0] head_set;
  wire [1:0] second_entry;
  wire       second_flag;
  wire [1:0] second_set;

  // Scheduler to cache
  wire [27:0] lookup_tag;
  wire        lookup_ok;
  wire [1:0]  lookup_entry;
  wire        lookup_valid;
  wire        release_valid;
  wire [1:0]  release_entry;
  wire [3:0]  entry_complete;
  wire        read_valid;
  wire [1:0]  read_entry;
  wire [7:0]  read_word;
  wire        read_half;

  // Beat and plane buses
  wire         beat_valid;
  wire         beat_first;
  wire         beat_last;
  wire         beat_flag;
  wire [47:0]  beat_bins;
  wire         beat_accept;
  wire         accept_last;
  wire         beat_taken;
  wire         gear_ok;
  wire         plane_strobe;
  wire         plane_half;
  wire [191:0] plane_word;

  // Parameter and register signals
  wire         load_start;
  wire [1:0]   load_set;
  wire         shadow_full;
  wire         load_busy;
  wire [383:0] means_west;
  wire [23:0]  scales_west;
  wire [383:0] means_east;
  wire [23:0]  scales_east;
  wire [3:0]   llr_shift;
  wire [3:0]   quantizer_shift;
  wire [3:0]   lock;
  wire         inval_valid;
  wire         inval_window;
  wire         inval_all;
  wire [27:0]  inval_tag;
  wire         param_wr_valid;
  wire         param_wr_ready;
  wire [1:0]   param_wr_set;
  wire [3:0]   param_wr_word;
  wire [31:0]  param_wr_data;
  wire [1:0]   param_rd_set;
  wire [3:0]   param_rd_word;
  wire [31:0]  param_rd_data;
  wire         fill_dropped;
  wire         fill_malformed;
  wire [3:0]   entry_valid;
  wire [3:0]   entry_marked;
  wire         streaming;
  wire         store_free;
  wire         credit_ok;

  // Ingress gearbox to lanes, scheduler and egress
  wire [23:0]  rest_bins;
  wire [1:0]   lane_phase;
  wire [5:0]   lane_issue;
  wire [6:1]   lane_offset;
  wire         issue_old;
  wire         issue_new;
  wire         issue_last;
  wire         param_swap;
  wire         word_read;
  wire [7:0]   word_number;
  wire         word_half;
  wire         tail_read;

  // Lane results
  wire [12*LANES-1:0] lane_llr;

  raker_queue u_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .push         (queue_push),
    .push_entry   (push_entry),
    .push_flag    (push_flag),
    .push_set     (push_set),
    .pop          (queue_pop),
    .count        (queue_count),
    .head_entry   (head_entry),
    .head_flag    (head_flag),
    .head_set     (head_set),
    .second_entry (second_entry),
    .second_flag  (second_flag),
    .second_set   (second_set)
  );

  raker_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .sense_valid    (sense_valid),
    .sense_ready    (sense_ready),
    .sense_data     (sense_data),
    .credit_ok      (credit_ok),
    .gear_ok        (gear_ok),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_flag      (beat_flag),
    .beat_bins      (beat_bins),
    .beat_accept    (beat_accept),
    .accept_last    (accept_last),
    .beat_taken     (beat_taken),
    .word_read      (word_read),
    .word_number    (word_number),
    .word_half      (word_half),
    .tail_read      (tail_read),
    .queue_push     (queue_push),
    .push_entry     (push_entry),
    .push_flag      (push_flag),
    .push_set       (push_set),
    .queue_pop      (queue_pop),
    .queue_count    (queue_count),
    .head_entry     (head_entry),
    .head_flag      (head_flag),
    .head_set       (head_set),
    .second_entry   (second_entry),
    .second_flag    (second_flag),
    .second_set     (second_set),
    .lookup_tag     (lookup_tag),
    .lookup_ok      (lookup_ok),
    .lookup_entry   (lookup_entry),
    .lookup_valid   (lookup_valid),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .entry_complete (entry_complete),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .read_word      (read_word),
    .read_half      (read_half),
    .load_start     (load_start),
    .load_set       (load_set),
    .shadow_full    (shadow_full),
    .load_busy      (load_busy),
    .lock           (lock),
    .streaming      (streaming)
  );

  raker_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_flag   (beat_flag),
    .high_bins   (beat_bins[47:24]),
    .beat_accept (beat_accept),
    .accept_last (accept_last),
    .beat_taken  (beat_taken),
    .gear_ok     (gear_ok),
    .rest_bins   (rest_bins),
    .lane_phase  (lane_phase),
    .lane_issue  (lane_issue),
    .lane_offset (lane_offset),
    .issue_old   (issue_old),
    .issue_new   (issue_new),
    .issue_last  (issue_last),
    .param_swap  (param_swap),
    .word_read   (word_read),
    .word_number (word_number),
    .word_half   (word_half),
    .tail_read   (tail_read)
  );

  raker_cache u_cache (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .lookup_tag      (lookup_tag),
    .lookup_ok       (lookup_ok),
    .lookup_entry    (lookup_entry),
    .lookup_valid    (lookup_valid),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .entry_complete  (entry_complete),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_word       (read_word),
    .read_half       (read_half),
    .plane_strobe    (plane_strobe),
    .plane_half      (plane_half),
    .plane_word      (plane_word),
    .inval_valid     (inval_valid),
    .inval_window    (inval_window),
    .inval_all       (inval_all),
    .inval_tag       (inval_tag),
    .entry_valid     (entry_valid),
    .entry_marked    (entry_marked),
    .fill_dropped    (fill_dropped),
    .fill_malformed  (fill_malformed),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_last       (fill_last),
    .fill_plane      (fill_plane),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_tag    (fill_req_tag),
    .fill_req_planes (fill_req_planes)
  );

  raker_params u_params (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .param_wr_valid (param_wr_valid),
    .param_wr_ready (param_wr_ready),
    .param_wr_set   (param_wr_set),
    .param_wr_word  (param_wr_word),
    .param_wr_data  (param_wr_data),
    .param_rd_set   (param_rd_set),
    .param_rd_word  (param_rd_word),
    .param_rd_data  (param_rd_data),
    .load_start     (load_start),
    .load_set       (load_set),
    .shadow_full    (shadow_full),
    .load_busy      (load_busy),
    .swap           (param_swap),
    .control_shift  (llr_shift),
    .quantizer_shift(quantizer_shift),
    .means_west     (means_west),
    .scales_west    (scales_west),
    .means_east     (means_east),
    .scales_east    (scales_east)
  );

  // Estimation lanes
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire [95:0] plane_bits;
      wire [23:0] lane_bins;

      // Take the plane bits of the lane's parity, 64p + 2k + (i mod 2)
      for (p = 0; p < 3; p = p + 1) begin : g_plane
        for (k = 0; k < 32; k = k + 1) begin : g_bit
          assign plane_bits[32 * p + k] = plane_word[64 * p + 2 * k + i % 2];
        end
      end

      // Bins i, i + 6, i + 4 and i + 2 (mod 8) of phases 0 to 3
      // Phases 1 and 2 take their old part from bins 4 to 7 of the remainder register.
      localparam integer FROM_1 = (i < 2) ? i + 2 : i - 2;
      localparam integer FROM_2 = (i < 4) ? i : i - 4;

      assign lane_bins[5:0] = beat_bins[6 * i +: 6];
      assign lane_bins[11:6] = (i < 2) ? rest_bins[6 * FROM_1 +: 6] : beat_bins[6 * FROM_1 +: 6];
      assign lane_bins[17:12] = (i < 4) ? rest_bins[6 * FROM_2 +: 6] : beat_bins[6 * FROM_2 +: 6];
      assign lane_bins[23:18] = beat_bins[6 * (i + 2) +: 6];

      raker_lane #(.INDEX(i)) u_lane (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .lane_issue   (lane_issue[i]),
        .lane_phase   (lane_phase),
        .lane_offset  (lane_offset),
        .beat_flag    (beat_flag),
        .lane_bins    (lane_bins),
        .plane_strobe (plane_strobe),
        .plane_half   (plane_half),
        .plane_bits   (plane_bits),
        .means        ((i < LANES / 2) ? means_west : means_east),
        .scales       ((i < LANES / 2) ? scales_west : scales_east),
        .llr_shift    (quantizer_shift),
        .lane_llr     (lane_llr[12 * i +: 12])
      );
    end
  endgenerate

  raker_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .beat_accept (beat_accept),
    .credit_ok   (credit_ok),
    .store_free  (store_free),
    .issue_phase (lane_phase),
    .issue_old   (issue_old),
    .issue_new   (issue_new),
    .issue_last  (issue_last),
    .lane_llr    (lane_llr),
    .llr_ready   (llr_ready),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_data    (llr_data)
  );

  raker_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_port_rst_n  (reg_port_rst_n),
    .reg_logic_rst_n (reg_logic_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lock_rst_n      (lock_rst_n),
    .scan_en         (scan_en),
    .llr_shift       (llr_shift),
    .lock            (lock),
    .inval_valid     (inval_valid),
    .inval_window    (inval_window),
    .inval_all       (inval_all),
    .inval_tag       (inval_tag),
    .param_wr_valid  (param_wr_valid),
    .param_wr_ready  (param_wr_ready),
    .param_wr_set    (param_wr_set),
    .param_wr_word   (param_wr_word),
    .param_wr_data   (param_wr_data),
    .param_rd_set    (param_rd_set),
    .param_rd_word   (param_rd_word),
    .param_rd_data   (param_rd_data),
    .fill_dropped    (fill_dropped),
    .fill_malformed  (fill_malformed),
    .entry_valid     (entry_valid),
    .entry_marked    (entry_marked),
    .queue_count     (queue_count),
    .streaming       (streaming),
    .store_free      (store_free)
  );

  assign scan_out = 8'd0;

endmodule
