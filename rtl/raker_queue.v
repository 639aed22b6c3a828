// Request queue
module raker_queue (
  input        clk,
  input        rst_n,
  input        push,
  input  [1:0] push_entry,
  input        push_flag,
  input  [1:0] push_set,
  input        pop,
  output [3:0] count,
  output [1:0] head_entry,
  output       head_flag,
  output [1:0] head_set,
  output [1:0] second_entry,
  output       second_flag,
  output [1:0] second_set
);

  reg [4:0] slot_q [0:7];
  reg [2:0] write_ptr_q;
  reg [7:0] read_ptr_q;
  reg [3:0] count_q;

  // Read head and second slots
  // The read pointer is one-hot, so that each slot select is a single AND-OR
  // level on the scheduler's admission and load paths.
  wire [7:0] second_ptr = {read_ptr_q[6:0], read_ptr_q[7]};
  reg [4:0] head_slot;
  reg [4:0] second_slot;
  integer slot;

  always @(*) begin
    head_slot = 5'd0;
    second_slot = 5'd0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      head_slot = head_slot | ({5{read_ptr_q[slot]}} & slot_q[slot]);
      second_slot = second_slot | ({5{second_ptr[slot]}} & slot_q[slot]);
    end
  end

  // Store pushed request
  always @(posedge clk) begin
    if (push) begin
      slot_q[write_ptr_q] <= {push_set, push_flag, push_entry};
    end
  end

  // Move pointers and count
  // The pop comes late from sense_valid, so it makes the last select.
  (* keep *) wire [3:0] count_kept = push ? count_q + 4'd1 : count_q;
  (* keep *) wire [3:0] count_after_pop = push ? count_q : count_q - 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 8'd1;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= second_ptr;
      end
      count_q <= pop ? count_after_pop : count_kept;
    end
  end

  assign count = count_q;
  assign head_entry = head_slot[1:0];
  assign head_flag = head_slot[2];
  assign head_set = head_slot[4:3];
  assign second_entry = second_slot[1:0];
  assign second_flag = second_slot[2];
  assign second_set = second_slot[4:3];

endmodule
