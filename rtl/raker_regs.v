// Register port

module raker_regs (
  input         reg_clk,
  input         reg_port_rst_n,
  input         reg_logic_rst_n,
  input         reg_req,
  input         reg_we,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         clk,
  input         rst_n,
  input         lock_rst_n,
  input         scan_en,
  output [3:0]  llr_shift,
  output [3:0]  lock,
  output        inval_valid,
  output        inval_window,
  output        inval_all,
  output [27:0] inval_tag,
  output        param_wr_valid,
  input         param_wr_ready,
  output [1:0]  param_wr_set,
  output [3:0]  param_wr_word,
  output [31:0] param_wr_data,
  output [1:0]  param_rd_set,
  output [3:0]  param_rd_word,
  input  [31:0] param_rd_data,
  input         fill_dropped,
  input         fill_malformed,
  input  [3:0]  entry_valid,
  input  [3:0]  entry_marked,
  input  [3:0]  queue_count,
  input         streaming,
  input         store_free
);

  localparam [31:0] BLOCK_ID = 32'h524B4943;
  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CONTROL = 8'h01;
  localparam [7:0] ADDR_LOCK = 8'h02;
  localparam [7:0] ADDR_INVALIDATE = 8'h03;
  localparam [7:0] ADDR_STATUS = 8'h04;
  localparam [7:0] ADDR_DROPPED = 8'h05;
  localparam [7:0] ADDR_MALFORMED = 8'h06;

  // Register clock side
  reg        reg_req_q;
  reg        reg_we_q;
  reg [7:0]  reg_addr_q;
  reg [31:0] reg_wdata_q;
  reg        request_q;
  reg        hold_we_q;
  reg [7:0]  hold_addr_q;
  reg [31:0] hold_wdata_q;
  reg        reg_ack_q;
  reg [31:0] reg_rdata_q;
  wire       ack_sync;
  wire       access_start;
  wire       access_end;
  wire       hold_clk;
  wire       rdata_clk;

  // Core clock side
  reg        busy_q;
  reg        abandoned_q;
  reg        ack_q;
  reg        param_wr_valid_q;
  reg        core_we_q;
  reg [7:0]  core_addr_q;
  reg [1:0]  core_set_q;
  reg        core_param_q;
  reg [31:0] core_wdata_q;
  reg [31:0] read_data;
  reg [31:0] read_hold_q;
  reg [3:0]  control_q;
  reg [3:0]  lock_q;
  reg        inval_valid_q;
  reg        inval_open_q;
  reg [15:0] dropped_q;
  reg [15:0] malformed_q;
  reg        store_full_q;
  wire       req_sync;
  wire       hold_param;
  wire       core_start;
  wire       core_done;
  wire       core_write;
  wire       core_clk;
  wire       read_clk;
  wire       clear_dropped;
  wire       clear_malformed;
  wire       clear_status;

  // Register the port inputs
  always @(posedge reg_clk) begin
    reg_req_q <= reg_req;
    reg_we_q <= reg_we;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // Start and end an access
  // A new access waits for the core side's acknowledge to be seen low, which
  // also covers an access abandoned by a register port reset.
  assign access_start = reg_logic_rst_n & reg_req_q & ~reg_ack_q & ~request_q & ~ack_sync;
  assign access_end = request_q & ack_sync;

  // Hold the access fields
  raker_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(access_start),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_we_q <= reg_we_q;
    hold_addr_q <= reg_addr_q;
    hold_wdata_q <= reg_wdata_q;
  end

  // Drive the request level
  // The request falls with the port reset, an edge ahead of the logic reset,
  // so that the core side has retired any acknowledge before the register
  // side can start again.
  always @(posedge reg_clk) begin
    if (!reg_port_rst_n)
      request_q <= 1'b0;
    else if (access_start)
      request_q <= 1'b1;
    else if (access_end)
      request_q <= 1'b0;
  end

  // Synchronize the acknowledge
  raker_sync #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .d(ack_q),
    .q(ack_sync)
  );

  // Capture the read data
  raker_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(access_end),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    reg_rdata_q <= read_hold_q;
  end

  // Acknowledge the access
  always @(posedge reg_clk) begin
    if (!reg_port_rst_n)
      reg_ack_q <= 1'b0;
    else if (access_end)
      reg_ack_q <= 1'b1;
    else if (!reg_req_q)
      reg_ack_q <= 1'b0;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // Synchronize the request
  raker_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d(request_q),
    .q(req_sync)
  );

  // Decode a parameter word
  assign hold_param = (hold_addr_q >= 8'h10) & (hold_addr_q < 8'h50) & (hold_addr_q[3:0] < 4'd13);

  // Capture the held access
  assign core_start = req_sync & ~busy_q & ~ack_q;

  raker_clock_gate u_core_gate (
    .clk(clk),
    .enable(core_start),
    .scan_en(scan_en),
    .gclk(core_clk)
  );

  always @(posedge core_clk) begin
    core_we_q <= hold_we_q;
    core_addr_q <= hold_addr_q;
    core_set_q <= hold_addr_q[5:4] - 2'd1;
    core_param_q <= hold_param;
    core_wdata_q <= hold_wdata_q;
  end

  // Track the access
  assign core_done = busy_q & (~param_wr_valid_q | param_wr_ready);
  assign core_write = core_done & core_we_q;

  always @(posedge clk) begin
    if (!rst_n)
      busy_q <= 1'b0;
    else if (core_start)
      busy_q <= 1'b1;
    else if (core_done)
      busy_q <= 1'b0;
  end

  // Request the parameter write
  always @(posedge clk) begin
    if (!rst_n)
      param_wr_valid_q <= 1'b0;
    else if (core_start)
      param_wr_valid_q <= hold_we_q & hold_param;
    else if (param_wr_ready)
      param_wr_valid_q <= 1'b0;
  end

  // Note an abandoned request
  // A request seen low during the access was dropped by a register port reset.
  // The access still completes but is not acknowledged, because a high level
  // seen later belongs to the next access.
  always @(posedge clk) begin
    abandoned_q <= busy_q & (abandoned_q | ~req_sync);
  end

  // Drive the acknowledge level
  // The acknowledge has no reset and falls only once the request is seen low,
  // so a core reset never cuts it short while the register side may still be
  // sampling the read hold. An access acknowledged before the reset is not
  // repeated, and one still in progress is performed again.
  always @(posedge clk) begin
    if (!req_sync)
      ack_q <= 1'b0;
    else if (rst_n && core_done && !abandoned_q)
      ack_q <= 1'b1;
  end

  // Select the read data
  always @(*) begin
    case (core_addr_q)
      ADDR_ID:
        read_data = BLOCK_ID;
      ADDR_CONTROL:
        read_data = {28'd0, control_q};
      ADDR_LOCK:
        read_data = {28'd0, lock_q};
      ADDR_STATUS:
        read_data = {18'd0, store_full_q, streaming, queue_count, entry_marked, entry_valid};
      ADDR_DROPPED:
        read_data = {16'd0, dropped_q};
      ADDR_MALFORMED:
        read_data = {16'd0, malformed_q};
      default:
        read_data = core_param_q ? param_rd_data : 32'd0;
    endcase
  end

  // Hold the read data
  raker_clock_gate u_read_gate (
    .clk(clk),
    .enable(core_done),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always @(posedge read_clk) begin
    read_hold_q <= read_data;
  end

  // Write the control registers
  always @(posedge clk) begin
    if (!rst_n)
      control_q <= 4'd0;
    else if (core_write && core_addr_q == ADDR_CONTROL)
      control_q <= core_wdata_q[3:0];
  end

  // Write LOCK
  // LOCK belongs to the firmware, like the parameter sets: it keeps its bits
  // through a reset of either domain alone and is cleared only while the core
  // logic reset and the register port reset, taken into clk, are both active.
  always @(posedge clk) begin
    if (!rst_n && !lock_rst_n)
      lock_q <= 4'd0;
    else if (core_write && core_addr_q == ADDR_LOCK)
      lock_q <= core_wdata_q[3:0];
  end

  // Pulse the invalidation
  always @(posedge clk) begin
    if (!rst_n)
      inval_valid_q <= 1'b0;
    else
      inval_valid_q <= core_write & (core_addr_q == ADDR_INVALIDATE);
  end

  // Hold the invalidation in force
  // From the edge that pulses the command until the request is seen low,
  // which follows reg_ack. It has no reset, like the acknowledge, so that a
  // core reset inside that time leaves it in force.
  always @(posedge clk) begin
    if (core_write && core_addr_q == ADDR_INVALIDATE)
      inval_open_q <= 1'b1;
    else if (!req_sync)
      inval_open_q <= 1'b0;
  end

  // Count dropped and malformed transfers
  // A clearing write wins over a count at the same edge.
  assign clear_dropped = core_write & (core_addr_q == ADDR_DROPPED);
  assign clear_malformed = core_write & (core_addr_q == ADDR_MALFORMED);

  always @(posedge clk) begin
    if (!rst_n)
      dropped_q <= 16'd0;
    else if (clear_dropped)
      dropped_q <= 16'd0;
    else if (fill_dropped && dropped_q != 16'hFFFF)
      dropped_q <= dropped_q + 16'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      malformed_q <= 16'd0;
    else if (clear_malformed)
      malformed_q <= 16'd0;
    else if (fill_malformed && malformed_q != 16'hFFFF)
      malformed_q <= malformed_q + 16'd1;
  end

  // Flag a full LLR store
  // Any write to STATUS clears the flag, and a set at the same edge wins so
  // that no full store is lost.
  assign clear_status = core_write & (core_addr_q == ADDR_STATUS);

  always @(posedge clk) begin
    if (!rst_n)
      store_full_q <= 1'b0;
    else if (!store_free)
      store_full_q <= 1'b1;
    else if (clear_status)
      store_full_q <= 1'b0;
  end

  // Drive the core outputs
  assign llr_shift = control_q;
  assign lock = lock_q;
  assign inval_valid = inval_valid_q;
  assign inval_window = inval_open_q;
  assign inval_all = core_wdata_q[31];
  assign inval_tag = core_wdata_q[27:0];
  assign param_wr_valid = param_wr_valid_q;
  assign param_wr_set = core_set_q;
  assign param_wr_word = core_addr_q[3:0];
  assign param_wr_data = core_wdata_q;
  assign param_rd_set = core_set_q;
  assign param_rd_word = core_addr_q[3:0];

endmodule
