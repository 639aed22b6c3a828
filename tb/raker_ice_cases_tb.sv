// Raker-ICE invalidation and lock testbench

`timescale 1ns/100fs

module raker_ice_cases_tb;

  localparam int BEATS = 2048;
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_LOCK = 8'h02;
  localparam bit [7:0] ADDR_INVALIDATE = 8'h03;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [31:0] ID_VALUE = 32'h524B4943;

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

  // Run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 0.833;
  int period_ps = 833;
  real clk_high_ns = 0.416;
  real clk_low_ns = 0.417;
  real drive_ns = 0.166;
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

  function automatic void pass_check(string message);
    checks++;
    note(message);
  endfunction

  // Random words
  longint unsigned random_state = 0;

  function automatic longint unsigned mix(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [31:0] random_word();
    random_state += 64'h9E3779B97F4A7C15;
    return 32'(mix(random_state) >> 32);
  endfunction

  // Neighbor data: version 0 was read before the erase, version 1 after it
  function automatic bit [63:0] plane_word(bit [27:0] tag, int version, int plane, int word);
    return mix({4'(version), 28'(tag), 2'(plane), 8'(word), 22'(seed)} * 64'h2545F4914F6CDD1D + 64'h632BE59BD9B4E019);
  endfunction

  // LLR computation as the interface defines it
  // Gray map, code {upper, middle, lower} of each level
  localparam bit [2:0] LEVEL_CODE [8] = '{3'b111, 3'b011, 3'b001, 3'b000, 3'b010, 3'b110, 3'b100, 3'b101};

  function automatic int level_of_code(bit [2:0] code);
    for (int level = 0; level < 8; level++)
      if (LEVEL_CODE[level] == code) return level;
    return -1;
  endfunction

  function automatic bit [3:0] quantize(int raw, int shift);
    int magnitude = raw < 0 ? -raw : raw;
    int half = shift > 0 ? (1 << (shift - 1)) : 0;
    int q = (magnitude + half) >> shift;
    if (q > 7) q = 7;
    return 4'(raw < 0 ? -q : q);
  endfunction

  function automatic bit [11:0] cell_llr(bit [407:0] set, int shift, int bin, int level);
    int metric [8];
    bit [11:0] field = 0;
    for (int l = 0; l < 8; l++) begin
      int mu = int'(set[6 * (8 * l + level) +: 6]);
      int scale = int'(set[384 + 3 * l +: 3]) + 1;
      metric[l] = scale * (bin - mu) * (bin - mu);
    end
    for (int page = 0; page < 3; page++) begin
      int best_one = 1 << 30;
      int best_zero = 1 << 30;
      for (int l = 0; l < 8; l++) begin
        if (LEVEL_CODE[l][page]) begin
          if (metric[l] < best_one) best_one = metric[l];
        end else if (metric[l] < best_zero) best_zero = metric[l];
      end
      field[4 * page +: 4] = quantize(best_one - best_zero, shift);
    end
    return field;
  endfunction

  // Expected LLR beat; version < 0 for a request with the flag clear
  function automatic bit [95:0] expected_beat(bit [407:0] set, int shift, bit [27:0] tag, int version, int beat,
                                              bit [47:0] bin_word);
    bit [95:0] result = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int position = 8 * beat + lane;
      int level = 0;
      if (version >= 0) begin
        bit [2:0] code;
        for (int plane = 0; plane < 3; plane++)
        begin
          bit [63:0] word = plane_word(tag, version, plane, position / 64);
          code[plane] = word[position % 64];
        end
        level = level_of_code(code);
      end
      result[12 * lane +: 12] = cell_llr(set, shift, int'(bin_word[6 * lane +: 6]), level);
    end
    return result;
  endfunction

  // Parameter sets as written
  bit [407:0] set_value [4];

  function automatic bit [407:0] random_set();
    bit [407:0] value;
    for (int word = 0; word < 12; word++) value[32 * word +: 32] = random_word();
    value[384 +: 24] = 24'(random_word());
    return value;
  endfunction

  function automatic bit [31:0] set_word(bit [407:0] value, int word);
    return word < 12 ? value[32 * word +: 32] : {8'h00, value[384 +: 24]};
  endfunction

  // Clocks
  longint core_edge = 0;
  int core_high_run = 0;
  bit core_open = 0;
  realtime last_clk_time = 0;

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

  // Sequencer, sink and decoder state
  typedef struct {
    bit flag;
    int set;
    bit [27:0] tag;
    longint at_edge;
    int run;
    realtime time_accepted;
  } Request;

  typedef struct {
    bit [27:0] tag;
    int plane;
  } Ask;

  typedef struct {
    bit [27:0] tag;
    int plane;
    int version;
    realtime first_beat;
  } Sent;

  bit [63:0] request_words [$];
  Request accepted [$];
  int beats_owed = 0;
  int sense_count = 0;
  int llr_count = 0;
  bit [47:0] sense_bins [$];
  bit [95:0] llr_beats [$];
  Ask asks [$];
  Sent sent [$];
  int fill_requests = 0;

  // Decoder policy: before reg_ack of the invalidation the decoder may still
  // answer from the read it holds (version 0); planes in hold_planes wait
  // for that reg_ack.
  bit erased = 0;
  bit acked = 0;
  realtime ack_time = 0;
  bit [2:0] hold_planes = 3'b000;
  bit invalidating = 0;
  int sending_plane = -1;
  int sending_beats = 0;

  always @(posedge clk) begin
    core_edge++;
    last_clk_time = $realtime;
    if (!rst_n) core_high_run = 0;
    else if (core_high_run < 1000) core_high_run++;
    core_open = rst_n && core_high_run >= 4;
    if (rst_n && core_high_run > 4) begin
      if (req_valid && req_ready) begin
        Request request;
        request.flag = req_data[54];
        request.set = int'(req_data[53:52]);
        request.tag = {req_data[47:24], req_data[51:48]};
        request.at_edge = core_edge;
        request.run = core_high_run;
        request.time_accepted = $realtime;
        accepted.push_back(request);
        void'(request_words.pop_front());
        beats_owed += BEATS;
      end
      if (sense_valid && sense_ready) begin
        sense_bins.push_back(sense_data);
        sense_count++;
        beats_owed--;
      end
      if (llr_valid && llr_ready) begin
        if (llr_last !== ((llr_count % BEATS) == BEATS - 1)) fail($sformatf("llr_last wrong on LLR beat %0d", llr_count));
        llr_beats.push_back(llr_data);
        llr_count++;
      end
      if (fill_req_valid && fill_req_ready) begin
        fill_requests++;
        for (int plane = 0; plane < 3; plane++)
          if (fill_req_planes[plane]) begin
            Ask ask;
            ask.tag = fill_req_tag;
            ask.plane = plane;
            asks.push_back(ask);
          end
      end
    end
  end

  always @(posedge reg_ack) begin
    if (invalidating && !acked) begin
      acked = 1;
      ack_time = $realtime;
    end
  end

  // Drive the request and sense ports a fifth of a period after each edge
  task automatic drive_ports();
    forever begin
      @(posedge clk);
      #(drive_ns);
      sense_data = {random_word(), random_word()};
      req_valid = core_open && request_words.size() > 0;
      req_data = request_words.size() > 0 ? request_words[0] : 64'h0;
      sense_valid = core_open && beats_owed > 0;
    end
  endtask

  // Answer fill requests, one transfer at a time
  function automatic int next_ask();
    foreach (asks[index])
      if (!hold_planes[asks[index].plane] || acked) return index;
    return -1;
  endfunction

  task automatic run_decoder();
    forever begin
      int index;
      Ask ask;
      Sent record;
      @(posedge clk);
      #(drive_ns);
      index = next_ask();
      if (index < 0 || !core_open) continue;
      ask = asks[index];
      asks.delete(index);
      record.tag = ask.tag;
      record.plane = ask.plane;
      record.version = (erased && !acked) ? 0 : (erased ? 1 : 0);
      record.first_beat = -1;
      sending_plane = ask.plane;
      for (int word = 0; word < 256; word++) begin
        sending_beats = word;
        fill_valid = 1;
        fill_tag = ask.tag;
        fill_plane = 2'(ask.plane);
        fill_data = plane_word(ask.tag, record.version, ask.plane, word);
        fill_last = word == 255;
        @(posedge clk);
        if (!fill_ready) fail("fill_ready low outside a core reset");
        if (word == 0) record.first_beat = $realtime;
        #(drive_ns);
      end
      fill_valid = 0;
      fill_last = 0;
      sending_plane = -1;
      sent.push_back(record);
    end
  endtask

  // Register port
  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data,
                            input bit announce = 0);
    int waited = 0;
    @(posedge reg_clk);
    #1.0;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1;
    if (announce) -> request_sampled_soon;
    forever begin
      @(posedge reg_clk);
      #1.0;
      if (reg_ack) break;
      if (++waited > 200) fail($sformatf("register access to 0x%02h not acknowledged", address));
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #1.0;
      if (++waited > 200) fail($sformatf("reg_ack for 0x%02h stayed high", address));
    end
  endtask

  event request_sampled_soon;

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic write_set(int set, bit [407:0] value, int first, int last);
    for (int word = first; word <= last; word++) reg_write(8'(8'h10 + 16 * set + word), set_word(value, word));
  endtask

  // Traffic
  function automatic bit [63:0] request_word(bit flag, int set, bit [27:0] tag);
    bit [63:0] word = {random_word(), random_word()};
    word[47:24] = tag[27:4];
    word[51:48] = tag[3:0];
    word[53:52] = 2'(set);
    word[54] = flag;
    return word;
  endfunction

  task automatic wait_accepted(int count, string what);
    int waited = 0;
    while (accepted.size() < count) begin
      @(posedge clk);
      if (++waited > 5000) fail($sformatf("%s: request not accepted", what));
    end
  endtask

  task automatic wait_llrs(int slices, string what);
    int waited = 0;
    while (llr_count < slices * BEATS) begin
      @(posedge clk);
      if (++waited > 40000) fail($sformatf("%s: %0d of %0d LLR beats after %0d cycles", what, llr_count,
                                           slices * BEATS, waited));
    end
  endtask

  // Check slice number index against every allowed set and data version
  task automatic check_slice(int index, bit [407:0] sets [$], int versions [$], int shift, string what,
                             output int set_used, output int version_used);
    Request request = accepted[index];
    set_used = -1;
    version_used = -2;
    foreach (sets[s]) begin
      foreach (versions[v]) begin
        int version = request.flag ? versions[v] : -1;
        int first_miss = -1;
        for (int beat = 0; beat < BEATS && first_miss < 0; beat++)
          if (expected_beat(sets[s], shift, request.tag, version, beat, sense_bins[BEATS * index + beat])
              != llr_beats[BEATS * index + beat]) first_miss = beat;
        if (first_miss < 0 && set_used < 0) begin
          set_used = s;
          version_used = version;
        end
      end
    end
    if (set_used < 0)
      fail($sformatf("%s: the LLRs of slice %0d match no allowed set and neighbor state", what, index));
    pass_check($sformatf("%s: slice %0d matches set option %0d, neighbor data version %0d in all 2,048 beats", what,
                         index, set_used, version_used));
  endtask

  // Count clk edges from the one nearest the reg_clk edge that samples reg_req
  // high, and return just after edge count
  task automatic after_edge(realtime sampled, int count);
    longint zero;
    if (sampled - last_clk_time <= period_ns / 2.0) zero = core_edge;
    else zero = core_edge + 1;
    while (core_edge < zero + count) @(posedge clk);
    #0.05;
  endtask

  // Tests
  task automatic test_inval_after_ack();
    bit [27:0] tag = 28'h5A3C1E7;
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    realtime sampled;
    Sent late;
    bit late_found = 0;
    note("inval_after_ack: a request accepted after reg_ack of INVALIDATE uses data read after the erase");
    set_value[0] = random_set();
    write_set(0, set_value[0], 0, 12);
    reg_write(ADDR_CONTROL, 32'd6);
    sets.push_back(set_value[0]);

    // Tag in an entry with all three planes valid and no reference
    request_words.push_back(request_word(1, 0, tag));
    wait_llrs(1, "first slice");
    versions = '{0};
    check_slice(0, sets, versions, 6, "before the erase", set_used, version_used);

    // Erase; the decoder keeps its read of plane 0 and reads planes 1 and 2 again
    erased = 1;
    hold_planes = 3'b110;
    invalidating = 1;
    fork
      begin
        bit [31:0] unused;
        reg_access(1, ADDR_INVALIDATE, {4'h0, tag}, unused, 1);
      end
      begin
        @(request_sampled_soon);
        @(posedge reg_clk);
        sampled = $realtime;
        after_edge(sampled, 9);
        request_words.push_back(request_word(1, 0, tag));
      end
    join
    if (!acked) fail("no reg_ack seen for INVALIDATE");
    wait_accepted(2, "request at edge 10");
    note($sformatf("request at edge 10 accepted at %0.3f ns, reg_ack rose at %0.3f ns", accepted[1].time_accepted,
                   ack_time));
    if (accepted[1].time_accepted >= ack_time) fail("scenario not reached: the second request was accepted after reg_ack");

    // A request accepted after reg_ack, which may hit the same entry
    repeat (20) @(posedge clk);
    request_words.push_back(request_word(1, 0, tag));
    wait_accepted(3, "request after reg_ack");
    wait_llrs(3, "slices after the invalidation");
    foreach (sent[index])
      if (sent[index].tag == tag && sent[index].version == 0 && sent[index].first_beat > sampled) begin
        late = sent[index];
        late_found = 1;
        break;
      end
    if (!late_found) fail("scenario not reached: no transfer of data from before the erase started after the command");
    note($sformatf("plane %0d from before the erase started at %0.3f ns, before reg_ack", late.plane, late.first_beat));
    if (late.first_beat >= ack_time) fail("scenario not reached: the old plane started after reg_ack");
    versions = '{1};
    check_slice(2, sets, versions, 6, "request accepted after reg_ack", set_used, version_used);
    versions = '{0, 1};
    check_slice(1, sets, versions, 6, "request accepted before reg_ack", set_used, version_used);
  endtask

  task automatic test_inval_mixed_planes();
    bit [27:0] tag = 28'hC0FFEE1;
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    int waited = 0;
    note("inval_mixed_planes: INVALIDATE between the planes of a waiting slice leaves it one neighbor state");
    set_value[0] = random_set();
    write_set(0, set_value[0], 0, 12);
    reg_write(ADDR_CONTROL, 32'd6);
    sets.push_back(set_value[0]);

    // Plane 0 arrives before the erase, planes 1 and 2 wait for reg_ack
    hold_planes = 3'b110;
    request_words.push_back(request_word(1, 0, tag));
    wait_accepted(1, "request");
    while (sent.size() < 1) begin
      @(posedge clk);
      if (++waited > 2000) fail("plane 0 never sent");
    end
    if (sent[0].plane != 0 || sent[0].version != 0) fail("the first transfer is not plane 0 from before the erase");
    note("plane 0 read before the erase has been transferred");
    repeat (10) @(posedge clk);

    // Erase and invalidate; the entry is referenced, so it is marked
    erased = 1;
    invalidating = 1;
    reg_write(ADDR_INVALIDATE, {4'h0, tag});
    if (!acked) fail("no reg_ack seen for INVALIDATE");
    note($sformatf("INVALIDATE acknowledged at %0.3f ns", ack_time));
    wait_llrs(1, "slice");
    versions = '{0, 1};
    check_slice(0, sets, versions, 6, "slice waiting across the invalidation", set_used, version_used);
  endtask

  task automatic test_inval_during_transfer();
    bit [27:0] tag = 28'h0DEC0DE;
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    int waited = 0;
    note("inval_during_transfer: INVALIDATE in the middle of a plane's transfer into a waiting slice's entry");
    set_value[0] = random_set();
    write_set(0, set_value[0], 0, 12);
    reg_write(ADDR_CONTROL, 32'd6);
    sets.push_back(set_value[0]);

    // Plane 0 from before the erase is in progress when the command acts
    hold_planes = 3'b110;
    request_words.push_back(request_word(1, 0, tag));
    wait_accepted(1, "request");
    while (!(sending_plane == 0 && sending_beats >= 20)) begin
      @(posedge clk);
      if (++waited > 2000) fail("plane 0 never started");
    end
    erased = 1;
    invalidating = 1;
    reg_write(ADDR_INVALIDATE, {4'h0, tag});
    if (!acked) fail("no reg_ack seen for INVALIDATE");
    if (sent.size() != 0 || sending_plane != 0)
      fail("scenario not reached: plane 0's transfer ended before reg_ack");
    note($sformatf("INVALIDATE acknowledged at %0.3f ns, with plane 0 at beat %0d of its transfer", ack_time,
                   sending_beats));
    wait_llrs(1, "slice");
    versions = '{0, 1};
    check_slice(0, sets, versions, 6, "slice whose plane was in transfer at the invalidation", set_used,
                version_used);
  endtask

  task automatic test_lock_core_reset();
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    bit [407:0] old_set = random_set();
    bit [407:0] new_set = random_set();
    int waited = 0;
    note("lock_core_reset: a core reset alone in a locked rewrite leaves the set whole for the next slice");
    write_set(0, old_set, 0, 12);
    reg_write(ADDR_LOCK, 32'h1);
    write_set(0, new_set, 0, 3);
    note("LOCK = 1 and words 0 to 3 of the new set acknowledged; rst_n low for 2 clk periods");
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 0;
    #(2.0 * period_ns);
    rst_n = 1;

    // A request in the first cycle after the core leaves reset
    request_words.push_back(request_word(0, 0, 28'h0));
    wait_accepted(1, "request after the reset");
    // Edge 4 after the release is the first at which the logic is out of reset
    if (accepted[0].run != 5)
      fail($sformatf("request accepted at edge %0d after the release, not in the first cycle", accepted[0].run));
    note("request accepted at edge 5 after the release, the first cycle out of reset");

    // The firmware, not told of the reset, finishes the rewrite
    write_set(0, new_set, 4, 12);
    reg_write(ADDR_LOCK, 32'h0);
    wait_llrs(1, "slice after the reset");
    sets.push_back(old_set);
    sets.push_back(new_set);
    versions = '{0};
    check_slice(0, sets, versions, 0, "slice after the core reset", set_used, version_used);
  endtask

  task automatic test_lock_reset_before_words();
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    bit [407:0] old_set = random_set();
    bit [407:0] new_set = random_set();
    note("lock_reset_before_words: a core reset between LOCK = 1 and the first word leaves the set held");
    write_set(0, old_set, 0, 12);
    reg_write(ADDR_LOCK, 32'h1);
    note("LOCK = 1 acknowledged; rst_n low for 2 clk periods");
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 0;
    #(2.0 * period_ns);
    rst_n = 1;
    while (!core_open) @(posedge clk);

    // The firmware, not told of the reset, writes its words; a request for the
    // set comes in the middle of them
    write_set(0, new_set, 0, 3);
    request_words.push_back(request_word(0, 0, 28'h0));
    wait_accepted(1, "request in the rewrite");
    note("request for set 0 accepted after words 0 to 3");
    write_set(0, new_set, 4, 12);
    reg_write(ADDR_LOCK, 32'h0);
    wait_llrs(1, "slice after the reset");
    sets.push_back(old_set);
    sets.push_back(new_set);
    versions = '{0};
    check_slice(0, sets, versions, 0, "slice named in the rewrite", set_used, version_used);
  endtask

  task automatic test_lock_rmw_core_reset();
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    bit [407:0] old_set = random_set();
    bit [407:0] new_set = random_set();
    bit [31:0] value;
    note("lock_rmw_core_reset: another task's read-modify-write of LOCK after a core reset leaves a locked set whole");
    write_set(0, old_set, 0, 12);
    // Task A sets its bit by read-modify-write and writes words 0 to 3
    reg_read(ADDR_LOCK, value);
    reg_write(ADDR_LOCK, value | 32'h1);
    write_set(0, new_set, 0, 3);
    note("task A: LOCK bit 0 set and words 0 to 3 of the new set acknowledged; rst_n low for 2 clk periods");
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 0;
    #(2.0 * period_ns);
    rst_n = 1;

    // A request in the first cycle after the core leaves reset
    request_words.push_back(request_word(0, 0, 28'h0));
    wait_accepted(1, "request after the reset");
    if (accepted[0].run != 5)
      fail($sformatf("request accepted at edge %0d after the release, not in the first cycle", accepted[0].run));
    note("request for set 0 accepted at edge 5 after the release, the first cycle out of reset");

    // Task B sets the bit of set 2 by read-modify-write
    reg_read(ADDR_LOCK, value);
    note($sformatf("task B: LOCK reads %08h after the core reset", value));
    reg_write(ADDR_LOCK, value | 32'h4);

    // Task A, not told of the reset, finishes its rewrite and clears its bit;
    // then task B clears its own
    write_set(0, new_set, 4, 12);
    reg_read(ADDR_LOCK, value);
    reg_write(ADDR_LOCK, value & ~32'h1);
    reg_read(ADDR_LOCK, value);
    reg_write(ADDR_LOCK, value & ~32'h4);
    wait_llrs(1, "slice after the reset");
    sets.push_back(old_set);
    sets.push_back(new_set);
    versions = '{0};
    check_slice(0, sets, versions, 0, "slice after the core reset", set_used, version_used);
  endtask

  task automatic test_lock_read_core_reset();
    bit [407:0] sets [$];
    int versions [$];
    int set_used;
    int version_used;
    bit [407:0] old_set = random_set();
    bit [407:0] new_set = random_set();
    bit [31:0] value;
    note("lock_read_core_reset: a read of LOCK after a core reset and before the first word leaves the set locked");
    write_set(0, old_set, 0, 12);
    reg_write(ADDR_LOCK, 32'h1);
    note("LOCK = 1 acknowledged; rst_n low for 2 clk periods");
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 0;
    #(2.0 * period_ns);
    rst_n = 1;
    while (!core_open) @(posedge clk);

    // The firmware, not told of the reset, reads LOCK and writes its words; a
    // request for the set comes after word 4
    reg_read(ADDR_LOCK, value);
    note($sformatf("LOCK reads %08h after the core reset", value));
    write_set(0, new_set, 0, 4);
    request_words.push_back(request_word(0, 0, 28'h0));
    wait_accepted(1, "request in the rewrite");
    note("request for set 0 accepted after words 0 to 4");
    write_set(0, new_set, 5, 12);
    reg_write(ADDR_LOCK, 32'h0);
    wait_llrs(1, "slice after the reset");
    sets.push_back(old_set);
    sets.push_back(new_set);
    versions = '{0};
    check_slice(0, sets, versions, 0, "slice named in the rewrite", set_used, version_used);
  endtask

  initial begin
    bit [31:0] access_data;
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = (period_ps / 5) / 1000.0;
    reg_phase_ns = ((seed * 1559) % 4000) / 1000.0 + 0.0005;
    random_state = 64'(seed) * 64'h2545F4914F6CDD1D;
    note($sformatf("test %s, clk period %0.3f ns, reg_clk 4.000 ns, phase %0.4f ns", test_name, period_ns,
                   reg_phase_ns));

    fork
      run_core_clock();
      run_reg_clock();
      drive_ports();
      run_decoder();
      begin
        #(400_000.0);
        fail("watchdog: the run took longer than 400 us");
      end
    join_none

    // Power-up: both resets for six reg_clk periods
    #(24.0);
    rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(posedge reg_clk);
    reg_read(ADDR_ID, access_data);
    if (access_data != ID_VALUE) fail($sformatf("ID reads %08h", access_data));

    case (test_name)
      "inval_after_ack": test_inval_after_ack();
      "inval_mixed_planes": test_inval_mixed_planes();
      "inval_during_transfer": test_inval_during_transfer();
      "lock_core_reset": test_lock_core_reset();
      "lock_reset_before_words": test_lock_reset_before_words();
      "lock_rmw_core_reset": test_lock_rmw_core_reset();
      "lock_read_core_reset": test_lock_read_core_reset();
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
