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
  reg [2:0] read_ptr_q;
  reg [3:0] count_q;

  wire [2:0] second_ptr = read_ptr_q + 3'd1;
  wire [4:0] head_slot = slot_q[read_ptr_q];
  wire [4:0] second_slot = slot_q[second_ptr];

  // Store pushed request
  always @(posedge clk) begin
    if (push) begin
      slot_q[write_ptr_q] <= {push_set, push_flag, push_entry};
    end
  end

  // Move pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= second_ptr;
      end
      if (push != pop) begin
        count_q <= push ? count_q + 4'd1 : count_q - 4'd1;
      end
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
