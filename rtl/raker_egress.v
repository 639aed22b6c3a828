// LLR egress buffer

module raker_egress (
  input clk, input rst_n, input port_rst_n, input scan_en,
  input beat_accept, output credit_ok, output store_free,
  input [1:0] issue_phase, input issue_old, input issue_new, input issue_last,
  input [71:0] lane_llr,
  input llr_ready, output llr_valid, output llr_last, output [95:0] llr_data);

  genvar slot;
  genvar position;
  integer index;

  // Issue delay line, as long as the lanes
  reg [6:1] old_line;
  reg [6:1] new_line;
  reg [6:1] last_line;
  reg [11:0] phase_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      old_line <= 6'd0;
      new_line <= 6'd0;
    end else begin
      old_line <= {old_line[5:1], issue_old};
      new_line <= {new_line[5:1], issue_new};
    end
  end

  always @(posedge clk) begin
    last_line <= {last_line[5:1], issue_last};
    phase_line <= {phase_line[9:0], issue_phase};
  end

  // Parts whose LLRs are in the lane registers
  wire [1:0] phase = phase_line[11:10];
  wire complete = old_line[6];
  wire start = new_line[6];
  wire last = last_line[6];

  // Hold register, the first cells of the beat in progress
  // A new part of phase p fills positions 0 to 5 - 2p from lanes 2p to 5,
  // and the positions above are left to whatever the select gives.
  wire hold_clk;
  wire [71:0] hold_next;
  reg [71:0] hold;

  generate
    for (position = 0; position < 6; position = position + 1) begin : gen_hold
      localparam integer FROM_1 = (position < 4) ? position + 2 : position;
      localparam integer FROM_2 = (position < 2) ? position + 4 : position;

      wire [11:0] lane_0 = lane_llr[12 * position +: 12];
      wire [11:0] lane_1 = lane_llr[12 * FROM_1 +: 12];
      wire [11:0] lane_2 = lane_llr[12 * FROM_2 +: 12];

      assign hold_next[12 * position +: 12] = phase[1] ? lane_2 : (phase[0] ? lane_1 : lane_0);
    end
  endgenerate

  raker_clock_gate u_hold_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always @(posedge hold_clk)
    hold <= hold_next;

  // Pack the completed beat
  // An old part of phase p brings positions 8 - 2p to 7 from lanes 0 to 2p - 1.
  wire [95:0] beat_out;

  generate
    for (position = 0; position < 8; position = position + 1) begin : gen_pack
      localparam integer HELD = (position < 6) ? position : 0;
      localparam integer FROM_1 = (position < 6) ? 0 : position - 6;
      localparam integer FROM_2 = (position < 4) ? 0 : position - 4;
      localparam integer FROM_3 = (position < 2) ? 0 : position - 2;

      wire [11:0] held = hold[12 * HELD +: 12];
      wire [11:0] cell_1 = (position < 6) ? held : lane_llr[12 * FROM_1 +: 12];
      wire [11:0] cell_2 = (position < 4) ? held : lane_llr[12 * FROM_2 +: 12];
      wire [11:0] cell_3 = (position < 2) ? held : lane_llr[12 * FROM_3 +: 12];

      assign beat_out[12 * position +: 12] = phase[1] ? (phase[0] ? cell_3 : cell_2) : cell_1;
    end
  endgenerate

  reg valid_q;
  reg last_q;
  reg [95:0] data_q;
  reg [7:0] write_slot;
  reg [7:0] read_slot;
  reg [3:0] store_count;
  reg [3:0] credit;

  // Port handshake
  // llr_ready reaches only these terms, to keep its path from the pin short.
  wire store_empty = (store_count == 4'd0);
  wire port_load = ~valid_q | llr_ready;
  wire transfer = valid_q & llr_ready;
  wire pop = port_load & ~store_empty;
  wire push = complete & ~(store_empty & port_load);

  // Store entries, one clock gate each
  // The beat is written at the write slot even when it goes straight to the port, because the slot is free and
  // this keeps llr_ready off the gate enables.
  wire [775:0] entries;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : gen_entry
      wire entry_clk;
      reg [96:0] entry_q;

      raker_clock_gate u_gate (
        .clk(clk),
        .enable(complete & write_slot[slot]),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk)
        entry_q <= {last, beat_out};

      assign entries[97 * slot +: 97] = entry_q;
    end
  endgenerate

  // Store head
  reg [96:0] head;

  always @(*) begin
    head = 97'd0;
    for (index = 0; index < 8; index = index + 1)
      head = head | (entries[97 * index +: 97] & {97{read_slot[index]}});
  end

  // Store pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 8'd1;
      read_slot <= 8'd1;
      store_count <= 4'd0;
    end else begin
      if (push)
        write_slot <= {write_slot[6:0], write_slot[7]};
      if (pop)
        read_slot <= {read_slot[6:0], read_slot[7]};
      store_count <= store_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Port register
  always @(posedge clk) begin
    if (!port_rst_n)
      valid_q <= 1'b0;
    else if (port_load)
      valid_q <= ~store_empty | complete;
  end

  // Port data
  // The data and last flag load only with a beat, so that they keep the last
  // beat's values while llr_valid is low. The flag clears in reset, so that no
  // control output is unknown once reset ends.
  wire port_fill = port_load & (~store_empty | complete);

  always @(posedge clk) begin
    if (port_fill)
      data_q <= store_empty ? beat_out : head[95:0];
  end

  always @(posedge clk) begin
    if (!port_rst_n)
      last_q <= 1'b0;
    else if (port_fill)
      last_q <= store_empty ? last : head[96];
  end

  assign llr_valid = valid_q;
  assign llr_last = last_q;
  assign llr_data = data_q;

  // Credit count of unclaimed places
  always @(posedge clk) begin
    if (!rst_n)
      credit <= 4'd9;
    else
      credit <= credit - {3'd0, beat_accept} + {3'd0, transfer};
  end

  // Room for a beat in the next cycle
  // A beat accepted at this edge selects between two compares of the count,
  // which keeps sense_valid to the last gate.
  (* keep *) wire credit_above_zero = credit != 4'd0;
  (* keep *) wire credit_above_one = credit > 4'd1;

  assign credit_ok = beat_accept ? credit_above_one : credit_above_zero;
  assign store_free = credit_above_zero;

endmodule
