// Four-state reset testbench

`timescale 1ns/1ps

module raker_ice_xstate_tb;

  localparam int CYCLES = 1000;
  localparam int CONTROLS = 7;
  localparam int LAST = 3;
  localparam bit [31:0] ID_VALUE = 32'h524B4943;

  // Ports
  // Data buses stay unknown whenever the interface leaves them unqualified.
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic req_valid = 0;
  logic [63:0] req_data = 'x;
  wire req_ready;
  logic sense_valid = 0;
  logic [47:0] sense_data = 'x;
  wire sense_ready;
  wire llr_valid;
  wire llr_last;
  wire [95:0] llr_data;
  logic llr_ready = 1;
  logic fill_valid = 0;
  logic fill_last = 0;
  logic [1:0] fill_plane = 0;
  logic [27:0] fill_tag = 'x;
  logic [63:0] fill_data = 'x;
  wire fill_ready;
  wire fill_req_valid;
  wire [27:0] fill_req_tag;
  wire [2:0] fill_req_planes;
  logic fill_req_ready = 1;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 'x;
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

  // Clocks, 833 ps and 4 ns
  always begin
    #0.417 clk = 1;
    #0.416 clk = 0;
  end

  always #2 reg_clk = ~reg_clk;

  // Release both resets after 6 reg_clk periods
  // The release sits 100 ps after a reg_clk falling edge, clear of every edge
  // of either clock.
  initial begin
    #24.1;
    rst_n = 1;
    reg_rst_n = 1;
  end

  // Watch the control outputs at every falling edge of clk
  // llr_last belongs to the LLR beat and keeps the last beat's value, so it is
  // judged only while llr_valid is high.
  wire [CONTROLS-1:0] controls = {reg_ack, fill_req_valid, fill_ready, llr_last, llr_valid, sense_ready, req_ready};
  string names [CONTROLS] = '{"req_ready", "sense_ready", "llr_valid", "llr_last", "fill_ready", "fill_req_valid", "reg_ack"};
  int cycle = 0;
  int release_cycle = -1;
  int first_known [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int scan_first_known = -1;
  int scan_unknown = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (release_cycle < 0 && rst_n === 1'b1) begin
      release_cycle = cycle;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] === 1'b0 || controls[index] === 1'b1) begin
        if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end else if (release_cycle >= 0 && (index != LAST || llr_valid === 1'b1)) begin
        unknown[index]++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          $display("xstate: %s is %b at cycle %0d", names[index], controls[index], cycle);
        end
      end
    end
    if (^scan_out !== 1'bx) begin
      if (scan_first_known < 0) begin
        scan_first_known = cycle;
      end
    end else if (release_cycle >= 0) begin
      scan_unknown++;
    end
  end

  // Stimulus
  logic read_ok = 0;
  logic stream_ok = 0;
  logic request_ok = 0;
  logic [27:0] tag = 28'hABCDE53;
  int llr_beats = 0;
  int last_unknown = 0;
  int waited;
  int sent;
  logic ok;
  logic [31:0] data;

  // Count LLR beats and check that llr_last is known on each
  always @(posedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      llr_beats <= llr_beats + 1;
      if (llr_last !== 1'b0 && llr_last !== 1'b1) begin
        last_unknown <= last_unknown + 1;
      end
    end
  end

  // Access a register with the four-phase handshake
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] read_data, output logic done);
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = write ? value : 'x;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    done = (reg_ack === 1'b1);
    read_data = reg_rdata;
    reg_req = 0;
    reg_we = 0;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    done = done && (reg_ack === 1'b0);
  endtask

  // Send one request word
  task automatic send_request(input logic [63:0] word, output logic done);
    @(negedge clk);
    waited = 0;
    while (req_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    done = (req_ready === 1'b1);
    if (done) begin
      req_valid = 1;
      req_data = word;
      @(negedge clk);
      req_valid = 0;
      req_data = 'x;
    end
  endtask

  initial begin
    wait (rst_n === 1'b1);
    $display("xstate: resets released at %0.1f ns, cycle %0d", $realtime, cycle);
    repeat (8) @(negedge reg_clk);

    // Read ID
    register_access(0, 8'h00, 0, data, ok);
    if (!ok) begin
      $display("xstate: the ID read was not acknowledged");
    end else if (data !== ID_VALUE) begin
      $display("xstate: ID reads %h, expected %h", data, ID_VALUE);
    end else begin
      $display("xstate: ID reads %h at cycle %0d", data, cycle);
      read_ok = 1;
    end

    // Write parameter set 0
    stream_ok = 1;
    for (int word = 0; word < 13; word++) begin
      register_access(1, 8'h10 + word, 32'h0, data, ok);
      stream_ok = stream_ok && ok;
    end
    $display("xstate: wrote parameter set 0 by cycle %0d", cycle);

    // Stream 16 beats of a slice without neighbor data
    send_request({9'd0, 1'b0, 2'd0, 28'd0, 24'h000001}, ok);
    stream_ok = stream_ok && ok;
    // sense_ready changes only just after a rising edge, so its value at the
    // falling edge is the one the next rising edge sees.
    sent = 0;
    waited = 0;
    while (sent < 16 && waited < 200) begin
      sense_valid = 1;
      sense_data = {8{6'(sent)}};
      ok = (sense_ready === 1'b1);
      @(negedge clk);
      if (ok) begin
        sent++;
      end
      waited++;
    end
    sense_valid = 0;
    sense_data = 'x;
    repeat (20) @(negedge clk);
    if (!stream_ok || llr_beats != 16 || last_unknown != 0) begin
      $display("xstate: slice sent %0d sense beats, got %0d LLR beats, %0d with llr_last unknown",
               sent, llr_beats, last_unknown);
      stream_ok = 0;
    end else begin
      $display("xstate: 16 sense beats gave 16 LLR beats by cycle %0d", cycle);
    end

    // Send one request that misses the cache
    // The tag is {neighbor, slice}, at bits 47:24 and 51:48 of the word.
    send_request({9'd0, 1'b1, 2'd0, tag[3:0], tag[27:4], 24'h000002}, ok);
    waited = 0;
    while (ok && fill_req_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!ok || fill_req_valid !== 1'b1) begin
      $display("xstate: no fill request for the missing tag");
    end else if (fill_req_tag !== tag || fill_req_planes !== 3'b111) begin
      $display("xstate: fill request for tag %h planes %b, expected %h 111", fill_req_tag, fill_req_planes, tag);
    end else begin
      $display("xstate: fill request for tag %h planes %b at cycle %0d", fill_req_tag, fill_req_planes, cycle);
      request_ok = 1;
    end
  end

  // Report
  initial begin
    bit passed;
    string known;
    string from;
    wait (cycle == CYCLES);
    @(negedge clk);
    passed = read_ok && stream_ok && request_ok;
    $display("xstate: output          first known  unknown after release");
    for (int index = 0; index < CONTROLS; index++) begin
      known = "never";
      if (first_known[index] >= 0) begin
        known = $sformatf("%0d", first_known[index]);
      end
      from = "";
      if (first_unknown[index] >= 0) begin
        from = $sformatf(" from cycle %0d", first_unknown[index]);
      end
      if (index == LAST) begin
        from = {from, " (with llr_valid high)"};
      end
      $display("xstate: %-15s %11s  %0d%s", names[index], known, unknown[index], from);
      if (first_known[index] < 0 || unknown[index] != 0) begin
        passed = 0;
      end
    end
    known = "never";
    if (scan_first_known >= 0) begin
      known = $sformatf("%0d", scan_first_known);
    end
    $display("xstate: %-15s %11s  %0d (not judged)", "scan_out", known, scan_unknown);
    $display("xstate: reset released at cycle %0d, %0d cycles watched", release_cycle, CYCLES);
    $display("xstate: ID read %0s, slice stream %0s, cache miss %0s", read_ok ? "ok" : "failed",
             stream_ok ? "ok" : "failed", request_ok ? "ok" : "failed");
    if (passed) begin
      $display("xstate: PASS");
    end else begin
      $display("xstate: FAIL");
    end
    $finish;
  end

endmodule
