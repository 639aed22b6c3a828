// Scan chain flush testbench

`timescale 1ns/1ps

module raker_ice_scan_tb;

  localparam int CHAINS = 8;

  // Ports
  logic tester_clk = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  wire req_ready;
  wire sense_ready;
  wire llr_valid;
  wire llr_last;
  wire [95:0] llr_data;
  wire fill_ready;
  wire fill_req_valid;
  wire [27:0] fill_req_tag;
  wire [2:0] fill_req_planes;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Hold shift mode with both clocks on the tester clock
  raker_ice dut (
    .clk(tester_clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(64'd0),
    .sense_valid(1'b0),
    .sense_ready(sense_ready),
    .sense_data(48'd0),
    .llr_valid(llr_valid),
    .llr_ready(1'b0),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_last(1'b0),
    .fill_plane(2'd0),
    .fill_tag(28'd0),
    .fill_data(64'd0),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(1'b0),
    .fill_req_tag(fill_req_tag),
    .fill_req_planes(fill_req_planes),
    .reg_clk(tester_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester clock, 100 MHz
  always #5 tester_clk = ~tester_clk;

  // Run settings
  int scan_flops = 0;
  int seed = 1;
  int planned [CHAINS];

  // Chain results
  int length [CHAINS];
  logic idle [CHAINS];
  bit stable [CHAINS];
  bit clean_marker [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit passed [CHAINS];

  // Shift one bit into every chain
  // scan_out is sampled and scan_in driven at the falling edge, so a bit
  // driven at step k comes out at step k + length.
  task automatic shift(input logic [7:0] value, output logic [7:0] observed);
    @(negedge tester_clk);
    observed = scan_out;
    scan_in = value;
  endtask

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  logic [7:0] observed;
  logic [7:0] last;
  int longest;
  int flush_steps;
  int pattern_bits;
  int total;
  int good;
  logic [31:0] state [CHAINS];
  logic pattern [CHAINS][];
  logic expected;

  initial begin
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      planned[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), planned[chain]));
    end
    if (scan_flops <= 0) begin
      $display("scan flush: FAIL");
      $fatal(1, "no +scan_flops count given");
    end
    flush_steps = scan_flops + 16;
    $display("scan: %0d scan flops in the netlist, flushing %0d steps", scan_flops, flush_steps);

    // Flush zeros through every chain
    // Count a chain as settled only if its output holds over the last 64
    // steps, because a two-state simulator shows no unknown value.
    for (int chain = 0; chain < CHAINS; chain++) begin
      stable[chain] = 1;
    end
    for (int step = 0; step < flush_steps; step++) begin
      shift(8'h00, observed);
      if (step == flush_steps - 64) begin
        last = observed;
      end
      if (step > flush_steps - 64) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (observed[chain] !== last[chain] || (observed[chain] !== 1'b0 && observed[chain] !== 1'b1)) begin
            stable[chain] = 0;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      idle[chain] = last[chain];
      length[chain] = -1;
      clean_marker[chain] = 0;
      if (!stable[chain]) begin
        $display("scan: chain %0d: scan_out does not settle under a zero flush", chain);
      end
    end

    // Flush one marker bit and time it
    shift(8'hFF, observed);
    for (int step = 1; step <= flush_steps; step++) begin
      shift(8'h00, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (stable[chain] && length[chain] < 0 && observed[chain] !== idle[chain]) begin
          length[chain] = step;
          clean_marker[chain] = (observed[chain] === ~idle[chain]);
        end else if (length[chain] > 0 && step == length[chain] + 1 && observed[chain] !== idle[chain]) begin
          clean_marker[chain] = 0;
        end
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("scan: chain %0d: marker not seen within %0d steps", chain, flush_steps);
      end else begin
        $display("scan: chain %0d: marker after %0d steps", chain, length[chain]);
        if (!clean_marker[chain]) begin
          $display("scan: chain %0d: marker is not a clean single bit", chain);
        end
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift a pseudo-random pattern of twice the longest chain
    pattern_bits = 2 * (longest > 0 ? longest : scan_flops) + 64;
    $display("scan: shifting %0d pseudo-random bits through every chain", pattern_bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + 32'h9E3779B9 * (seed * CHAINS + chain + 1);
      pattern[chain] = new[pattern_bits];
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        state[chain] = lfsr_step(state[chain]);
        pattern[chain][bit_index] = state[chain][0];
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    total = pattern_bits + (longest > 0 ? longest : 0) + 1;
    for (int step = 0; step < total; step++) begin
      logic [7:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = step < pattern_bits ? pattern[chain][step] : 1'b0;
      end
      shift(value, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && step >= length[chain] && step < length[chain] + pattern_bits) begin
          expected = pattern[chain][step - length[chain]] ^ idle[chain];
          if (observed[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = step - length[chain];
            end
          end
        end
      end
    end

    // Report every chain
    $display("scan: chain  length  polarity      flop parity  pattern         result");
    good = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      string parity;
      string outcome;
      passed[chain] = stable[chain] && length[chain] > 0 && clean_marker[chain] && errors[chain] == 0
                      && (planned[chain] == 0 || length[chain] == planned[chain]);
      if (planned[chain] != 0 && length[chain] != planned[chain]) begin
        $display("scan: chain %0d: %0d flops, planned %0d", chain, length[chain], planned[chain]);
      end
      polarity = !stable[chain] ? "unsettled" : length[chain] <= 0 ? "-" : idle[chain] ? "inverting" : "non-inverting";
      parity = length[chain] <= 0 ? "-" : length[chain] % 2 ? "odd" : "even";
      if (length[chain] <= 0) begin
        outcome = "not run";
      end else if (errors[chain] == 0) begin
        outcome = $sformatf("%0d bits ok", pattern_bits);
      end else begin
        outcome = $sformatf("%0d errors from bit %0d", errors[chain], first_error[chain]);
      end
      $display("scan: %5d  %6s  %-13s %-12s %-15s %s", chain,
               length[chain] > 0 ? $sformatf("%0d", length[chain]) : "broken",
               polarity, parity, outcome, passed[chain] ? "pass" : "FAIL");
      if (passed[chain]) begin
        good++;
        total += length[chain];
      end
    end

    // Check that the chains hold every scan flop
    $display("scan: %0d of %0d chains pass, %0d flops on passing chains, %0d scan flops in the netlist",
             good, CHAINS, total, scan_flops);
    if (good == CHAINS && total != scan_flops) begin
      if (total < scan_flops) begin
        $display("scan: chain lengths add up to %0d, so %0d scan flops are on no chain", total, scan_flops - total);
      end else begin
        $display("scan: chain lengths add up to %0d, more than the %0d scan flops", total, scan_flops);
      end
      good = -1;
    end
    if (good == CHAINS) begin
      $display("scan flush: PASS");
    end else begin
      $display("scan flush: FAIL");
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
