// Raker-ICE probe testbench

`timescale 1ns/100fs

module raker_ice_probe_tb;

  localparam int LANES = 6;
  localparam int BEATS = 2048;
  localparam int WORDS = 256;
  localparam int MACROS = 12;
  localparam int GATES = 67;
  localparam int SLICES = 7;
  localparam int REQUEST_LIMIT = 64;
  localparam int REPORT_LIMIT = 12;
  localparam longint WATCHDOG_CYCLES = 80000;
  localparam bit [31:0] ID_VALUE = 32'h524B4943;
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_LOCK = 8'h02;
  localparam bit [7:0] ADDR_STATUS = 8'h04;

  localparam int CLOCK_GATES = 0;
  localparam int RESETS = 1;
  localparam int SRAM_READS = 2;
  localparam int STIMULUS = 3;
  localparam int LATE_LOCK = 4;
  localparam int RETIMED_REGISTERS = 5;
  localparam int PROBES = 6;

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
  logic llr_ready = 1;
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

  // Clocks, 833 ps and 4 ns
  // reg_clk runs half a picosecond off the clk grid, so no edge of one clock
  // meets an edge of the other or a driver step.
  always begin
    #0.417 clk = 1;
    #0.416 clk = 0;
  end

  initial begin
    #1.0005;
    forever #2 reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Failures by probe
  string probe_names [PROBES] = '{"clock gates", "resets", "sram reads", "stimulus", "late lock",
                                  "retimed registers"};
  int failures [PROBES] = '{0, 0, 0, 0, 0, 0};

  function automatic void fail(int probe, string message);
    failures[probe]++;
    if (failures[probe] <= REPORT_LIMIT) begin
      $display("%s: FAIL %s", probe_names[probe], message);
    end
  endfunction

  // Reset model of the specification
  // Each domain keeps its pin as sampled at its last three edges, newest in
  // bit 1. At edge n the port reset is active unless the pin was high at edges
  // n - 2 and n - 3, and the logic reset is active unless it was high at edge
  // n - 3. Index 0 is the clk domain and index 1 the reg_clk domain.
  string pin_names [2] = '{"rst_n", "reg_rst_n"};
  bit [3:1] samples [2] = '{3'b000, 3'b000};
  int edges [2] = '{0, 0};
  bit level [2] = '{0, 0};
  int count [2] = '{0, 0};
  bit fell [2] = '{0, 0};
  bit low_both [2] = '{1, 1};
  bit both [2] = '{1, 1};
  int assertions [2] = '{0, 0};
  int releases [2] = '{0, 0};
  bit event_failed [2] = '{0, 0};
  bit [7:0] reported [2] = '{8'd0, 8'd0};
  bit port_last [2] = '{1, 1};
  bit logic_last [2] = '{1, 1};
  int releases_judged [2][2];
  int assertions_judged [2][2];
  int output_checks [2] = '{0, 0};
  longint core_reset_edge = -10;

  // Reset inputs of the registers behind the ports
  wire [2:0] core_port_nets = {dut.u_egress.port_rst_n, dut.u_cache.port_rst_n, dut.u_scheduler.port_rst_n};
  wire [4:0] core_logic_nets = {dut.u_regs.rst_n, dut.u_egress.rst_n, dut.u_cache.rst_n, dut.u_ingress.rst_n,
                                dut.u_scheduler.rst_n};
  wire reg_port_net = dut.u_regs.reg_port_rst_n;
  wire reg_logic_net = dut.u_regs.reg_logic_rst_n;
  string core_port_names [3] = '{"req_ready and sense_ready registers (u_scheduler.port_rst_n)",
                                 "fill_ready and fill_req_valid registers (u_cache.port_rst_n)",
                                 "llr_valid and llr_last registers (u_egress.port_rst_n)"};
  string core_logic_names [5] = '{"scheduler logic (u_scheduler.rst_n)", "ingress logic (u_ingress.rst_n)",
                                  "cache logic (u_cache.rst_n)", "egress logic (u_egress.rst_n)",
                                  "register core side (u_regs.rst_n)"};

  function automatic string event_text(int domain);
    string kind;
    string other;
    if (level[domain]) begin
      kind = $sformatf("release %0d", releases[domain]);
    end else begin
      kind = $sformatf("assertion %0d", assertions[domain]);
    end
    if (both[domain]) begin
      other = "with both resets";
    end else begin
      other = "alone";
    end
    return $sformatf("%s %s (%s)", pin_names[domain], kind, other);
  endfunction

  // Compare one reset input with the model
  function automatic void judge_reset(int domain, int net, logic value, bit active, bit port, string what);
    string text;
    if (value !== !active) begin
      event_failed[domain] = 1;
      if (!reported[domain][net]) begin
        reported[domain][net] = 1;
        if (level[domain] && value === 1'b1) begin
          text = $sformatf("%s leave reset at edge %0d, specification edge 4", what, count[domain]);
        end else if (level[domain]) begin
          text = $sformatf("%s still in reset at edge %0d, specification releases them at edge 4", what, count[domain]);
        end else if (value !== 1'b1) begin
          text = $sformatf("%s enter reset at edge %0d, specification edge %0d", what, count[domain], port ? 3 : 4);
        end else begin
          text = $sformatf("%s out of reset at edge %0d, specification resets them from edge %0d", what,
                           count[domain], port ? 3 : 4);
        end
        fail(RESETS, $sformatf("%s: %s (Clocks and resets)", event_text(domain), text));
      end
    end
  endfunction

  // Step the model of one domain at one edge
  function automatic void reset_edge(int domain, logic pin, logic other);
    if (pin !== level[domain]) begin
      level[domain] = pin;
      count[domain] = 1;
      event_failed[domain] = 0;
      reported[domain] = 0;
      if (pin) begin
        releases[domain]++;
        both[domain] = low_both[domain];
      end else begin
        assertions[domain]++;
        fell[domain] = 1;
        low_both[domain] = 0;
      end
    end else begin
      count[domain]++;
    end
    if (!pin && !other) begin
      low_both[domain] = 1;
    end
    if (!pin) begin
      both[domain] = low_both[domain];
    end
    port_last[domain] = !(samples[domain][2] & samples[domain][3]);
    logic_last[domain] = !samples[domain][3];
    edges[domain]++;
    samples[domain] = {samples[domain][2:1], pin};
  endfunction

  // Count a judged event at its fourth edge
  function automatic void close_reset_event(int domain);
    if (edges[domain] >= 4 && count[domain] == 4 && !event_failed[domain]) begin
      if (level[domain]) begin
        releases_judged[domain][both[domain]]++;
        $display("resets: %s: port registers left reset at edge 4, logic at edge 4", event_text(domain));
      end else if (fell[domain]) begin
        assertions_judged[domain][both[domain]]++;
        $display("resets: %s: port registers reset from edge 3, logic from edge 4", event_text(domain));
      end
    end
  endfunction

  always @(posedge clk) begin
    reset_edge(0, rst_n, reg_rst_n);
    if (edges[0] >= 4) begin
      for (int net = 0; net < 3; net++) begin
        judge_reset(0, net, core_port_nets[net], port_last[0], 1, core_port_names[net]);
      end
      for (int net = 0; net < 5; net++) begin
        judge_reset(0, 3 + net, core_logic_nets[net], logic_last[0], 0, core_logic_names[net]);
      end
      close_reset_event(0);
    end
    if (port_last[0] || logic_last[0]) begin
      core_reset_edge = cycle;
    end
  end

  always @(posedge reg_clk) begin
    reset_edge(1, reg_rst_n, rst_n);
    if (edges[1] >= 4) begin
      judge_reset(1, 0, reg_port_net, port_last[1], 1, "request and reg_ack registers (u_regs.reg_port_rst_n)");
      judge_reset(1, 1, reg_logic_net, logic_last[1], 0, "register port logic (u_regs.reg_logic_rst_n)");
      close_reset_event(1);
    end
  end

  // Check the handshake outputs just after each edge
  always @(negedge clk) begin
    if (edges[0] >= 4) begin
      if (port_last[0]) begin
        output_checks[0]++;
        if ({req_ready, sense_ready, llr_valid, fill_ready, fill_req_valid} !== 5'b00000) begin
          fail(RESETS, $sformatf("%s: ready and valid outputs %b just after edge %0d, specification all low (interface, Resets)",
                                 event_text(0), {req_ready, sense_ready, llr_valid, fill_ready, fill_req_valid}, count[0]));
        end
      end else if (fill_ready !== 1'b1) begin
        fail(RESETS, $sformatf("%s: fill_ready is %b just after edge %0d with the core out of reset (interface, Cache and fill port)",
                               event_text(0), fill_ready, count[0]));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (edges[1] >= 4 && port_last[1]) begin
      output_checks[1]++;
      if (reg_ack !== 1'b0) begin
        fail(RESETS, $sformatf("%s: reg_ack is %b just after edge %0d, specification low (interface, Resets)",
                               event_text(1), reg_ack, count[1]));
      end
    end
  end

  // Port transfers, sampled at each edge
  longint sense_edge = -10;
  longint request_edge = -10;
  bit request_flag = 0;
  bit [1:0] fill_takes = 0;
  bit request_valid_before = 0;
  bit request_ready_before = 0;
  int llr_beats = 0;
  int fill_beats = 0;
  bit [27:0] fill_tags [REQUEST_LIMIT];
  bit [2:0] fill_planes [REQUEST_LIMIT];
  int fill_requests = 0;

  always @(posedge clk) begin
    fill_takes = {fill_takes[0], fill_valid === 1'b1 && fill_ready === 1'b1};
    if (fill_takes[0]) begin
      fill_beats++;
    end
    if (sense_valid === 1'b1 && sense_ready === 1'b1) begin
      sense_edge = cycle;
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      request_edge = cycle;
      request_flag = req_data[54];
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      llr_beats++;
    end
    if (fill_req_valid === 1'b1 && fill_req_ready === 1'b1 && fill_requests < REQUEST_LIMIT) begin
      fill_tags[fill_requests] = fill_req_tag;
      fill_planes[fill_requests] = fill_req_planes;
      fill_requests++;
    end
    request_valid_before = fill_req_valid === 1'b1;
    request_ready_before = fill_req_ready === 1'b1;
  end

  // Clock gate probe
  // Gates 0 to 35 are the lane stages (6 a lane), 36 to 47 the plane buffer
  // halves (2 a lane), then the fill port, write data and fill request
  // registers, the four tag registers of the cache and, from 55, the twelve
  // macro clocks (plane p and entry e at 55 + 4p + e).
  bit gates_armed = 0;
  int gate_active [GATES];
  int gate_idle [GATES];
  int gate_spurious [GATES];
  int gate_missing [GATES];
  longint gate_first [GATES];
  bit [3:0] even_reads = 0;
  bit [3:0] odd_reads = 0;

  function automatic string gate_name(int gate);
    if (gate < 36) return $sformatf("lane %0d stage %0d", gate / 6, gate % 6 + 1);
    if (gate < 48 && gate % 2 == 0) return $sformatf("lane %0d plane buffer even half", (gate - 36) / 2);
    if (gate < 48) return $sformatf("lane %0d plane buffer odd half", (gate - 36) / 2);
    if (gate == 48) return "cache fill port register";
    if (gate == 49) return "cache write data register";
    if (gate == 50) return "cache fill request register";
    if (gate < 55) return $sformatf("cache tag register of entry %0d", gate - 51);
    return $sformatf("plane %0d entry %0d macro clock", (gate - 55) / 4, (gate - 55) % 4);
  endfunction

  function automatic string gate_rule(int gate);
    if (gate < 36) return "each stage's registers sit behind a clock gate enabled by its valid bit, so the gate opens only for a lane cycle part entering the stage (Pipeline)";
    if (gate < 48) return "a plane buffer half captures only on its read strobe, one edge after a macro read of its word parity (Cache reads)";
    if (gate == 48) return "the fill port register is clocked only at a fill beat transfer (Clock gating and scan)";
    if (gate == 49) return "the write data register is clocked only in the cycle after a fill beat (Cache state)";
    if (gate == 50) return "the fill request register is clocked only when a fill request is loaded (Clock gating and scan)";
    if (gate < 55) return "a tag register is clocked only when a flag request leaves the request port register (Scheduler and admission)";
    return "a macro's clock rises exactly at its accesses, one edge after a read of its entry and two edges after a fill beat written to its plane and entry (Macro clock gates, Cache reads, Cache state)";
  endfunction

  // Count one gated clock at one edge
  // An exact gate must rise at every expected edge, the others only may.
  function automatic void judge_gate(int gate, bit rose, bit expected, bit exact);
    if (rose && !expected) begin
      if (gate_spurious[gate] == 0) begin
        gate_first[gate] = cycle - 1;
        $display("clock gates: %s gated clock rose at cycle %0d with the unit idle", gate_name(gate), cycle - 1);
      end
      gate_spurious[gate]++;
    end else if (!rose && expected && exact) begin
      if (gate_missing[gate] == 0) begin
        $display("clock gates: %s gated clock missed cycle %0d", gate_name(gate), cycle - 1);
      end
      gate_missing[gate]++;
    end else if (rose) begin
      gate_active[gate]++;
    end else if (!expected) begin
      gate_idle[gate]++;
    end
  endfunction

  // Arm once the core logic reset has cleared the valid bits
  always @(negedge clk) begin
    if (!gates_armed && edges[0] >= 4 && logic_last[0]) begin
      gates_armed = 1;
      $display("clock gates: armed at cycle %0d", cycle - 1);
    end
    even_reads[cycle % 4] = 0;
    odd_reads[cycle % 4] = 0;
  end

  // Lane stages and plane buffer halves
  for (genvar i = 0; i < LANES; i++) begin : g_lane_probe
    wire [6:1] stage_clk = dut.g_lane[i].u_lane.stage_clk;
    wire issue = dut.g_lane[i].u_lane.lane_issue;
    wire even_clk = dut.g_lane[i].u_lane.even_clk;
    wire odd_clk = dut.g_lane[i].u_lane.odd_clk;
    logic [6:1] rose = 0;
    logic [6:1] expected = 0;
    logic [5:0] history = 0;
    logic [1:0] half_rose = 0;

    for (genvar s = 1; s <= 6; s++) begin : g_stage
      always @(posedge stage_clk[s]) begin
        rose[s] = 1'b1;
      end
    end

    always @(posedge even_clk) begin
      half_rose[0] = 1'b1;
    end

    always @(posedge odd_clk) begin
      half_rose[1] = 1'b1;
    end

    // Judge the last edge, then predict the next one
    // A part issued at edge n enters stage s at edge n + s - 1. The logic
    // reset clears every part in flight.
    always @(negedge clk) begin
      if (gates_armed) begin
        for (int s = 1; s <= 6; s++) begin
          judge_gate(6 * i + s - 1, rose[s], expected[s], 1);
        end
        if (core_reset_edge >= cycle - 2) begin
          judge_gate(36 + 2 * i, half_rose[0], 1'b1, 0);
          judge_gate(37 + 2 * i, half_rose[1], 1'b1, 0);
        end else begin
          judge_gate(36 + 2 * i, half_rose[0], even_reads[(cycle + 2) % 4], 1);
          judge_gate(37 + 2 * i, half_rose[1], odd_reads[(cycle + 2) % 4], 1);
        end
      end
      rose = 0;
      half_rose = 0;
      history = {history[4:0], issue === 1'b1};
      if (logic_last[0]) begin
        history[5:1] = 0;
      end
      expected = history;
    end
  end

  // Cache registers
  logic in_rose = 0;
  logic write_rose = 0;
  logic request_rose = 0;
  logic [3:0] tag_rose = 0;
  bit request_held = 0;

  always @(posedge dut.u_cache.in_clk) begin
    in_rose = 1'b1;
  end

  always @(posedge dut.u_cache.write_clk) begin
    write_rose = 1'b1;
  end

  always @(posedge dut.u_cache.request_clk) begin
    request_rose = 1'b1;
  end

  for (genvar e = 0; e < 4; e++) begin : g_tag_probe
    always @(posedge dut.u_cache.g_state[e].tag_clk) begin
      tag_rose[e] = 1'b1;
    end
  end

  // Judge the cache gates against the ports
  // The fill request and tag registers may load at an edge of the port reset
  // while their outputs are held low, so those edges are left out.
  always @(negedge clk) begin
    bit in_reset;
    bit loaded;
    in_reset = core_reset_edge == cycle - 1;
    if (gates_armed) begin
      judge_gate(48, in_rose, fill_takes[0], 1);
      judge_gate(49, write_rose, fill_takes[1], 0);
      if (!in_reset) begin
        loaded = fill_req_valid === 1'b1 && (!request_valid_before || request_ready_before);
        judge_gate(50, request_rose, loaded, 1);
        for (int e = 0; e < 4; e++) begin
          judge_gate(51 + e, tag_rose[e], request_held && req_ready === 1'b1, 0);
        end
      end
    end
    if (req_ready === 1'b1) begin
      request_held = 0;
    end
    if (request_edge == cycle - 1) begin
      request_held = request_flag;
    end
    if (logic_last[0]) begin
      request_held = 0;
    end
    in_rose = 0;
    write_rose = 0;
    request_rose = 0;
    tag_rose = 0;
  end

  // Macro clocks
  // A read of entry e taken by the cache at edge n reaches the three macros of
  // entry e at edge n + 1. A fill beat taken at the port at edge n is in the
  // fill port register until edge n + 1 and is written at edge n + 2, if its
  // transfer writes and it is one of the transfer's first 256 beats. The fill
  // port does not name the entry that a transfer writes, so the bench keeps
  // the table from the cache's lookup port and entry_valid output: the entry
  // allocated for each tag, and the planes that earlier well-formed transfers
  // filled. It takes each transfer's write or drop decision at its first beat
  // from that table, as the cache does. The cache's logic reset clears the
  // enables, so an edge with it active predicts no access at the next one.
  // The enables are unknown until the first edge with that reset, so the edges
  // up to it are not judged.
  logic [MACROS-1:0] macro_rose = 0;
  bit [MACROS-1:0] macro_expected [4] = '{0, 0, 0, 0};
  bit macro_judged [4] = '{0, 0, 0, 0};
  bit macro_known = 0;
  int macro_read_accesses = 0;
  int macro_write_accesses = 0;
  bit [27:0] entry_tags [4] = '{0, 0, 0, 0};
  bit [2:0] planes_valid [4] = '{0, 0, 0, 0};
  bit beat_held = 0;
  bit [27:0] beat_tag = 0;
  bit [1:0] beat_plane = 0;
  bit beat_last = 0;
  bit transfer_active = 0;
  bit transfer_writes = 0;
  int transfer_entry = 0;
  bit [1:0] transfer_plane = 0;
  int transfer_count = 0;
  bit transfer_bad = 0;

  for (genvar p = 0; p < 3; p++) begin : g_macro_clock_plane
    for (genvar e = 0; e < 4; e++) begin : g_macro_clock_entry
      wire macro_clk = dut.u_cache.g_plane[p].g_entry[e].u_sram.u_macro.clk;

      always @(posedge macro_clk) begin
        macro_rose[4 * p + e] = 1'b1;
      end
    end
  end

  // Predict the accesses of the next edge, then step the table and transfer
  always @(posedge clk) begin
    bit core_on;
    bit [3:0] valid;
    bit [MACROS-1:0] access;
    bit first;
    bit writes;
    bit mismatch;
    bit done;
    bit matched;
    int target;
    int entry;
    int allocated;
    bit [1:0] plane;
    core_on = dut.u_cache.rst_n === 1'b1;
    for (int e = 0; e < 4; e++) begin
      valid[e] = dut.u_cache.entry_valid[e] === 1'b1;
    end
    access = 0;

    // Reads at the cache's read port
    if (core_on && dut.u_cache.read_valid === 1'b1 && ^dut.u_cache.read_entry !== 1'bx) begin
      for (int p = 0; p < 3; p++) begin
        access[4 * p + dut.u_cache.read_entry] = 1'b1;
      end
      if (macro_known) begin
        macro_read_accesses += 3;
      end
    end

    // Write of the beat in the fill port register
    // The first beat writes if a valid entry holds its tag and its plane is
    // missing. Beat w writes word w while w is at most 255.
    first = beat_held && !transfer_active;
    target = -1;
    if (first && beat_plane != 2'd3) begin
      for (int e = 0; e < 4; e++) begin
        if (valid[e] && entry_tags[e] == beat_tag && !planes_valid[e][beat_plane]) begin
          target = e;
        end
      end
    end
    writes = first ? target >= 0 : transfer_writes;
    entry = first ? (target >= 0 ? target : 0) : transfer_entry;
    plane = first ? beat_plane : transfer_plane;
    if (core_on && beat_held && writes && (first || transfer_count < WORDS) && plane != 2'd3) begin
      access[4 * plane + entry] = 1'b1;
      if (macro_known) begin
        macro_write_accesses++;
      end
    end
    mismatch = beat_tag != entry_tags[transfer_entry] || beat_plane != transfer_plane;
    done = beat_held && beat_last && writes && !first && transfer_count == WORDS - 1 && !transfer_bad && !mismatch;
    macro_expected[(cycle + 1) % 4] = access;
    macro_judged[(cycle + 1) % 4] = macro_known;
    if (dut.u_cache.rst_n === 1'b0) begin
      macro_known = 1;
    end

    // Transfer state
    if (first) begin
      transfer_writes = target >= 0;
      transfer_entry = entry;
      transfer_plane = beat_plane;
      transfer_count = 1;
      transfer_bad = 0;
    end else if (beat_held) begin
      if (transfer_count < WORDS) begin
        transfer_count++;
      end
      transfer_bad = transfer_bad || mismatch;
    end
    if (!core_on) begin
      transfer_active = 0;
    end else if (beat_held) begin
      transfer_active = !beat_last;
    end

    // Table: allocation at the lookup port, filled planes, and entries that
    // reset or retirement left invalid
    matched = 0;
    for (int e = 0; e < 4; e++) begin
      if (valid[e] && entry_tags[e] == dut.u_cache.lookup_tag) begin
        matched = 1;
      end
    end
    allocated = -1;
    if (dut.u_cache.lookup_valid === 1'b1 && dut.u_cache.lookup_ok === 1'b1 && !matched
        && ^dut.u_cache.lookup_entry !== 1'bx) begin
      allocated = dut.u_cache.lookup_entry;
      entry_tags[allocated] = dut.u_cache.lookup_tag;
    end
    for (int e = 0; e < 4; e++) begin
      if (!core_on || !valid[e] || e == allocated) begin
        planes_valid[e] = 0;
      end else if (done && e == entry) begin
        planes_valid[e][plane] = 1'b1;
      end
    end

    // Fill port register
    beat_held = core_on && fill_valid === 1'b1 && fill_ready === 1'b1;
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      beat_tag = fill_tag;
      beat_plane = fill_plane;
      beat_last = fill_last === 1'b1;
    end
  end

  // Judge each macro clock at the edge just past
  always @(negedge clk) begin
    if (gates_armed && macro_judged[(cycle + 3) % 4]) begin
      for (int m = 0; m < MACROS; m++) begin
        judge_gate(55 + m, macro_rose[m], macro_expected[(cycle + 3) % 4][m], 1);
      end
    end
    macro_expected[(cycle + 3) % 4] = 0;
    macro_judged[(cycle + 3) % 4] = 0;
    macro_rose = 0;
  end

  // SRAM read probe
  // Reads of words 1 to 255 belong to the slice that streams. Reads of word 0
  // belong to the next slice, so each window closes at a slice's first beat.
  int reads [MACROS][WORDS];
  int word0_reads [MACROS];
  bit sram_judging = 0;
  int current_slice = -1;
  int slice_count = 0;
  int sense_beats = 0;
  bit request_flags [REQUEST_LIMIT];
  int requests_seen = 0;
  int flag_slices_judged = 0;
  int clear_slices_judged = 0;
  int total_reads = 0;
  int unknown_enables = 0;

  for (genvar p = 0; p < 3; p++) begin : g_plane_probe
    for (genvar e = 0; e < 4; e++) begin : g_entry_probe
      wire enable = dut.u_cache.g_plane[p].g_entry[e].u_sram.u_macro.ce_in;
      wire write = dut.u_cache.g_plane[p].g_entry[e].u_sram.u_macro.we_in;
      wire [7:0] address = dut.u_cache.g_plane[p].g_entry[e].u_sram.u_macro.addr_in;

      always @(posedge clk) begin
        if (gates_armed) begin
          if (enable === 1'b1 && write === 1'b0) begin
            if (address[0]) begin
              odd_reads[cycle % 4] = 1;
            end else begin
              even_reads[cycle % 4] = 1;
            end
            if (sram_judging) begin
              reads[4 * p + e][address]++;
              total_reads++;
            end
          end else if (enable !== 1'b0 && enable !== 1'b1 && sram_judging) begin
            unknown_enables++;
          end
        end
      end
    end
  end

  // Count in words
  function automatic string times(int number);
    if (number == 1) return "once";
    return $sformatf("%0d times", number);
  endfunction

  // Judge one slice from its window
  function automatic void judge_slice(int slice);
    bit flag;
    int entry;
    int found;
    int total;
    int word0_seen [3];
    int macro_reads [3];
    bit clean;
    flag = slice < REQUEST_LIMIT ? request_flags[slice] : 0;
    clean = 1;
    if (!flag) begin
      for (int m = 0; m < MACROS; m++) begin
        if (word0_reads[m] != 0 && clean) begin
          fail(SRAM_READS, $sformatf("slice %0d (flag clear): word 0 of plane %0d entry %0d read %s for it, specification no reads (Cache reads)",
                                     slice, m / 4, m % 4, times(word0_reads[m])));
          clean = 0;
        end
        for (int a = 1; a < WORDS; a++) begin
          if (reads[m][a] != 0 && clean) begin
            fail(SRAM_READS, $sformatf("slice %0d (flag clear): word %0d of plane %0d entry %0d read %s, specification no reads (Cache reads)",
                                       slice, a, m / 4, m % 4, times(reads[m][a])));
            clean = 0;
          end
        end
      end
      if (clean) begin
        clear_slices_judged++;
        $display("sram reads: slice %0d (flag clear): no macro read", slice);
      end
      return;
    end
    entry = -1;
    found = 0;
    for (int e = 0; e < 4; e++) begin
      total = 0;
      for (int p = 0; p < 3; p++) begin
        for (int a = 1; a < WORDS; a++) begin
          total += reads[4 * p + e][a];
        end
      end
      if (total != 0) begin
        entry = e;
        found++;
      end
    end
    if (found != 1) begin
      fail(SRAM_READS, $sformatf("slice %0d (flag set): words 1 to 255 read in %0d entries, specification one entry (Cache reads)",
                                 slice, found));
      return;
    end
    for (int m = 0; m < MACROS; m++) begin
      total = word0_reads[m];
      for (int a = 1; a < WORDS; a++) begin
        total += reads[m][a];
      end
      if (m % 4 != entry) begin
        if (total != 0 && clean) begin
          fail(SRAM_READS, $sformatf("slice %0d (entry %0d): plane %0d entry %0d read %s, specification only the slice's entry (Cache reads)",
                                     slice, entry, m / 4, m % 4, times(total)));
          clean = 0;
        end
      end else begin
        word0_seen[m / 4] = word0_reads[m];
        macro_reads[m / 4] = total;
        for (int a = 1; a < WORDS; a++) begin
          if (reads[m][a] != 1 && clean) begin
            fail(SRAM_READS, $sformatf("slice %0d (entry %0d): word %0d of plane %0d read %s, specification once (Cache reads)",
                                       slice, entry, a, m / 4, times(reads[m][a])));
            clean = 0;
          end
        end
      end
    end
    if (word0_seen[0] != 1 || word0_seen[1] != 1 || word0_seen[2] != 1) begin
      fail(SRAM_READS, $sformatf("slice %0d (entry %0d): word 0 read %0d, %0d and %0d times (planes 0 to 2) before the slice started, %0d, %0d and %0d reads of each macro, specification word 0 once and 256 reads of each macro a slice (Cache reads)",
                                 slice, entry, word0_seen[0], word0_seen[1], word0_seen[2],
                                 macro_reads[0], macro_reads[1], macro_reads[2]));
      clean = 0;
    end
    if (clean) begin
      flag_slices_judged++;
      $display("sram reads: slice %0d (entry %0d): 256 reads of each of its three macros, word 0 once", slice, entry);
    end
  endfunction

  // Close the window of the slice in progress
  function automatic void close_window(int next_slice);
    if (current_slice >= 0) begin
      judge_slice(current_slice);
    end
    for (int m = 0; m < MACROS; m++) begin
      word0_reads[m] = reads[m][0];
      for (int a = 0; a < WORDS; a++) begin
        reads[m][a] = 0;
      end
    end
    if (next_slice < 0) begin
      for (int m = 0; m < MACROS; m++) begin
        if (word0_reads[m] != 0) begin
          fail(SRAM_READS, $sformatf("word 0 of plane %0d entry %0d read %s with no slice waiting (Cache reads)",
                                     m / 4, m % 4, times(word0_reads[m])));
        end
      end
    end
    current_slice = next_slice;
  endfunction

  // Follow slices at the sense port
  // A core reset drops the slice in progress, so its window is not judged.
  always @(negedge clk) begin
    if (request_edge == cycle - 1 && requests_seen < REQUEST_LIMIT) begin
      request_flags[requests_seen] = request_flag;
      requests_seen++;
    end
    if (logic_last[0]) begin
      sense_beats = 0;
      slice_count = 0;
      requests_seen = 0;
      if (sram_judging) begin
        current_slice = -1;
        for (int m = 0; m < MACROS; m++) begin
          for (int a = 0; a < WORDS; a++) begin
            reads[m][a] = 0;
          end
        end
      end
    end else if (sense_edge == cycle - 1) begin
      if (sense_beats % BEATS == 0 && sram_judging) begin
        close_window(slice_count);
        slice_count++;
      end
      sense_beats++;
    end
  end

  // Access a register with the four-phase handshake
  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] value,
                                 output bit [31:0] data, output bit done);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = value;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 60) begin
      @(negedge reg_clk);
      waited++;
    end
    done = reg_ack === 1'b1;
    data = reg_rdata;
    reg_req = 0;
    reg_we = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 60) begin
      @(negedge reg_clk);
      waited++;
    end
    done = done && reg_ack === 1'b0;
  endtask

  task automatic expect_id(string when);
    bit [31:0] data;
    bit done;
    register_access(0, ADDR_ID, 0, data, done);
    if (!done || data !== ID_VALUE) begin
      fail(STIMULUS, $sformatf("ID read %s gave %h (acknowledged %0d)", when, data, done));
    end else begin
      $display("probes: ID reads %h %s, cycle %0d", data, when, cycle);
    end
  endtask

  // Send one request word
  // The tag is {neighbor, slice}, at bits 47:24 and 51:48 of the word.
  task automatic send_request(bit flag, bit [1:0] set, bit [27:0] tag);
    @(negedge clk);
    while (req_ready !== 1'b1) begin
      @(negedge clk);
    end
    req_valid = 1;
    req_data = {9'd0, flag, set, tag[3:0], tag[27:4], 24'h000001};
    @(negedge clk);
    req_valid = 0;
  endtask

  // Stream sense beats until the count or a stop
  bit stop_stream = 0;

  task automatic stream(int beats);
    int sent;
    bit ok;
    sent = 0;
    @(negedge clk);
    while (sent < beats && !stop_stream) begin
      sense_valid = 1;
      sense_data = {$urandom, $urandom};
      ok = sense_ready === 1'b1;
      @(negedge clk);
      if (ok) begin
        sent++;
      end
    end
    sense_valid = 0;
  endtask

  // Answer fill requests in order
  int fill_served = 0;

  initial begin
    int word;
    bit ok;
    forever begin
      @(negedge clk);
      if (fill_served < fill_requests) begin
        for (int plane = 0; plane < 3; plane++) begin
          if (fill_planes[fill_served][plane]) begin
            word = 0;
            while (word < WORDS) begin
              fill_valid = 1;
              fill_plane = plane;
              fill_tag = fill_tags[fill_served];
              fill_data = {$urandom, $urandom};
              fill_last = word == WORDS - 1;
              ok = fill_ready === 1'b1;
              @(negedge clk);
              if (ok) begin
                word++;
              end else begin
                word = WORDS;
              end
            end
            fill_valid = 0;
            fill_last = 0;
          end
        end
        fill_served++;
      end
    end
  end

  // Late lock probe
  // sense_valid stays high from the first edge at which the locked slice
  // could start. Judging ends at the first edge that sees reg_req high for
  // the clear, since the core cannot take the write before that edge, so any
  // admission under the lock shows as sense_ready high at a judged edge.
  localparam int LOAD_LIMIT = 100;
  localparam int START_LIMIT = 16;
  bit [12:0][31:0] set_words [2];
  bit lock_judging = 0;
  bit unlock_watching = 0;
  int lock_beats = 0;
  int lock_edges = 0;
  int lock_admissions = 0;
  int lock_loads = 0;
  int lock_cases = 0;
  int lock_edges_total = 0;
  longint lock_first_admission = -1;
  longint unlock_request_edge = -1;
  longint unlock_ack_edge = -1;
  longint late_first_beat = -1;

  always @(posedge clk) begin
    if (unlock_watching && lock_judging && reg_req === 1'b1) begin
      lock_judging = 0;
      unlock_request_edge = cycle;
    end
    if (lock_judging && sense_valid === 1'b1) begin
      lock_edges++;
      if (sense_ready !== 1'b0) begin
        if (lock_admissions == 0) begin
          lock_first_admission = cycle;
          $display("late lock: sense_ready is %b at edge %0d with LOCK[1] set", sense_ready, cycle);
        end
        lock_admissions++;
      end
    end
    if (lock_judging && dut.u_params.load_start !== 1'b0) begin
      lock_loads++;
    end
    if (unlock_watching && unlock_ack_edge < 0 && reg_ack === 1'b1) begin
      unlock_ack_edge = cycle;
    end
    if (sense_valid === 1'b1 && sense_ready === 1'b1) begin
      lock_beats++;
      if ((lock_judging || unlock_watching) && late_first_beat < 0) begin
        late_first_beat = cycle;
      end
    end
  end

  // Set bits as the shadow holds them
  function automatic bit [407:0] set_image(bit [12:0][31:0] words);
    bit [407:0] bits;
    for (int word = 0; word < 12; word++) begin
      bits[32 * word +: 32] = words[word];
    end
    bits[384 +: 24] = words[12][23:0];
    return bits;
  endfunction

  // Lock set 1 after its slice's shadow load
  // With behind set, a slice of set 0 is queued first and streams while the
  // load of set 1 runs, as in a sustained workload.
  task automatic late_lock(bit behind);
    bit [31:0] data;
    bit done;
    bit [12:0][31:0] rewritten;
    bit [407:0] loaded;
    string where;
    int lead;
    int waited;
    int llr_start;
    where = behind ? "behind a streaming slice" : "engine idle";
    lead = behind ? BEATS : 0;
    $display("probes: late lock, %s", where);
    lock_edges = 0;
    lock_admissions = 0;
    lock_loads = 0;
    lock_first_admission = -1;
    unlock_request_edge = -1;
    unlock_ack_edge = -1;
    late_first_beat = -1;
    llr_start = llr_beats;
    loaded = set_image(set_words[1]);
    lock_beats = 0;
    if (behind) begin
      send_request(0, 0, 28'h0);
    end
    send_request(0, 1, 28'h0);

    fork
      begin
        if (!behind) begin
          wait (lock_judging);
        end
        stream(lead + BEATS);
      end
      begin
        // Wait for the shadow load of set 1 to end
        waited = 0;
        while (!(dut.u_scheduler.shadow_loaded_q === 1'b1 && dut.u_params.shadow_full === 1'b1
                 && dut.u_params.load_busy === 1'b0 && dut.u_params.source_set === 2'd1) && waited < LOAD_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        if (waited == LOAD_LIMIT) begin
          fail(LATE_LOCK, $sformatf("%s: no shadow load of set 1 ended within %0d cycles of the requests", where,
                                    LOAD_LIMIT));
        end else begin
          $display("late lock: %s: shadow load of set 1 ended by cycle %0d, %0d beats streamed", where, cycle,
                   lock_beats);
        end

        // Lock set 1 with the shadow full
        register_access(1, ADDR_LOCK, 32'h2, data, done);
        if (!done) begin
          fail(LATE_LOCK, $sformatf("%s: LOCK write not acknowledged", where));
        end
        if (dut.u_params.shadow_full !== 1'b1 || dut.u_params.load_busy !== 1'b0
            || lock_beats >= (behind ? lead : 1)) begin
          fail(LATE_LOCK, $sformatf("%s: shadow full %b, load running %b and %0d beats streamed when LOCK[1] was acknowledged at cycle %0d, test not set up",
                                    where, dut.u_params.shadow_full, dut.u_params.load_busy, lock_beats, cycle));
        end
        if (behind) begin
          while (lock_beats < lead) begin
            @(negedge clk);
          end
        end else begin
          repeat (2) @(negedge clk);
        end
        lock_judging = 1;
        $display("late lock: %s: LOCK[1] set, judging from cycle %0d with sense_valid high", where, cycle);

        // Rewrite set 1 under the lock
        for (int word = 0; word < 13; word++) begin
          rewritten[word] = ~set_words[1][word];
          register_access(1, 8'h10 + 8'(16 + word), rewritten[word], data, done);
          if (!done) begin
            fail(LATE_LOCK, $sformatf("%s: write of set 1 word %0d under the lock not acknowledged", where, word));
          end
        end
        set_words[1] = rewritten;
        $display("late lock: %s: set 1 rewritten under the lock by cycle %0d", where, cycle);

        // Clear the lock and wait for the first beat
        unlock_watching = 1;
        register_access(1, ADDR_LOCK, 32'h0, data, done);
        if (!done) begin
          fail(LATE_LOCK, $sformatf("%s: LOCK clear not acknowledged", where));
        end
        waited = 0;
        while (late_first_beat < 0 && waited < 2 * START_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        unlock_watching = 0;
        if (late_first_beat < 0) begin
          fail(LATE_LOCK, $sformatf("%s: no beat accepted by cycle %0d, LOCK clear with reg_req at edge %0d and reg_ack at edge %0d",
                                    where, cycle, unlock_request_edge, unlock_ack_edge));
          stop_stream = 1;
        end else if (late_first_beat <= unlock_request_edge) begin
          fail(LATE_LOCK, $sformatf("%s: first beat of the slice at edge %0d with LOCK[1] set, clear requested at edge %0d",
                                    where, late_first_beat, unlock_request_edge));
        end else if (late_first_beat > unlock_ack_edge + START_LIMIT) begin
          fail(LATE_LOCK, $sformatf("%s: first beat at edge %0d, more than %0d edges after reg_ack of the LOCK clear at edge %0d",
                                    where, late_first_beat, START_LIMIT, unlock_ack_edge));
        end else begin
          $display("late lock: %s: first beat at edge %0d, LOCK clear with reg_req at edge %0d and reg_ack at edge %0d",
                   where, late_first_beat, unlock_request_edge, unlock_ack_edge);
        end

        // Check the set the slice took
        repeat (4) @(negedge clk);
        if (dut.u_params.active_west !== loaded || dut.u_params.active_east !== loaded) begin
          fail(LATE_LOCK, $sformatf("%s: active copies equal set 1 as loaded %0d and %0d (west, east), as rewritten %0d and %0d, specification the set as it was at the shadow load (interface, Where requests meet)",
                                    where, dut.u_params.active_west === loaded, dut.u_params.active_east === loaded,
                                    dut.u_params.active_west === set_image(rewritten),
                                    dut.u_params.active_east === set_image(rewritten)));
        end else begin
          $display("late lock: %s: the slice took set 1 as it was at its shadow load, both lane halves", where);
        end
      end
    join
    stop_stream = 0;

    // Drain the slices
    waited = 0;
    while (llr_beats < llr_start + lead + BEATS && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    if (llr_beats != llr_start + lead + BEATS) begin
      fail(LATE_LOCK, $sformatf("%s: %0d LLR beats, expected %0d", where, llr_beats - llr_start, lead + BEATS));
    end
    if (lock_admissions != 0) begin
      fail(LATE_LOCK, $sformatf("%s: %0d edges with sense_ready high and LOCK[1] set, first at edge %0d, specification no slice naming a locked set starts (interface, Parameter sets)",
                                where, lock_admissions, lock_first_admission));
    end
    if (lock_loads != 0) begin
      fail(LATE_LOCK, $sformatf("%s: %0d shadow loads started with LOCK[1] set (interface, Parameter sets)", where,
                                lock_loads));
    end
    if (lock_edges == 0) begin
      fail(LATE_LOCK, $sformatf("%s: no edge judged with LOCK[1] set, nothing to check", where));
    end else begin
      lock_cases++;
    end
    lock_edges_total += lock_edges;
    $display("late lock: %s: %0d edges with LOCK[1] set and sense_valid high judged, %0d with sense_ready high, %0d LLR beats by cycle %0d",
             where, lock_edges, lock_admissions, llr_beats - llr_start, cycle);
  endtask

  // Retimed register probe
  // The registers are read at the edge, before it updates them, so each
  // judged edge checks the state that the edge before it left. Unknown bits
  // are found with a reduction XOR, since $isunknown of a concatenation gave
  // 1 for known values under Icarus 13.
  localparam int VIOLATION_LIMIT = 3;
  int retimed_edges = 0;
  int last_beat_edges = 0;
  int at_end_violations = 0;
  int pointer_violations = 0;
  longint at_end_first = -1;
  longint pointer_first = -1;
  bit [7:0] pointer_slots = 0;

  always @(posedge clk) begin
    logic at_end;
    logic before_end;
    logic [10:0] beat_count;
    logic [7:0] pointer;
    at_end = dut.u_scheduler.at_end_q;
    before_end = dut.u_scheduler.before_end_q;
    beat_count = dut.u_scheduler.beat_next_q - 11'd1;
    pointer = dut.u_queue.read_ptr_q;
    if (dut.core_rst_n === 1'b1) begin
      retimed_edges++;

      // Last-beat flags against the beat count
      // The count of the next beat is one less than the counter, which holds
      // the number of the beat after it.
      if (beat_count === 11'd2047) begin
        last_beat_edges++;
      end
      if (^{at_end, before_end, beat_count} === 1'bx || at_end != (beat_count == 11'd2047) ||
          before_end != (beat_count == 11'd2046)) begin
        at_end_violations++;
        if (at_end_first < 0) begin
          at_end_first = cycle;
        end
        if (at_end_violations <= VIOLATION_LIMIT) begin
          fail(RETIMED_REGISTERS, $sformatf("edge %0d: u_scheduler.at_end_q is %b and before_end_q %b with the next beat %0d, specification at_end_q 1 only at beat 2047 and before_end_q 1 only at beat 2046 (specification, 1.2 GHz grade, Port paths)",
                                            cycle, at_end, before_end, beat_count));
        end
      end

      // Read pointer one-hot
      if (^pointer === 1'bx || pointer == 8'd0 || (pointer & (pointer - 8'd1)) != 8'd0) begin
        pointer_violations++;
        if (pointer_first < 0) begin
          pointer_first = cycle;
        end
        if (pointer_violations <= VIOLATION_LIMIT) begin
          fail(RETIMED_REGISTERS, $sformatf("edge %0d: u_queue.read_ptr_q is %b, specification one-hot, from slot 0 at reset and one slot on at each pop (specification, 1.2 GHz grade, Port paths)",
                                            cycle, pointer));
        end
      end else begin
        pointer_slots |= pointer;
      end
    end
  end

  // Report and finish
  task automatic report(string ending);
    int total;
    $display("probes: %s at cycle %0d", ending, cycle);

    // Clock gates
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_spurious[gate] != 0) begin
        fail(CLOCK_GATES, $sformatf("%s: %0d rising edges of the gated clock with the unit idle, first at cycle %0d, specification: %s",
                                    gate_name(gate), gate_spurious[gate], gate_first[gate], gate_rule(gate)));
      end
      if (gate_missing[gate] != 0) begin
        fail(CLOCK_GATES, $sformatf("%s: %0d expected edges missing, specification: %s", gate_name(gate),
                                    gate_missing[gate], gate_rule(gate)));
      end
      if (gate_idle[gate] == 0 || gate_active[gate] == 0) begin
        fail(CLOCK_GATES, $sformatf("%s: %0d edges with the unit active and %0d idle edges, nothing to judge on one side",
                                    gate_name(gate), gate_active[gate], gate_idle[gate]));
      end
    end
    $display("clock gates: lane stages, %0d edges with a part and %0d idle edges judged, %0d spurious",
             sum_of(0, 0, 36), sum_of(1, 0, 36), sum_of(2, 0, 36));
    $display("clock gates: lane stages 5 and 6, %0d idle edges judged, %0d spurious",
             sum_stages(1), sum_stages(2));
    $display("clock gates: plane buffer halves, %0d captures and %0d idle edges judged, %0d spurious",
             sum_of(0, 36, 48), sum_of(1, 36, 48), sum_of(2, 36, 48));
    $display("clock gates: cache registers, %0d loads and %0d idle edges judged, %0d spurious",
             sum_of(0, 48, 55), sum_of(1, 48, 55), sum_of(2, 48, 55));
    $display("clock gates: macro clocks, %0d accesses (%0d reads and %0d writes expected) and %0d idle edges judged, %0d spurious, %0d missing",
             sum_of(0, 55, GATES), macro_read_accesses, macro_write_accesses, sum_of(1, 55, GATES),
             sum_of(2, 55, GATES), sum_of(3, 55, GATES));

    // Resets
    for (int domain = 0; domain < 2; domain++) begin
      for (int together = 0; together < 2; together++) begin
        string other;
        if (together) begin
          other = "with both resets";
        end else begin
          other = "alone";
        end
        $display("resets: %s %s, %0d assertions and %0d releases judged", pin_names[domain], other,
                 assertions_judged[domain][together], releases_judged[domain][together]);
        if (releases_judged[domain][together] == 0 || assertions_judged[domain][together] == 0) begin
          fail(RESETS, $sformatf("no clean %s event %s judged, nothing to check", pin_names[domain], other));
        end
      end
      $display("resets: %s, %0d edges with the outputs held low", pin_names[domain], output_checks[domain]);
      if (output_checks[domain] == 0) begin
        fail(RESETS, $sformatf("no output of the %s domain checked in reset", pin_names[domain]));
      end
    end

    // SRAM reads
    $display("sram reads: %0d flag slices and %0d flag-clear slices judged, %0d macro reads", flag_slices_judged,
             clear_slices_judged, total_reads);
    if (flag_slices_judged == 0 || clear_slices_judged == 0) begin
      fail(SRAM_READS, "no flag slice or no flag-clear slice judged, nothing to check");
    end
    if (unknown_enables != 0) begin
      fail(SRAM_READS, $sformatf("%0d unknown macro enables while judging", unknown_enables));
    end

    // Late lock
    $display("late lock: %0d of 2 cases judged, %0d edges with LOCK[1] set and sense_valid high", lock_cases,
             lock_edges_total);
    if (lock_cases != 2) begin
      fail(LATE_LOCK, $sformatf("%0d of 2 cases judged", lock_cases));
    end

    // Retimed registers
    $display("retimed registers: %0d edges judged with the core logic reset released, %0d of them at beat count 2047",
             retimed_edges, last_beat_edges);
    $display("retimed registers: read pointer seen at %0d of 8 slots, at_end_q wrong at %0d edges, read_ptr_q not one-hot at %0d edges",
             $countones(pointer_slots), at_end_violations, pointer_violations);
    if (retimed_edges == 0) begin
      fail(RETIMED_REGISTERS, "no edge judged with the core logic reset released, nothing to check");
    end
    if (last_beat_edges == 0) begin
      fail(RETIMED_REGISTERS, "no edge judged at beat count 2047, the set side of at_end_q is unchecked");
    end
    if (pointer_slots != 8'hff) begin
      fail(RETIMED_REGISTERS, $sformatf("read pointer seen one-hot at slots %b only, its rotation is not covered",
                                        pointer_slots));
    end
    if (at_end_violations > VIOLATION_LIMIT) begin
      fail(RETIMED_REGISTERS, $sformatf("u_scheduler.at_end_q wrong at %0d edges in all, first at edge %0d (specification, 1.2 GHz grade, Port paths)",
                                        at_end_violations, at_end_first));
    end
    if (pointer_violations > VIOLATION_LIMIT) begin
      fail(RETIMED_REGISTERS, $sformatf("u_queue.read_ptr_q not one-hot at %0d edges in all, first at edge %0d (specification, 1.2 GHz grade, Port paths)",
                                        pointer_violations, pointer_first));
    end

    total = 0;
    for (int probe = 0; probe < PROBES; probe++) begin
      total += failures[probe];
      if (failures[probe] == 0) begin
        $display("probes: %s PASS", probe_names[probe]);
      end else begin
        $display("probes: %s FAIL (%0d failures)", probe_names[probe], failures[probe]);
      end
    end
    if (total == 0) begin
      $display("probes: PASS");
    end else begin
      $display("probes: FAIL");
    end
    $finish;
  endtask

  // Sum one count over a range of gates
  // Counts 0 to 3 are the active, idle, spurious and missing edges.
  function automatic int sum_of(int which, int first, int last);
    int total = 0;
    for (int gate = first; gate < last; gate++) begin
      case (which)
        0: total += gate_active[gate];
        1: total += gate_idle[gate];
        2: total += gate_spurious[gate];
        default: total += gate_missing[gate];
      endcase
    end
    return total;
  endfunction

  function automatic int sum_stages(int which);
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += sum_of(which, 6 * lane + 4, 6 * lane + 6);
    end
    return total;
  endfunction

  // Stop a run that hangs
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    fail(STIMULUS, $sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
    report("watchdog");
  end

  // Workload
  initial begin
    bit [31:0] data;
    bit done;
    bit [27:0] tags [4];
    tags[0] = 28'h1234567;
    tags[1] = 28'h2345678;
    tags[2] = 28'h3456789;
    tags[3] = 28'h456789A;
    for (int gate = 0; gate < GATES; gate++) begin
      gate_active[gate] = 0;
      gate_idle[gate] = 0;
      gate_spurious[gate] = 0;
      gate_missing[gate] = 0;
    end
    for (int domain = 0; domain < 2; domain++) begin
      for (int together = 0; together < 2; together++) begin
        releases_judged[domain][together] = 0;
        assertions_judged[domain][together] = 0;
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      word0_reads[m] = 0;
      for (int a = 0; a < WORDS; a++) begin
        reads[m][a] = 0;
      end
    end

    // Power up with both resets for six reg_clk periods
    $display("probes: power-up, both resets low for 24 ns");
    #24;
    @(negedge clk);
    rst_n = 1;
    reg_rst_n = 1;
    repeat (10) @(negedge reg_clk);
    sram_judging = 1;
    expect_id("after power-up");

    // Write the shift and parameter sets 0 and 1
    register_access(1, ADDR_CONTROL, 32'd3, data, done);
    for (int set = 0; set < 2; set++) begin
      for (int word = 0; word < 13; word++) begin
        set_words[set][word] = $urandom;
        register_access(1, 8'h10 + 8'(16 * set + word), set_words[set][word], data, done);
        if (!done) begin
          fail(STIMULUS, $sformatf("write of set %0d word %0d not acknowledged", set, word));
        end
      end
    end
    $display("probes: parameter sets written by cycle %0d", cycle);

    // Queue seven slices
    // Four tags fill the four entries and one slice has the flag clear. Two
    // flag slices reuse entries, the first right after the slice that filled it.
    send_request(1, 0, tags[0]);
    send_request(1, 1, tags[1]);
    send_request(0, 0, 28'h0);
    send_request(1, 1, tags[2]);
    send_request(1, 0, tags[2]);
    send_request(1, 1, tags[3]);
    send_request(1, 0, tags[0]);
    $display("probes: seven requests queued by cycle %0d", cycle);

    // Stream the slices, each after a pause
    // The pause keeps the next slice waiting after its word 0 read.
    for (int slice = 0; slice < SLICES; slice++) begin
      repeat (20 + 6 * slice) @(negedge clk);
      stream(BEATS);
      $display("probes: slice %0d streamed by cycle %0d, %0d fill beats so far", slice, cycle, fill_beats);
    end
    while (llr_beats < SLICES * BEATS) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    $display("probes: %0d LLR beats by cycle %0d", llr_beats, cycle);
    if (llr_beats != SLICES * BEATS) begin
      fail(STIMULUS, $sformatf("%0d LLR beats, expected %0d", llr_beats, SLICES * BEATS));
    end

    // Close the last window and stop judging reads
    sram_judging = 0;
    close_window(-1);

    late_lock(0);
    late_lock(1);

    // Core reset alone, in the middle of a slice
    $display("probes: core reset alone during a slice");
    send_request(0, 0, 28'h0);
    fork
      stream(BEATS);
      begin
        repeat (300) @(negedge clk);
        stop_stream = 1;
        rst_n = 0;
        repeat (6) @(negedge clk);
        rst_n = 1;
      end
    join
    stop_stream = 0;
    repeat (40) @(negedge clk);

    // Core reset alone, two cycles long
    $display("probes: core reset alone, two cycles, idle");
    rst_n = 0;
    repeat (2) @(negedge clk);
    rst_n = 1;
    repeat (40) @(negedge clk);

    // Register port reset alone, during an access
    $display("probes: register port reset alone during an access");
    fork
      register_access(0, ADDR_STATUS, 0, data, done);
      begin
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 0;
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    if (!done) begin
      fail(STIMULUS, "access across the register port reset was not acknowledged");
    end
    expect_id("after the register port reset");

    // Both resets together, in the middle of a slice
    $display("probes: both resets together during a slice");
    send_request(0, 1, 28'h0);
    fork
      stream(BEATS);
      begin
        repeat (300) @(negedge clk);
        stop_stream = 1;
        rst_n = 0;
        reg_rst_n = 0;
        #28;
        @(negedge clk);
        rst_n = 1;
        reg_rst_n = 1;
      end
    join
    stop_stream = 0;
    repeat (12) @(negedge reg_clk);
    expect_id("after both resets");
    repeat (100) @(negedge clk);

    report("workload done");
  end

endmodule
