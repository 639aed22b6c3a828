// Raker-ICE STORE_FULL testbench

`timescale 1ns/100fs

module raker_ice_store_full_tb;

  localparam int BEATS = 2048;
  localparam int STORE_PLACES = 9;
  localparam int FLAG = 13;
  localparam bit [31:0] ID_VALUE = 32'h524B4943;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_LOCK = 8'h02;
  localparam bit [7:0] ADDR_INVALIDATE = 8'h03;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [7:0] ADDR_DROPPED = 8'h05;
  localparam bit [7:0] ADDR_MALFORMED = 8'h06;
  localparam bit [7:0] ADDR_UNMAPPED = 8'h07;

  // Values that a read of the flag may return
  localparam bit [1:0] MAY_0 = 2'b01;
  localparam bit [1:0] MAY_1 = 2'b10;
  localparam bit [1:0] MAY_EITHER = 2'b11;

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
  logic fill_req_ready = 1;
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
  string test_name = "";
  int seed = 1;
  real period_ns = 0.833;
  int period_ps = 833;
  real clk_high_ns = 0.416;
  real clk_low_ns = 0.417;
  real drive_ns = 0.166;
  real test_ns = 0.333;
  real reg_phase_ns = 0.0005;
  bit finished = 0;
  int checks = 0;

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

  // Random words
  longint unsigned random_state = 0;

  function automatic bit [31:0] random_word();
    longint unsigned value;
    random_state += 64'h9E3779B97F4A7C15;
    value = (random_state ^ (random_state >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    value = value ^ (value >> 31);
    return value[63:32];
  endfunction

  // Core clock domain state
  longint core_edge = 0;
  int core_low_run = 0;
  int core_high_run = 0;
  bit core_discard = 1;
  bit core_open = 0;
  longint core_first_low = -1;
  int requests_owed = 0;
  int beats_owed = 0;
  int outstanding = 0;
  int outstanding_max = 0;
  int full_edges = 0;
  longint first_full_edge = -1;
  longint last_full_edge = -1;
  int waits = 0;
  longint last_accept_edge = -1;
  int sense_total = 0;
  int llr_total = 0;
  bit accept_now;
  bit transfer_now;

  // Flag as the ports show it
  // flight is the STATUS access on the register port (0 none, 1 read, 2
  // write). A write clears the flag at some edge of its flight, so a full
  // edge inside the flight leaves either value.
  bit [1:0] flag_may = MAY_0;
  int flight = 0;
  bit flight_full = 0;
  bit [1:0] read_may = MAY_0;

  // Edge at which the core side performs the access in flight
  // The request level rises one reg_clk edge after the first edge that
  // samples reg_req high, passes a two-flop synchronizer, is captured at the
  // next clk edge and is performed at the edge after that.
  realtime request_rise_time = 0;
  bit predicting = 0;
  longint perform_edge = -1;

  always @(posedge clk) begin
    core_edge++;
    if (!rst_n) begin
      if (core_low_run == 0) core_first_low = core_edge;
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_low_run = 0;
      if (core_high_run < 1000) core_high_run++;
    end
    core_discard = core_low_run > 0 || core_high_run <= 4;
    core_open = rst_n && core_high_run >= 4;

    if (predicting && $realtime > request_rise_time) begin
      perform_edge = core_edge + 3;
      predicting = 0;
    end

    if (core_discard) begin
      // Forget the traffic that the core reset discards
      requests_owed = 0;
      beats_owed = 0;
      outstanding = 0;
      flag_may = MAY_0;
      if (flight == 1) read_may |= MAY_0;
    end else begin
      accept_now = sense_valid && sense_ready;
      transfer_now = llr_valid && llr_ready;

      // Flag every edge at which all nine places are claimed
      if (outstanding == STORE_PLACES) begin
        full_edges++;
        if (first_full_edge < 0) first_full_edge = core_edge;
        last_full_edge = core_edge;
        if (flight == 2) begin
          flight_full = 1;
          flag_may |= MAY_1;
        end else
          flag_may = MAY_1;
      end
      if (flight == 1) read_may |= flag_may;

      // Count beats
      if (sense_valid && !sense_ready) waits++;
      if (accept_now) begin
        if (beats_owed == 0) fail("sense beat accepted beyond the 2,048 beats of the accepted requests");
        beats_owed--;
        sense_total++;
        last_accept_edge = core_edge;
      end
      if (transfer_now) llr_total++;
      outstanding += int'(accept_now) - int'(transfer_now);
      if (outstanding < 0) fail("LLR beat transferred with no sense beat outstanding");
      if (outstanding > STORE_PLACES)
        fail($sformatf("%0d sense beats accepted and not sent, the store holds %0d", outstanding, STORE_PLACES));
      if (outstanding > outstanding_max) outstanding_max = outstanding;
      if (req_valid && req_ready) begin
        requests_owed--;
        beats_owed += BEATS;
      end
    end
  end

  // Register clock domain state
  longint reg_edge = 0;
  int reg_low_run = 0;
  int reg_high_run = 0;
  bit reg_open = 0;
  longint reg_first_low = -1;
  longint request_edge = -1;
  int ack_rises = 0;
  bit previous_reg_req = 0;
  bit previous_reg_ack = 0;

  always @(posedge reg_clk) begin
    reg_edge++;
    if (!reg_rst_n) begin
      if (reg_low_run == 0) reg_first_low = reg_edge;
      reg_low_run++;
      reg_high_run = 0;
    end else begin
      reg_low_run = 0;
      if (reg_high_run < 1000) reg_high_run++;
    end
    reg_open = reg_rst_n && reg_high_run >= 4;

    // Note the first edge that samples a new request
    if (reg_req && !previous_reg_req) begin
      request_edge = reg_edge;
      request_rise_time = $realtime + 4.0;
      predicting = 1;
      perform_edge = -1;
    end
    // Count acknowledges, which edges 1 to 3 of a port reset may still raise
    if (reg_ack && !previous_reg_ack) begin
      ack_rises++;
      if (!previous_reg_req && reg_low_run == 0 && reg_high_run > 4) fail("reg_ack rose with no access requested");
    end
    previous_reg_req = reg_req;
    previous_reg_ack = reg_ack;
  end

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(clk_low_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      #2.0;
      reg_clk = 1;
      #2.0;
      reg_clk = 0;
    end
  endtask

  // Sequencer and decoder
  // The driver moves the inputs a fifth of a period after each edge. In
  // manual mode the test sequence drives sense_valid and llr_ready itself, at
  // two fifths of the period.
  bit manual = 0;
  bit sense_on = 0;
  bit llr_on = 1;

  task automatic drive_ports();
    forever begin
      @(posedge clk);
      #(drive_ns);
      req_data = 64'h0;
      sense_data = {random_word(), random_word()};
      if (!core_open) begin
        req_valid = 0;
        sense_valid = 0;
        continue;
      end
      req_valid = requests_owed > 0;
      if (!manual) begin
        sense_valid = sense_on && beats_owed > 0;
        llr_ready = llr_on;
      end
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #(test_ns);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Register port
  function automatic void begin_flight(bit write, bit [7:0] address);
    flight = 0;
    if (address != ADDR_STATUS) return;
    flight = write ? 2 : 1;
    flight_full = 0;
    if (write)
      flag_may |= MAY_0;
    else
      read_may = flag_may;
  endfunction

  function automatic void end_flight(bit acked, bit [31:0] read_data);
    if (flight == 2 && acked) flag_may = flight_full ? MAY_EITHER : MAY_0;
    if (flight == 1 && acked) begin
      if (read_data[31:14] != 0) fail($sformatf("STATUS reads %08h, bits 31:14 are not 0", read_data));
      if (((read_data[FLAG] ? MAY_1 : MAY_0) & read_may) == 0)
        fail($sformatf("STATUS reads %08h, STORE_FULL %0d is not a value that the flag held during the read",
                       read_data, read_data[FLAG]));
    end
    flight = 0;
  endfunction

  task automatic raise_request(bit write, bit [7:0] address, bit [31:0] data);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1;
    begin_flight(write, address);
  endtask

  // Start an access once the port is out of reset and the last one has settled
  task automatic reg_begin(bit write, bit [7:0] address, bit [31:0] data);
    @(posedge reg_clk);
    while (!reg_open) @(posedge reg_clk);
    repeat (2) @(posedge reg_clk);
    #1.0;
    raise_request(write, address, data);
  endtask

  // Finish the access, or drop it when a register port reset cuts in
  task automatic reg_end(output bit [31:0] read_data, output bit acked);
    int waited = 0;
    acked = 0;
    read_data = 0;
    forever begin
      @(posedge reg_clk);
      #1.0;
      if (!reg_rst_n || reg_low_run > 0) break;
      if (reg_ack) begin
        acked = 1;
        read_data = reg_rdata;
        break;
      end
      if (++waited > 200) fail($sformatf("register access to 0x%02h not acknowledged", reg_addr));
    end
    end_flight(acked, read_data);
    reg_req = 0;
    waited = 0;
    while (reg_ack && reg_rst_n) begin
      @(posedge reg_clk);
      #1.0;
      if (++waited > 200) fail($sformatf("reg_ack for 0x%02h stayed high", reg_addr));
    end
  endtask

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit acked;
    reg_begin(write, address, data);
    reg_end(read_data, acked);
    if (!acked) fail($sformatf("register access to 0x%02h abandoned", address));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic expect_flag(bit value, string what);
    bit [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[FLAG] != value)
      fail($sformatf("STATUS %08h %s: STORE_FULL is %0d, expected %0d", status, what, status[FLAG], value));
    checks++;
    note($sformatf("STORE_FULL %0d %s", value, what));
  endtask

  task automatic clear_flag(string what);
    reg_write(ADDR_STATUS, 32'h0);
    expect_flag(0, what);
  endtask

  // Traffic
  task automatic send_request();
    int waited = 0;
    requests_owed++;
    while (requests_owed > 0) begin
      tick();
      if (++waited > 200) fail("request not accepted");
    end
  endtask

  task automatic need_beats(int count);
    if (beats_owed < count) send_request();
  endtask

  task automatic drain();
    int waited = 0;
    llr_ready = 1;
    sense_valid = 0;
    manual = 0;
    llr_on = 1;
    sense_on = 0;
    while (outstanding > 0 || llr_valid) begin
      tick();
      if (++waited > 200) fail($sformatf("store not drained, %0d beats outstanding", outstanding));
    end
  endtask

  // Fill the store by holding llr_ready low while the sequencer streams
  task automatic fill_store(int hold);
    int full_before = full_edges;
    int waited = 0;
    need_beats(64);
    manual = 0;
    llr_on = 0;
    sense_on = 1;
    while (full_edges == full_before) begin
      tick();
      if (++waited > 200) fail("store never filled with llr_ready low");
    end
    sense_on = 0;
    ticks(hold);
    drain();
  endtask

  // Claim places with llr_ready low, in a gap of sense_valid
  task automatic prefill(int count);
    int waited = 0;
    need_beats(64);
    drain();
    manual = 1;
    llr_ready = 0;
    while (outstanding < count) begin
      sense_valid = 1;
      tick();
      if (++waited > 100) fail($sformatf("only %0d places claimed", outstanding));
    end
    sense_valid = 0;
    ticks(12);
    if (!llr_valid) fail("no LLR beat waiting at the port");
  endtask

  // Take the ninth place at edge target - 1 and send one beat at target
  // so that the store is full at exactly one edge
  task automatic claim_at(longint target);
    if (outstanding != STORE_PLACES - 1) fail($sformatf("%0d places claimed, expected 8", outstanding));
    if (core_edge > target - 2) fail($sformatf("edge %0d has passed, no full edge can be placed at %0d", core_edge, target));
    while (core_edge < target - 2) tick();
    if (!sense_ready) fail("sense_ready low with one place free");
    sense_valid = 1;
    tick();
    sense_valid = 0;
    llr_ready = 1;
    if (last_accept_edge != target - 1) fail("ninth beat not accepted");
    tick();
    if (last_full_edge != target || outstanding != STORE_PLACES - 1)
      fail($sformatf("store not full at edge %0d alone (last full edge %0d, %0d outstanding)", target, last_full_edge,
                     outstanding));
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic wait_core_open();
    int waited = 0;
    while (!core_open) begin
      tick();
      if (++waited > 100) fail("core never left reset");
    end
  endtask

  task automatic wait_reg_open();
    int waited = 0;
    while (!reg_open) begin
      @(posedge reg_clk);
      if (++waited > 100) fail("register port never left reset");
    end
    #1.0;
  endtask

  task automatic write_parameter_set();
    for (int word = 0; word < 13; word++) reg_write(8'(8'h10 + word), random_word());
  endtask

  // Tests
  task automatic test_set_hold();
    bit [31:0] data;
    note("set_hold: a full store sets STORE_FULL, and reads, traffic and other writes keep it");
    expect_flag(0, "after power-up");
    fill_store(4);
    expect_flag(1, "after the store filled");
    expect_flag(1, "on a second read");

    // Stream with llr_ready high
    need_beats(600);
    sense_on = 1;
    ticks(600);
    sense_on = 0;
    drain();
    if (full_edges == 0) fail("no full edge seen");
    expect_flag(1, "after streaming with llr_ready high");

    // Write every other register
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_LOCK, 32'h0);
    reg_write(ADDR_INVALIDATE, 32'h8000_0000);
    reg_write(ADDR_DROPPED, 32'hFFFFFFFF);
    reg_write(ADDR_MALFORMED, 32'hFFFFFFFF);
    reg_write(ADDR_UNMAPPED, 32'hFFFFFFFF);
    reg_write(8'h14, random_word());
    reg_read(ADDR_CONTROL, data);
    expect_flag(1, "after writes to every other register");
  endtask

  task automatic test_clear_write();
    bit [31:0] values [4];
    values = '{32'h0, 32'hFFFFFFFF, 32'h0000_2000, random_word()};
    note("clear_write: any write to STATUS clears STORE_FULL, whatever its data");
    foreach (values[index]) begin
      fill_store(2);
      expect_flag(1, "after the store filled");
      reg_write(ADDR_STATUS, values[index]);
      expect_flag(0, $sformatf("after a write of %08h to STATUS", values[index]));
    end
    expect_flag(0, "on a second read");
  endtask

  // The flag is cleared before each case, and the store is full at one edge
  // placed against the edge that performs the access
  bit access_done = 0;
  bit [31:0] access_data = 0;

  task automatic timed_access(bit write, int offset, output bit [31:0] read_data);
    bit acked;
    longint target;
    int waited = 0;
    prefill(STORE_PLACES - 1);
    access_done = 0;
    perform_edge = -1;
    fork
      begin
        bit [31:0] data;
        bit done;
        reg_begin(write, ADDR_STATUS, write ? random_word() : 32'h0);
        reg_end(data, done);
        if (!done) fail("STATUS access abandoned");
        access_data = data;
        access_done = 1;
      end
    join_none
    while (perform_edge < 0) begin
      tick();
      if (++waited > 100) fail("no request reached the core side");
    end
    target = perform_edge + offset;
    claim_at(target);
    note($sformatf("STATUS %0s performed at edge %0d, store full at edge %0d", write ? "write" : "read", perform_edge,
                   target));
    while (!access_done) tick();
    read_data = access_data;
    drain();
  endtask

  task automatic test_set_clear_edge();
    bit [31:0] unused;
    note("set_clear_edge: a full store at the edge of a clearing write leaves STORE_FULL at 1");
    for (int offset = -1; offset <= 1; offset++) begin
      clear_flag("before the case");
      timed_access(1, offset, unused);
      expect_flag(offset >= 0, $sformatf("with the store full %0d edges after the write's edge", offset));
      flag_may = offset >= 0 ? MAY_1 : MAY_0;
    end
  endtask

  task automatic test_read_set_edge();
    bit [31:0] status;
    note("read_set_edge: a read at the edge at which STORE_FULL sets returns either value");
    for (int offset = -1; offset <= 1; offset++) begin
      clear_flag("before the case");
      timed_access(0, offset, status);
      if (offset < 0 && !status[FLAG]) fail($sformatf("STATUS %08h: read after the setting edge returns 0", status));
      if (offset > 0 && status[FLAG]) fail($sformatf("STATUS %08h: read before the setting edge returns 1", status));
      checks++;
      note($sformatf("read with the store full %0d edges after the read's edge returns STORE_FULL %0d", offset,
                     status[FLAG]));
      expect_flag(1, "on the next read");
    end
  endtask

  task automatic test_core_reset();
    note("core_reset: rst_n clears STORE_FULL");
    fill_store(2);
    expect_flag(1, "before the core reset");
    @(posedge clk);
    #(0.3 * period_ns);
    pulse_core_reset(4 * period_ns);
    wait_core_open();
    expect_flag(0, "after the core reset");
    fill_store(2);
    expect_flag(1, "after the store filled again");
  endtask

  task automatic test_reg_reset();
    note("reg_reset: reg_rst_n alone keeps STORE_FULL");
    fill_store(2);
    expect_flag(1, "before the register port reset");
    @(posedge reg_clk);
    #1.5;
    reg_rst_n = 0;
    #(12.0);
    reg_rst_n = 1;
    wait_reg_open();
    expect_flag(1, "after the register port reset");
    clear_flag("after a clearing write");
    @(posedge reg_clk);
    #1.5;
    reg_rst_n = 0;
    #(12.0);
    reg_rst_n = 1;
    wait_reg_open();
    expect_flag(0, "after a second register port reset");
  endtask

  // Register port reset at each phase of a STATUS write
  // The core side performs the write when the first reg_clk edge that samples
  // reg_req high comes no later than the first that samples reg_rst_n low,
  // even if reg_ack never rises.
  task automatic test_reg_reset_write();
    int performed_count = 0;
    int unacknowledged = 0;
    note("reg_reset_write: a register port reset at each phase of a STATUS write");
    for (int phase = -1; phase <= 9; phase++) begin
      bit acked = 0;
      bit performed;
      bit [31:0] unused;
      fill_store(2);
      expect_flag(1, "before the write");

      // Raise reg_req 5 ns and drop reg_rst_n 6 + 4 * phase ns after an edge
      @(posedge reg_clk);
      fork
        begin
          #5.0;
          raise_request(1, ADDR_STATUS, random_word());
          reg_end(unused, acked);
        end
        begin
          #(6.0 + 4.0 * phase);
          reg_rst_n = 0;
          #(10.0);
          reg_rst_n = 1;
        end
      join
      wait_reg_open();
      performed = reg_first_low >= request_edge;
      if (performed) performed_count++;
      if (performed && !acked) unacknowledged++;
      note($sformatf("reset sampled %0d edges after the request: write %0s, %0s", reg_first_low - request_edge,
                     performed ? "performed" : "not performed", acked ? "acknowledged" : "not acknowledged"));
      expect_flag(!performed, performed ? "after the performed write" : "after the write that was not performed");
      flag_may = performed ? MAY_0 : MAY_1;
    end
    if (performed_count == 0 || performed_count == 11) fail("the reset placements do not split the write");
    if (unacknowledged == 0) fail("no placement cut the acknowledge of a performed write");
    note($sformatf("%0d writes performed, %0d of them never acknowledged", performed_count, unacknowledged));
  endtask

  // Core reset at each phase of a STATUS write
  // A write whose edge falls at edge 4 of the reset or later is performed
  // after the reset and acknowledged once.
  task automatic test_core_reset_write();
    int late = 0;
    note("core_reset_write: a core reset at each phase of a STATUS write");
    for (int phase = 0; phase <= 8; phase++) begin
      bit acked = 0;
      bit after_reset;
      longint write_edge;
      bit [31:0] unused;
      int rises;
      fill_store(2);
      expect_flag(1, "before the write");
      rises = ack_rises;
      @(posedge reg_clk);
      fork
        begin
          #5.0;
          raise_request(1, ADDR_STATUS, random_word());
          reg_end(unused, acked);
        end
        begin
          #(6.0 + 4.0 * phase + 0.1 * (phase % 7));
          pulse_core_reset(4 * period_ns);
        end
      join
      write_edge = perform_edge;
      wait_core_open();
      if (!acked) fail("write not acknowledged after the core reset");
      if (ack_rises != rises + 1) fail($sformatf("reg_ack rose %0d times for one write", ack_rises - rises));
      after_reset = write_edge >= core_first_low + 3;
      if (after_reset) late++;
      note($sformatf("core reset %0d reg_clk periods into the write, write %0s the reset, acknowledged once", phase,
                     after_reset ? "performed after" : "performed before"));
      expect_flag(0, "after the write and the core reset");
    end
    if (late == 0 || late == 9) fail("the reset placements do not split the write");
    note($sformatf("%0d of 9 writes performed after the core reset", late));
    fill_store(2);
    expect_flag(1, "after the store filled again");
    ticks(100);
    expect_flag(1, "on a later read");
  endtask

  task automatic test_one_edge();
    int full_before;
    note("one_edge: a store full at exactly one edge sets STORE_FULL");
    expect_flag(0, "before the case");
    prefill(STORE_PLACES - 1);
    full_before = full_edges;
    claim_at(core_edge + 6);
    drain();
    if (full_edges != full_before + 1) fail($sformatf("store full at %0d edges, expected 1", full_edges - full_before));
    note($sformatf("store full at edge %0d alone", last_full_edge));
    expect_flag(1, "after one full edge");
  endtask

  // Drop llr_ready two edges before the last beat of a burst
  // In the accept, accept, accept, idle pattern any 12 edges accept 9 beats,
  // so the last beat of the burst takes the ninth place without waiting.
  task automatic test_burst_end();
    longint idle;
    longint last;
    int waits_before;
    int waited = 0;
    note("burst_end: the store fills after the last beat of a burst, with no sense beat waiting");
    expect_flag(0, "before the burst");
    need_beats(300);
    manual = 0;
    llr_on = 1;
    sense_on = 1;
    ticks(120);

    // Find an idle slot of the gearbox
    manual = 1;
    sense_valid = 1;
    llr_ready = 1;
    while (sense_ready) begin
      tick();
      if (++waited > 20) fail("no idle slot in the sense stream");
    end
    sense_valid = 0;
    idle = core_edge + 1;
    tick();

    // Offer the next group of three with llr_ready low from its first edge
    waits_before = waits;
    llr_ready = 0;
    sense_valid = 1;
    ticks(3);
    sense_valid = 0;
    last = idle + 3;
    if (last_accept_edge != last || waits != waits_before)
      fail($sformatf("burst beats waited: last accept at edge %0d, expected %0d, %0d waits", last_accept_edge, last,
                     waits - waits_before));
    tick();
    if (first_full_edge != last + 1)
      fail($sformatf("first full edge %0d, expected %0d after the burst's last beat at %0d", first_full_edge, last + 1,
                     last));
    note($sformatf("burst ended at edge %0d with no beat waiting, llr_ready low from edge %0d, store full from edge %0d",
                   last, idle + 1, first_full_edge));
    ticks(10);
    drain();
    expect_flag(1, "after the store filled behind the burst");
  endtask

  bit workload_done = 0;
  bit reader_done = 0;
  int workload_reads = 0;

  task automatic test_workload();
    int waited = 0;
    note("workload: three back-to-back slices with llr_ready high, STATUS read while they stream");
    expect_flag(0, "before the workload");
    manual = 0;
    llr_on = 1;
    requests_owed = 3;
    sense_on = 1;
    workload_done = 0;
    reader_done = 0;
    fork
      begin
        bit [31:0] status;
        while (!workload_done) begin
          reg_read(ADDR_STATUS, status);
          if (status[FLAG]) fail($sformatf("STATUS %08h while the workload streams: STORE_FULL is 1", status));
          workload_reads++;
        end
        reader_done = 1;
      end
    join_none
    while (sense_total < 3 * BEATS || outstanding > 0) begin
      tick();
      if (++waited > 3 * 2731 + 500) fail($sformatf("workload hangs after %0d beats", sense_total));
    end
    workload_done = 1;
    sense_on = 0;
    while (!reader_done) tick();
    if (full_edges != 0) fail($sformatf("store full at %0d edges with llr_ready high", full_edges));
    if (outstanding_max > STORE_PLACES - 1)
      fail($sformatf("%0d places claimed with llr_ready high", outstanding_max));
    note($sformatf("%0d beats in %0d edges, at most %0d places claimed, %0d STATUS reads", sense_total, waited,
                   outstanding_max, workload_reads));
    checks += workload_reads;
    expect_flag(0, "after the workload");
  endtask

  // Main sequence
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = (period_ps / 5) / 1000.0;
    test_ns = (2 * (period_ps / 5)) / 1000.0;

    // Keep every reg_clk edge half a picosecond off the clk grid
    reg_phase_ns = ((seed * 1559) % 4000) / 1000.0 + 0.0005;
    random_state = 64'(seed) * 64'h2545F4914F6CDD1D;
    note($sformatf("test %s, clk period %0.3f ns, reg_clk 4.000 ns, phase %0.4f ns", test_name, period_ns,
                   reg_phase_ns));

    fork
      run_core_clock();
      run_reg_clock();
      drive_ports();
      begin
        #(200_000.0);
        fail("watchdog: the run took longer than 200 us");
      end
    join_none

    // Power-up: both resets for six reg_clk periods
    #(24.0);
    rst_n = 1;
    reg_rst_n = 1;
    wait_core_open();
    wait_reg_open();
    reg_read(ADDR_ID, access_data);
    if (access_data != ID_VALUE) fail($sformatf("ID reads %08h", access_data));
    write_parameter_set();

    case (test_name)
      "set_hold": test_set_hold();
      "clear_write": test_clear_write();
      "set_clear_edge": test_set_clear_edge();
      "read_set_edge": test_read_set_edge();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reg_reset_write": test_reg_reset_write();
      "core_reset_write": test_core_reset_write();
      "one_edge": test_one_edge();
      "burst_end": test_burst_end();
      "workload": test_workload();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!finished) begin
      note($sformatf("%s: %0d checks passed", test_name, checks));
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
