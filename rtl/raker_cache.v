// Neighbor cache
module raker_cache (
  input          clk,
  input          rst_n,
  input          port_rst_n,
  input          scan_en,

  input  [27:0]  lookup_tag,
  output         lookup_ok,
  output [1:0]   lookup_entry,
  input          lookup_valid,
  input          release_valid,
  input  [1:0]   release_entry,
  output [3:0]   entry_complete,

  input          read_valid,
  input  [1:0]   read_entry,
  input  [7:0]   read_word,
  input          read_half,
  output         plane_strobe,
  output         plane_half,
  output [191:0] plane_word,

  input          inval_valid,
  input          inval_window,
  input          inval_all,
  input  [27:0]  inval_tag,
  output [3:0]   entry_valid,
  output [3:0]   entry_marked,
  output         fill_dropped,
  output         fill_malformed,

  input          fill_valid,
  output         fill_ready,
  input          fill_last,
  input  [1:0]   fill_plane,
  input  [27:0]  fill_tag,
  input  [63:0]  fill_data,
  output         fill_req_valid,
  input          fill_req_ready,
  output [27:0]  fill_req_tag,
  output [2:0]   fill_req_planes
);

  genvar e;
  genvar p;
  integer step;

  // Fill port register
  reg         fill_ready_q;
  reg         in_valid_q;
  reg         in_last_q;
  reg  [1:0]  in_plane_q;
  reg  [27:0] in_tag_q;
  reg  [63:0] in_data_q;
  wire        fill_accept = fill_valid & fill_ready_q;
  wire        in_clk;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fill_accept;
    end
  end

  raker_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (fill_accept),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    in_last_q <= fill_last;
    in_plane_q <= fill_plane;
    in_tag_q <= fill_tag;
    in_data_q <= fill_data;
  end

  // Entry state
  reg  [3:0]   tag_valid_q;
  reg  [3:0]   marked_q;
  reg  [15:0]  refs_q;
  reg  [11:0]  plane_valid_q;
  reg  [11:0]  pending_q;
  reg  [3:0]   blocked_q;
  reg  [7:0]   age_q;
  wire [111:0] tag_flat;

  wire [3:0] lookup_match;
  wire [3:0] fill_match;
  wire [3:0] inval_match;
  wire [3:0] fill_missing;
  wire [3:0] fill_blocked;
  wire [3:0] fill_target;
  wire [3:0] refill;
  wire [3:0] busy;
  wire [3:0] eligible;
  wire [3:0] victim;
  wire [3:0] hit;
  wire [3:0] touch;
  wire [3:0] alloc;
  wire [3:0] ref_drop;
  wire [3:0] retire;

  // Transfer state
  reg        xfer_active_q;
  reg        xfer_write_q;
  reg  [1:0] xfer_entry_q;
  reg  [1:0] xfer_plane_q;
  reg  [8:0] xfer_count_q;
  reg        xfer_bad_q;
  reg        xfer_stale_q;

  // Look up request tag
  // A tag that matches no entry at all can allocate, so allocation does not
  // wait for the hit and marked terms of lookup_ok.
  wire       any_hit = |hit;
  wire       no_match = !(|lookup_match);
  wire [1:0] hit_entry = {hit[3] | hit[2], hit[3] | hit[1]};
  wire [1:0] victim_entry = {victim[3] | victim[2], victim[3] | victim[1]};

  assign lookup_ok = any_hit | (no_match & (|eligible));
  assign lookup_entry = any_hit ? hit_entry : victim_entry;
  assign alloc = {4{lookup_valid & no_match}} & victim;
  assign touch = ({4{lookup_valid}} & hit) | alloc;

  // Decide transfer at first beat
  wire       first_beat = in_valid_q & !xfer_active_q;
  wire       decide_write = |fill_target;
  wire [1:0] target_entry = {fill_target[3] | fill_target[2], fill_target[3] | fill_target[1]};
  wire       write_transfer = first_beat ? decide_write : xfer_write_q;
  wire       write_beat = in_valid_q & write_transfer & (first_beat | !xfer_count_q[8]);
  wire [1:0] write_entry = first_beat ? target_entry : xfer_entry_q;
  wire [1:0] write_plane = first_beat ? in_plane_q : xfer_plane_q;
  wire [7:0] write_word = first_beat ? 8'd0 : xfer_count_q[7:0];
  wire [2:0] write_plane_bit = {write_plane == 2'd2, write_plane == 2'd1, write_plane == 2'd0};

  // Check transfer form
  wire [27:0] xfer_tag = xfer_entry_q[1] ? (xfer_entry_q[0] ? tag_flat[111:84] : tag_flat[83:56])
                                         : (xfer_entry_q[0] ? tag_flat[55:28] : tag_flat[27:0]);
  wire        mismatch = (in_tag_q != xfer_tag) | (in_plane_q != xfer_plane_q);
  wire        transfer_end = in_valid_q & in_last_q;
  wire        well_formed = !first_beat & (xfer_count_q == 9'd255) & !xfer_bad_q & !mismatch;
  wire        plane_done = transfer_end & write_transfer & well_formed & !xfer_stale_q;
  wire        malformed = transfer_end & write_transfer & !well_formed;

  // Track transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      xfer_active_q <= 1'b0;
    end else if (in_valid_q) begin
      xfer_active_q <= !in_last_q;
    end
  end

  always @(posedge clk) begin
    if (first_beat) begin
      xfer_write_q <= decide_write;
      xfer_entry_q <= target_entry;
      xfer_plane_q <= in_plane_q;
      xfer_count_q <= 9'd1;
      xfer_bad_q <= 1'b0;
    end else if (in_valid_q) begin
      xfer_count_q <= xfer_count_q + {8'd0, !xfer_count_q[8]};
      xfer_bad_q <= xfer_bad_q | mismatch;
    end
  end

  // Discard a transfer caught by an invalidation
  // A write transfer still in progress into an entry that the command matches
  // may carry data from before the erase, so it leaves its plane missing.
  always @(posedge clk) begin
    if (!rst_n) begin
      xfer_stale_q <= 1'b0;
    end else if (first_beat) begin
      xfer_stale_q <= 1'b0;
    end else if (inval_valid & (|(busy & inval_match))) begin
      xfer_stale_q <= 1'b1;
    end
  end

  // Count dropped and malformed transfers
  reg fill_dropped_q;
  reg fill_malformed_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_dropped_q <= 1'b0;
      fill_malformed_q <= 1'b0;
    end else begin
      fill_dropped_q <= first_beat & !decide_write;
      fill_malformed_q <= malformed;
    end
  end

  // Pick fill request round-robin
  reg  [1:0] rr_q;
  reg  [1:0] pick;
  reg        fill_req_valid_q;
  reg [27:0] fill_req_tag_q;
  reg  [2:0] fill_req_planes_q;
  wire       request_clk;
  wire [3:0] pending_any;
  wire       request_load = !fill_req_valid_q | fill_req_ready;
  wire       alloc_blocked = inval_window & (inval_all | (lookup_tag == inval_tag));
  wire       serve = request_load & (|pending_any);

  always @(*) begin
    pick = rr_q;
    for (step = 3; step >= 0; step = step - 1) begin
      if (pending_any[rr_q + step[1:0]]) begin
        pick = rr_q + step[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!port_rst_n) begin
      fill_req_valid_q <= 1'b0;
    end else if (request_load) begin
      fill_req_valid_q <= |pending_any;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rr_q <= 2'd0;
    end else if (serve) begin
      rr_q <= pick + 2'd1;
    end
  end

  raker_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (serve),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    fill_req_tag_q <= pick[1] ? (pick[0] ? tag_flat[111:84] : tag_flat[83:56])
                              : (pick[0] ? tag_flat[55:28] : tag_flat[27:0]);
    fill_req_planes_q <= pick[1] ? (pick[0] ? pending_q[11:9] : pending_q[8:6])
                                 : (pick[0] ? pending_q[5:3] : pending_q[2:0]);
  end

  // Per-entry state
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_state
      localparam [1:0] INDEX = e;
      reg  [27:0] tag_q;
      wire        tag_clk;
      wire [3:0]  refs = refs_q[4 * e +: 4];
      wire [2:0]  valid = plane_valid_q[3 * e +: 3];
      wire [3:0]  valid_or_none = {1'b1, valid};
      wire [1:0]  age = age_q[2 * e +: 2];
      wire        xfer_here = (write_entry == INDEX);
      wire [3:0]  older;
      wire [3:0]  newer;

      assign tag_flat[28 * e +: 28] = tag_q;
      assign lookup_match[e] = tag_valid_q[e] & (tag_q == lookup_tag);
      assign fill_match[e] = tag_valid_q[e] & (tag_q == in_tag_q);
      assign inval_match[e] = tag_valid_q[e] & (inval_all | (tag_q == inval_tag));
      assign fill_missing[e] = fill_match[e] & !valid_or_none[in_plane_q];
      assign fill_blocked[e] = blocked_q[e] | (inval_valid & inval_match[e]);
      assign fill_target[e] = fill_missing[e] & !fill_blocked[e];
      assign refill[e] = first_beat & fill_missing[e] & fill_blocked[e];
      assign busy[e] = xfer_active_q & xfer_write_q & (xfer_entry_q == INDEX);
      assign eligible[e] = (refs == 4'd0) & !busy[e] & !marked_q[e];
      assign hit[e] = lookup_match[e] & !marked_q[e];
      assign pending_any[e] = |pending_q[3 * e +: 3];
      assign ref_drop[e] = release_valid & (release_entry == INDEX);

      // Choose least recently used eligible entry
      for (p = 0; p < 4; p = p + 1) begin : g_older
        assign older[p] = eligible[p] & (age_q[2 * p +: 2] > age);
        assign newer[p] = age_q[2 * p +: 2] > age;
      end
      assign victim[e] = eligible[e] & !(|older);

      // Restart an incomplete entry that the command matches
      // Its valid planes may be from before the erase, so it asks for all
      // three again. An entry left with no reference is never hit again and
      // is retired once its transfer ends, so it needs no data.
      wire [3:0] refs_next = refs + {3'd0, touch[e]} - {3'd0, ref_drop[e]};
      wire       restart = inval_valid & inval_match[e] & !(&valid) & (refs_next != 4'd0);

      // Block fills while the command is in force
      // From the command's edge until the core side sees the register request
      // fall, a transfer for an entry that the command matched, or that was
      // allocated for its tag, is dropped and its plane requested again.
      always @(posedge clk) begin
        if (!rst_n) begin
          blocked_q[e] <= 1'b0;
        end else if (alloc[e]) begin
          blocked_q[e] <= alloc_blocked;
        end else if (!inval_window) begin
          blocked_q[e] <= 1'b0;
        end else if (inval_valid & inval_match[e]) begin
          blocked_q[e] <= 1'b1;
        end
      end

      // Retire marked entry once idle
      // The command always marks first, so an idle entry is dropped one edge
      // later, and a hit at the command's edge keeps the entry for its slice.
      assign retire[e] = marked_q[e] & (refs == 4'd0) & !busy[e];

      raker_clock_gate u_tag_gate (
        .clk     (clk),
        .enable  (alloc[e]),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag_q <= lookup_tag;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          tag_valid_q[e] <= 1'b0;
          marked_q[e] <= 1'b0;
          refs_q[4 * e +: 4] <= 4'd0;
          plane_valid_q[3 * e +: 3] <= 3'd0;
          pending_q[3 * e +: 3] <= 3'd0;
        end else begin
          refs_q[4 * e +: 4] <= refs_next;
          if (retire[e]) begin
            tag_valid_q[e] <= 1'b0;
            marked_q[e] <= 1'b0;
            plane_valid_q[3 * e +: 3] <= 3'd0;
            pending_q[3 * e +: 3] <= 3'd0;
          end else if (alloc[e]) begin
            tag_valid_q[e] <= 1'b1;
            plane_valid_q[3 * e +: 3] <= 3'd0;
            pending_q[3 * e +: 3] <= 3'b111;
          end else begin
            marked_q[e] <= marked_q[e] | (inval_valid & inval_match[e]);
            if (restart) begin
              plane_valid_q[3 * e +: 3] <= 3'd0;
              pending_q[3 * e +: 3] <= 3'b111;
            end else begin
              if (plane_done & xfer_here) begin
                plane_valid_q[3 * e +: 3] <= valid | write_plane_bit;
              end
              pending_q[3 * e +: 3] <= (pending_q[3 * e +: 3] & {3{!(serve & (pick == INDEX))}})
                                       | ({3{(malformed & xfer_here) | refill[e]}} & write_plane_bit);
            end
          end
        end
      end

      // Age entries on each use
      always @(posedge clk) begin
        if (!rst_n) begin
          age_q[2 * e +: 2] <= 2'd3 - INDEX;
        end else if (touch[e]) begin
          age_q[2 * e +: 2] <= 2'd0;
        end else if (|(touch & newer)) begin
          age_q[2 * e +: 2] <= age + 2'd1;
        end
      end
    end
  endgenerate

  assign entry_complete = {&plane_valid_q[11:9], &plane_valid_q[8:6], &plane_valid_q[5:3], &plane_valid_q[2:0]};
  assign entry_valid = tag_valid_q;
  assign entry_marked = marked_q;

  // Register write data
  reg  [63:0] write_data_q;
  wire        write_clk;

  raker_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_beat),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    write_data_q <= in_data_q;
  end

  // Register SRAM controls
  reg  [11:0] ce_q;
  reg  [11:0] we_q;
  reg  [31:0] addr_q;
  wire [767:0] rdata;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_control
      localparam [1:0] INDEX = e;
      wire write_here = write_beat & (write_entry == INDEX);
      wire read_here = read_valid & (read_entry == INDEX);

      always @(posedge clk) begin
        if (write_here | read_here) begin
          addr_q[8 * e +: 8] <= write_here ? write_word : read_word;
        end
      end

      for (p = 0; p < 3; p = p + 1) begin : g_macro
        always @(posedge clk) begin
          if (!rst_n) begin
            ce_q[4 * p + e] <= 1'b0;
            we_q[4 * p + e] <= 1'b0;
          end else begin
            ce_q[4 * p + e] <= read_here | (write_here & write_plane_bit[p]);
            we_q[4 * p + e] <= write_here & write_plane_bit[p];
          end
        end
      end
    end
  endgenerate

  // Plane SRAMs
  generate
    for (p = 0; p < 3; p = p + 1) begin : g_plane
      for (e = 0; e < 4; e = e + 1) begin : g_entry
        raker_sram u_sram (
          .clk     (clk),
          .scan_en (scan_en),
          .ce      (ce_q[4 * p + e]),
          .we      (we_q[4 * p + e]),
          .addr    (addr_q[8 * e +: 8]),
          .wdata   (write_data_q),
          .rdata   (rdata[64 * (4 * p + e) +: 64])
        );
      end
    end
  endgenerate

  // Time read strobe
  reg       read_q;
  reg [1:0] select_q;
  reg       read_half_q;
  reg       plane_strobe_q;
  reg       plane_half_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      plane_strobe_q <= 1'b0;
    end else begin
      read_q <= read_valid;
      plane_strobe_q <= read_q;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      select_q <= read_entry;
      read_half_q <= read_half;
    end
    plane_half_q <= read_half_q;
  end

  // Select entry words
  generate
    for (p = 0; p < 3; p = p + 1) begin : g_mux
      wire [255:0] words = rdata[256 * p +: 256];
      assign plane_word[64 * p +: 64] = select_q[1] ? (select_q[0] ? words[255:192] : words[191:128])
                                                    : (select_q[0] ? words[127:64] : words[63:0]);
    end
  endgenerate

  assign plane_strobe = plane_strobe_q;
  assign plane_half = plane_half_q;
  assign fill_ready = fill_ready_q;
  assign fill_dropped = fill_dropped_q;
  assign fill_malformed = fill_malformed_q;
  assign fill_req_valid = fill_req_valid_q;
  assign fill_req_tag = fill_req_tag_q;
  assign fill_req_planes = fill_req_planes_q;

endmodule
