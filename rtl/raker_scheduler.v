// Request and beat scheduler
module raker_scheduler (
  input         clk,
  input         rst_n,
  input         port_rst_n,
  input         scan_en,

  input         req_valid,
  output        req_ready,
  // Target wordline and reserved bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input         sense_valid,
  output        sense_ready,
  input  [47:0] sense_data,
  input         credit_ok,
  input         gear_ok,

  output        beat_valid,
  output        beat_first,
  output        beat_last,
  output        beat_flag,
  output [47:0] beat_bins,
  output        beat_accept,
  output        accept_last,
  input         beat_taken,
  input         word_read,
  input  [7:0]  word_number,
  input         word_half,
  input         tail_read,

  output        queue_push,
  output [1:0]  push_entry,
  output        push_flag,
  output [1:0]  push_set,
  output        queue_pop,
  input  [3:0]  queue_count,
  input  [1:0]  head_entry,
  input         head_flag,
  input  [1:0]  head_set,
  input  [1:0]  second_entry,
  input         second_flag,
  input  [1:0]  second_set,

  output [27:0] lookup_tag,
  input         lookup_ok,
  input  [1:0]  lookup_entry,
  output        lookup_valid,
  output        release_valid,
  output [1:0]  release_entry,
  input  [3:0]  entry_complete,
  output        read_valid,
  output [1:0]  read_entry,
  output [7:0]  read_word,
  output        read_half,

  output        load_start,
  output [1:0]  load_set,
  input         shadow_full,
  input         load_busy,
  input  [3:0]  lock,
  output        streaming
);

  // Request port register
  reg        req_ready_q;
  reg        req_held_q;
  reg [27:0] req_tag_q;
  reg  [1:0] req_set_q;
  reg        req_flag_q;
  wire       req_clk;
  wire       req_accept = req_valid & req_ready_q;
  wire       req_room = req_held_q & !queue_count[3];
  wire       enqueue = req_room & (!req_flag_q | lookup_ok);
  wire       req_held_d = req_accept | (req_held_q & !enqueue);

  raker_clock_gate u_req_gate (
    .clk     (clk),
    .enable  (req_accept),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always @(posedge req_clk) begin
    req_tag_q <= {req_data[47:24], req_data[51:48]};
    req_set_q <= req_data[53:52];
    req_flag_q <= req_data[54];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_held_q <= 1'b0;
    end else begin
      req_held_q <= req_held_d;
    end
  end

  // Release request port when empty
  always @(posedge clk) begin
    if (!port_rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= !req_held_d;
    end
  end

  assign req_ready = req_ready_q;
  assign lookup_tag = req_tag_q;
  assign lookup_valid = req_room & req_flag_q;
  assign queue_push = enqueue;
  assign push_entry = lookup_entry;
  assign push_flag = req_flag_q;
  assign push_set = req_set_q;

  // Beat counter and slice state
  // The counter holds the number of the beat after the next one, and the
  // flags for beats 2,046 and 2,047 are registers beside it, so that
  // sense_valid only selects between held values before the queue pop, the
  // counter and the admission terms. The kept wires stop synthesis from
  // folding the accept into the increment as its carry in.
  reg [10:0] beat_next_q;
  reg        before_end_q;
  (* keep *) wire [10:0] beat_stepped = beat_next_q + 11'd1;
  (* keep *) wire        beat_before_end = beat_next_q == 11'd2046;
  reg        started_q;
  reg        word0_done_q;
  reg        shadow_loaded_q;
  reg        sense_ready_q;
  reg        at_end_q;
  wire       sense_accept = sense_valid & sense_ready_q;
  wire       count_at_end = at_end_q;
  wire       slice_start = sense_accept & !started_q;
  wire       slice_end = sense_accept & count_at_end;

  // Select slice to start next
  wire [1:0] next_entry = started_q ? second_entry : head_entry;
  wire       next_flag = started_q ? second_flag : head_flag;
  wire [1:0] next_set = started_q ? second_set : head_set;
  wire       next_queued = started_q ? (queue_count > 4'd1) : (queue_count != 4'd0);
  wire       next_locked = lock[next_set];

  // Sense port register
  reg        beat_valid_q;
  reg [47:0] beat_bins_q;
  reg        beat_first_q;
  reg        beat_last_q;
  reg        beat_flag_q;
  reg  [1:0] beat_entry_q;
  wire       beat_clk;

  raker_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (sense_ready_q),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_bins_q <= sense_data;
    beat_first_q <= !started_q;
    beat_last_q <= count_at_end;
    beat_flag_q <= head_flag;
    beat_entry_q <= head_entry;
  end

  // Hold the beat until its new part issues
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= sense_accept | (beat_valid_q & !beat_taken);
    end
  end

  // Read word 0 of next slice
  // The window opens when cell 64 * 255 enters the lanes, so half 0 of the
  // plane windows is idle by the time the word arrives.
  reg        tail_q;
  wire       read_window = !started_q | tail_q | tail_read;
  wire       word0_read = read_window & next_queued & next_flag & entry_complete[next_entry] & !word0_done_q;

  assign read_valid = word_read | word0_read;
  assign read_entry = word_read ? beat_entry_q : next_entry;
  assign read_word = {8{word_read}} & word_number;
  assign read_half = word_read & word_half;

  // Load shadow for next slice
  assign load_start = !shadow_loaded_q & !shadow_full & !load_busy & next_queued & !next_locked;
  assign load_set = next_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_next_q <= 11'd1;
      before_end_q <= 1'b0;
      at_end_q <= 1'b0;
      started_q <= 1'b0;
      word0_done_q <= 1'b0;
      shadow_loaded_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      if (sense_accept) begin
        beat_next_q <= beat_stepped;
        before_end_q <= beat_before_end;
        at_end_q <= before_end_q;
      end
      if (slice_start) begin
        started_q <= 1'b1;
      end else if (slice_end) begin
        started_q <= 1'b0;
      end
      if (slice_start) begin
        word0_done_q <= 1'b0;
        shadow_loaded_q <= 1'b0;
        tail_q <= 1'b0;
      end else begin
        word0_done_q <= word0_done_q | word0_read;
        shadow_loaded_q <= shadow_loaded_q | load_start;
        tail_q <= tail_q | tail_read;
      end
    end
  end

  // Drop reference after last beat
  // The drop is registered to keep sense_valid off the reference counters,
  // so an entry frees one edge after its slice's last beat is accepted.
  reg       release_q;
  reg [1:0] release_entry_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= slice_end & head_flag;
    end
  end

  always @(posedge clk) begin
    if (slice_end) begin
      release_entry_q <= head_entry;
    end
  end

  // Admit next beat
  wire set_ready = shadow_loaded_q & shadow_full & !load_busy;
  wire word0_ready = !next_flag | word0_done_q | word0_read;
  wire next_may_start = next_queued & set_ready & word0_ready & !next_locked;
  wire continuing = sense_accept ? !count_at_end : started_q;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      sense_ready_q <= 1'b0;
    end else begin
      sense_ready_q <= credit_ok & gear_ok & (continuing | next_may_start);
    end
  end

  assign sense_ready = sense_ready_q;
  assign beat_accept = sense_accept;
  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_last = beat_last_q;
  assign beat_flag = beat_flag_q;
  assign beat_bins = beat_bins_q;
  assign accept_last = count_at_end;
  assign queue_pop = slice_end;
  assign release_valid = release_q;
  assign release_entry = release_entry_q;
  assign streaming = started_q;

endmodule
