// LLR egress buffer

module raker_egress (
  input clk, input rst_n, input port_rst_n, input scan_en,
  input beat_accept, output credit_ok,
  input lane_valid, input lane_last, input [95:0] lane_llr,
  input llr_ready, output llr_valid, output llr_last, output [95:0] llr_data);

  genvar slot;
  integer index;

  reg valid_q;
  reg last_q;
  reg [95:0] data_q;
  reg [8:0] write_slot;
  reg [8:0] read_slot;
  reg [3:0] store_count;
  reg [3:0] credit;

  // Port handshake
  // llr_ready reaches only these terms, to keep its path from the pin short.
  wire store_empty = (store_count == 4'd0);
  wire port_load = ~valid_q | llr_ready;
  wire transfer = valid_q & llr_ready;
  wire pop = port_load & ~store_empty;
  wire push = lane_valid & ~(store_empty & port_load);

  // Store entries, one clock gate each
  // The result is written at the write slot even when it goes straight to the port, because the slot is free and
  // this keeps llr_ready off the gate enables.
  wire [872:0] entries;

  generate
    for (slot = 0; slot < 9; slot = slot + 1) begin : gen_entry
      wire entry_clk;
      reg [96:0] entry_q;

      raker_clock_gate u_gate (
        .clk(clk),
        .enable(lane_valid & write_slot[slot]),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk)
        entry_q <= {lane_last, lane_llr};

      assign entries[97 * slot +: 97] = entry_q;
    end
  endgenerate

  // Store head
  reg [96:0] head;

  always @(*) begin
    head = 97'd0;
    for (index = 0; index < 9; index = index + 1)
      head = head | (entries[97 * index +: 97] & {97{read_slot[index]}});
  end

  // Store pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 9'd1;
      read_slot <= 9'd1;
      store_count <= 4'd0;
    end else begin
      if (push)
        write_slot <= {write_slot[7:0], write_slot[8]};
      if (pop)
        read_slot <= {read_slot[7:0], read_slot[8]};
      store_count <= store_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Port register
  always @(posedge clk) begin
    if (!port_rst_n)
      valid_q <= 1'b0;
    else if (port_load)
      valid_q <= ~store_empty | lane_valid;
  end

  // Port data
  // The data and last flag load only with a beat, so that they keep the last
  // beat's values while llr_valid is low. The flag clears in reset, so that no
  // control output is unknown once reset ends.
  wire port_fill = port_load & (~store_empty | lane_valid);

  always @(posedge clk) begin
    if (port_fill)
      data_q <= store_empty ? lane_llr : head[95:0];
  end

  always @(posedge clk) begin
    if (!port_rst_n)
      last_q <= 1'b0;
    else if (port_fill)
      last_q <= store_empty ? lane_last : head[96];
  end

  assign llr_valid = valid_q;
  assign llr_last = last_q;
  assign llr_data = data_q;

  // Credit count of unclaimed places
  always @(posedge clk) begin
    if (!rst_n)
      credit <= 4'd10;
    else
      credit <= credit - {3'd0, beat_accept} + {3'd0, transfer};
  end

  // Room for a beat in the next cycle
  assign credit_ok = credit > {3'd0, beat_accept};

endmodule
