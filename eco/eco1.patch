diff --git a/model/raker_model.py b/model/raker_model.py
index e359b94..b225864 100644
--- a/model/raker_model.py
+++ b/model/raker_model.py
@@ -113,6 +113,47 @@ def sense_word(bins):
     return sum(x << (6 * lane) for lane, x in enumerate(bins))
 
 
+# Quantizer shift of each slice
+
+def load_window(request, previous_start, start, locked=None):
+    """Earliest and latest time at which a slice's shadow load starts.
+
+    The load waits for the slice's request and for beat 0 of the slice before
+    it, which frees the shadow copy, and starts before the slice's own beat 0.
+    previous_start is None for the first slice after a reset. locked is the
+    time from the acknowledge of the write that sets the set's LOCK bit to the
+    request of the write that clears it, when the slice waits on it.
+    """
+    opens = request if previous_start is None else max(request, previous_start)
+    if locked is not None and locked[0] <= opens < locked[1]:
+        opens = locked[1]
+    return opens, start
+
+
+def slice_shifts(writes, window, initial=0):
+    """Shifts that a slice may take from CONTROL.LLR_SHIFT.
+
+    writes lists (request, acknowledge, value) of each CONTROL write in order.
+    A write lands at some time from its request to its acknowledge, and the
+    slice takes the value held when its load starts, somewhere in window.
+    """
+    opens, closes = window
+    held = initial
+    shifts = set()
+    for request, acknowledge, value in writes:
+        if acknowledge < opens:
+            held = value
+        elif request <= closes:
+            shifts.add(value)
+    return shifts | {held}
+
+
+def one_shift(beat_shifts, allowed):
+    """The shift of every beat of a slice, or None if the beats mix shifts or leave allowed."""
+    used = set(beat_shifts)
+    return used.pop() if len(used) == 1 and used <= allowed else None
+
+
 # Quantizer edge cases
 
 def raw_values():
@@ -611,6 +652,26 @@ def self_test():
     no_minus_eight = all(((b >> (4 * f)) & 0xF) != 8 for b in beats for f in range(24))
     checker.check("no LLR field is -8", no_minus_eight)
 
+    # Shift of a slice
+    window = load_window(100, 40, 300)
+    checker.check("a load waits for its request and for beat 0 of the slice before",
+                  window == (100, 300) and load_window(100, 250, 300) == (250, 300)
+                  and load_window(100, None, 300) == (100, 300))
+    checker.check("a locked set holds the window shut until the lock is cleared",
+                  slice_shifts([(120, 160, 9)], load_window(100, 40, 300, (80, 200)), 5) == {9})
+    checker.check("no write leaves the reset value", slice_shifts([], window) == {0})
+    checker.check("a write acknowledged before the window gives the new value",
+                  slice_shifts([(20, 60, 5), (70, 99, 9)], window) == {9})
+    checker.check("a write requested after beat 0 does not reach the slice",
+                  slice_shifts([(20, 60, 5), (301, 340, 9)], window) == {5})
+    checker.check("a write in flight as the window opens gives either value",
+                  slice_shifts([(20, 60, 5), (90, 130, 9)], window) == {5, 9})
+    checker.check("each write inside the window adds its value",
+                  slice_shifts([(120, 160, 9), (200, 240, 2)], window, 5) == {2, 5, 9})
+    checker.check("a slice takes one allowed shift for every beat",
+                  one_shift([9] * BEATS, {5, 9}) == 9 and one_shift([5] * BEATS, {9}) is None
+                  and one_shift([5] * 2040 + [9] * 8, {5, 9}) is None)
+
     # Lane cycles
     checker.check("a slice takes 2,731 lane cycles", LANE_CYCLES == 2731, str(LANE_CYCLES))
     cells = [lane_cell(t, lane) for t in range(LANE_CYCLES) for lane in range(LANES)]
diff --git a/rtl/raker_ice.v b/rtl/raker_ice.v
index 48cfb31..1a650f9 100644
--- a/rtl/raker_ice.v
+++ b/rtl/raker_ice.v
@@ -116,6 +116,7 @@ module raker_ice #(parameter LANES = 6) (
   wire [383:0] means_east;
   wire [23:0]  scales_east;
   wire [3:0]   llr_shift;
+  wire [3:0]   quantizer_shift;
   wire [3:0]   lock;
   wire         inval_valid;
   wire         inval_all;
@@ -307,6 +308,8 @@ module raker_ice #(parameter LANES = 6) (
     .shadow_full    (shadow_full),
     .load_busy      (load_busy),
     .swap           (param_swap),
+    .control_shift  (llr_shift),
+    .quantizer_shift(quantizer_shift),
     .means_west     (means_west),
     .scales_west    (scales_west),
     .means_east     (means_east),
@@ -350,7 +353,7 @@ module raker_ice #(parameter LANES = 6) (
         .plane_bits   (plane_bits),
         .means        ((i < LANES / 2) ? means_west : means_east),
         .scales       ((i < LANES / 2) ? scales_west : scales_east),
-        .llr_shift    (llr_shift),
+        .llr_shift    (quantizer_shift),
         .lane_llr     (lane_llr[12 * i +: 12])
       );
     end
diff --git a/rtl/raker_params.v b/rtl/raker_params.v
index d6b2260..b5f02ef 100644
--- a/rtl/raker_params.v
+++ b/rtl/raker_params.v
@@ -5,7 +5,7 @@ module raker_params (
   input param_wr_valid, output param_wr_ready, input [1:0] param_wr_set, input [3:0] param_wr_word, input [31:0] param_wr_data,
   input [1:0] param_rd_set, input [3:0] param_rd_word, output [31:0] param_rd_data,
   input load_start, input [1:0] load_set, output shadow_full, output load_busy,
-  input swap,
+  input swap, input [3:0] control_shift, output [3:0] quantizer_shift,
   output [383:0] means_west, output [23:0] scales_west, output [383:0] means_east, output [23:0] scales_east);
 
   genvar set;
@@ -164,6 +164,40 @@ module raker_params (
   always @(posedge active_east_clk)
     active_east <= shadow_east;
 
+  // Quantizer shift of each slice
+  // The shift is taken with the parameter set at load start and follows it
+  // into the active copy at the swap. The quantizer stage sits four edges
+  // behind the stage that reads the active means, so the quantizer takes the
+  // new shift four edges after the swap, with the slice's first beat.
+  reg [3:0] shadow_shift;
+  reg [3:0] active_shift;
+  reg [3:0] slice_shift;
+  reg [4:1] swap_delay;
+
+  always @(posedge clk) begin
+    if (load_start)
+      shadow_shift <= control_shift;
+  end
+
+  always @(posedge clk) begin
+    if (swap)
+      active_shift <= shadow_shift;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      swap_delay <= 4'd0;
+    else
+      swap_delay <= {swap_delay[3:1], swap};
+  end
+
+  always @(posedge clk) begin
+    if (swap_delay[4])
+      slice_shift <= active_shift;
+  end
+
+  assign quantizer_shift = slice_shift;
+
   assign means_west = active_west[383:0];
   assign scales_west = active_west[407:384];
   assign means_east = active_east[383:0];
diff --git a/tb/raker_ice_tb.sv b/tb/raker_ice_tb.sv
index 9013955..6a57601 100644
--- a/tb/raker_ice_tb.sv
+++ b/tb/raker_ice_tb.sv
@@ -382,6 +382,21 @@ module raker_ice_tb;
         field[4 * page +: 4] = quantize(page_llr(metric, page), shift);
       return field;
     endfunction
+
+    // Raw LLRs of the eight cells of a beat, field order as on llr_data
+    static function void beat_raw(bit [407:0] set, bit [47:0] bin_word, int column [8], output int raw [24]);
+      for (int lane = 0; lane < 8; lane++) begin
+        int metric [8];
+        cell_metrics(set, int'(bin_word[6 * lane +: 6]), column[lane], metric);
+        for (int page = 0; page < 3; page++) raw[3 * lane + page] = page_llr(metric, page);
+      end
+    endfunction
+
+    static function bit [95:0] quantize_beat(int raw [24], int shift);
+      bit [95:0] beat;
+      for (int field = 0; field < 24; field++) beat[4 * field +: 4] = quantize(raw[field], shift);
+      return beat;
+    endfunction
   endclass
 
   function automatic bit [407:0] quant_set(int index);
@@ -418,11 +433,15 @@ module raker_ice_tb;
     bit flag;
     bit [1:0] set;
     bit [27:0] tag;
-    int shift;
+    bit [15:0] shift_mask;
+    bit load_done;
     int quant_case;
     int param_options [$];
     int data_options [$];
+    int shift_options [$];
     bit alive [$];
+    bit [15:0] rival_shifts;
+    int told_apart;
     int sent;
     int received;
     longint accept_edge;
@@ -439,8 +458,11 @@ module raker_ice_tb;
       flag = 0;
       set = 0;
       tag = 0;
-      shift = 0;
+      shift_mask = 0;
+      load_done = 0;
       quant_case = -1;
+      rival_shifts = 0;
+      told_apart = 0;
       sent = 0;
       received = 0;
       accept_edge = 0;
@@ -451,8 +473,22 @@ module raker_ice_tb;
     endfunction
 
     function string describe();
-      if (!flag) return $sformatf("slice %0d (flag 0, set %0d, shift %0d)", id, set, shift);
-      return $sformatf("slice %0d (flag 1, set %0d, tag 0x%07h, shift %0d)", id, set, tag, shift);
+      if (!flag) return $sformatf("slice %0d (flag 0, set %0d, %s)", id, set, shift_text(shift_mask));
+      return $sformatf("slice %0d (flag 1, set %0d, tag 0x%07h, %s)", id, set, tag, shift_text(shift_mask));
+    endfunction
+
+    // Shifts of a mask as "shift 4", "shifts 4 or 9", "shifts 1, 4 or 9"
+    static function string shift_text(bit [15:0] mask, string conjunction = "or");
+      string text = "";
+      int count = 0;
+      int total = $countones(mask);
+      if (total == 0) return "shift open";
+      for (int shift = 0; shift < 16; shift++) begin
+        if (!mask[shift]) continue;
+        count++;
+        text = {text, count == 1 ? "" : count == total ? {" ", conjunction, " "} : ", ", $sformatf("%0d", shift)};
+      end
+      return {total == 1 ? "shift " : "shifts ", text};
     endfunction
   endclass
 
@@ -567,13 +603,22 @@ module raker_ice_tb;
     slice.alive = grown;
   endfunction
 
-  function automatic bit [95:0] expected_beat(Slice slice, int param_version, int data_version,
-                                              int index, bit [47:0] bin_word);
-    bit [407:0] set = param_versions[param_version];
+  // Take the shifts collected over the load window once beat 0 is accepted
+  // Each parameter and data option is repeated once for every shift.
+  function automatic void fix_shift_options(Slice slice);
+    bit grown [$];
+    for (int shift = 0; shift < 16; shift++)
+      if (slice.shift_mask[shift]) slice.shift_options.push_back(shift);
+    foreach (slice.alive[combo])
+      repeat (slice.shift_options.size()) grown.push_back(slice.alive[combo]);
+    slice.alive = grown;
+  endfunction
+
+  // Neighbor column of each cell of a beat
+  function automatic void beat_columns(Slice slice, int data_version, int index, output int column [8]);
     bit [63:0] lower = 0;
     bit [63:0] middle = 0;
     bit [63:0] upper = 0;
-    bit [95:0] beat;
     if (slice.flag) begin
       lower = plane_word(slice.tag, data_version, 0, index / 8);
       middle = plane_word(slice.tag, data_version, 1, index / 8);
@@ -581,10 +626,8 @@ module raker_ice_tb;
     end
     for (int lane = 0; lane < 8; lane++) begin
       int position = 8 * (index % 8) + lane;
-      int column = slice.flag ? level_of_code[{upper[position], middle[position], lower[position]}] : 0;
-      beat[12 * lane +: 12] = Llr::cell_field(set, int'(bin_word[6 * lane +: 6]), column, slice.shift);
+      column[lane] = slice.flag ? level_of_code[{upper[position], middle[position], lower[position]}] : 0;
     end
-    return beat;
   endfunction
 
   // Sequencer, decoder and sink settings
@@ -615,6 +658,15 @@ module raker_ice_tb;
   int current_shift = 0;
   bit [3:0] lock_bits = 0;
 
+  // CONTROL and LOCK as the register port shows them
+  // A write lands at some edge between the rise of its reg_req and the rise
+  // of its reg_ack, so control_held keeps the old and the new value in between.
+  bit [15:0] control_held = 16'b1;
+  bit [3:0] lock_sure = 0;
+  bit pending_write = 0;
+  bit [7:0] pending_address = 0;
+  bit [31:0] pending_data = 0;
+
   // Beats between the sense and LLR ports
   Slice inflight_slice [$];
   int inflight_index [$];
@@ -772,6 +824,12 @@ module raker_ice_tb;
     expected_malformed = 0;
     current_shift = 0;
     lock_bits = 0;
+
+    // Keep a CONTROL write caught by the reset possible, since it may land before or after it
+    control_held = 16'b1;
+    if (pending_write && pending_address == ADDR_CONTROL) control_held[pending_data[3:0]] = 1;
+    lock_sure = 0;
+    pending_write = 0;
     for (int set = 0; set < 4; set++) param_window[set] = 0;
   endfunction
 
@@ -781,7 +839,6 @@ module raker_ice_tb;
     slice.flag = req_data[54];
     slice.set = req_data[53:52];
     slice.tag = {req_data[47:24], req_data[51:48]};
-    slice.shift = current_shift;
     slice.quant_case = presented_case;
     slice.accept_edge = core_edge;
     slice.param_options.push_back(param_current[slice.set]);
@@ -804,6 +861,10 @@ module raker_ice_tb;
       return;
     end
     slice = sense_todo[0];
+    if (slice.sent == 0) begin
+      if (!slice.load_done) slice.shift_mask |= control_held;
+      fix_shift_options(slice);
+    end
     inflight_slice.push_back(slice);
     inflight_index.push_back(slice.sent);
     inflight_bins.push_back(sense_data);
@@ -835,23 +896,40 @@ module raker_ice_tb;
     int index = inflight_index[0];
     bit [47:0] bin_word = inflight_bins[0];
     int width = slice.data_options.size();
+    int shifts = slice.shift_options.size();
     int alive_count = 0;
     bit [95:0] first_expected = 0;
     bit have_expected = 0;
+    bit [15:0] tried = 0;
+    int matched_raw [24];
     if (llr_last !== (index == BEATS - 1))
       fail($sformatf("%s beat %0d: llr_last is %0b", slice.describe(), index, llr_last));
+
+    // Compute raw LLRs once per parameter and data option, then quantize with each allowed shift
     for (int p = 0; p < slice.param_options.size(); p++) begin
       for (int d = 0; d < width; d++) begin
-        if (slice.alive[p * width + d]) begin
-          bit [95:0] beat = expected_beat(slice, slice.param_options[p], slice.data_options[d], index, bin_word);
-          if (!have_expected) begin
-            first_expected = beat;
-            have_expected = 1;
+        int combo = (p * width + d) * shifts;
+        int column [8];
+        int raw [24];
+        bit any = 0;
+        for (int s = 0; s < shifts; s++) any |= slice.alive[combo + s];
+        if (!any) continue;
+        beat_columns(slice, slice.data_options[d], index, column);
+        Llr::beat_raw(param_versions[slice.param_options[p]], bin_word, column, raw);
+        for (int s = 0; s < shifts; s++) begin
+          if (slice.alive[combo + s]) begin
+            bit [95:0] beat = Llr::quantize_beat(raw, slice.shift_options[s]);
+            tried[slice.shift_options[s]] = 1;
+            if (!have_expected) begin
+              first_expected = beat;
+              have_expected = 1;
+            end
+            if (beat == llr_data) begin
+              if (alive_count == 0) matched_raw = raw;
+              alive_count++;
+            end else
+              slice.alive[combo + s] = 0;
           end
-          if (beat == llr_data)
-            alive_count++;
-          else
-            slice.alive[p * width + d] = 0;
         end
       end
     end
@@ -861,9 +939,18 @@ module raker_ice_tb;
         if (first_expected[12 * lane +: 12] != llr_data[12 * lane +: 12])
           cells = {cells, $sformatf(" cell %0d bin %0d expected %03h seen %03h;", 8 * index + lane,
                                     bin_word[6 * lane +: 6], first_expected[12 * lane +: 12], llr_data[12 * lane +: 12])};
-      fail($sformatf("%s beat %0d: expected %024h, seen %024h:%s", slice.describe(), index,
-                     first_expected, llr_data, cells));
+      fail($sformatf("%s beat %0d matches no allowed option, %s tried; expected %024h, seen %024h:%s",
+                     slice.describe(), index, Slice::shift_text(tried, "and"), first_expected, llr_data, cells));
     end
+
+    // Count beats that exactly one of the rival shifts explains
+    if (slice.rival_shifts != 0 && alive_count > 0) begin
+      int explained = 0;
+      for (int shift = 0; shift < 16; shift++)
+        if (slice.rival_shifts[shift] && Llr::quantize_beat(matched_raw, shift) == llr_data) explained++;
+      if (explained == 1) slice.told_apart++;
+    end
+
     if (slice.distinct && slice.flag)
       for (int position = 0; position < 8; position++)
         offset_hits[(8 * index + position) % 128][(8 * index + position) % LANES]++;
@@ -877,9 +964,11 @@ module raker_ice_tb;
       string used = "";
       for (int p = 0; p < slice.param_options.size(); p++)
         for (int d = 0; d < width; d++)
-          if (slice.alive[p * width + d])
-            used = {used, $sformatf(" params v%0d", slice.param_options[p]),
-                    slice.flag ? $sformatf(" data v%0d", slice.data_options[d]) : ""};
+          for (int s = 0; s < shifts; s++)
+            if (slice.alive[(p * width + d) * shifts + s])
+              used = {used, $sformatf(" params v%0d", slice.param_options[p]),
+                      slice.flag ? $sformatf(" data v%0d", slice.data_options[d]) : "",
+                      shifts > 1 ? $sformatf(" shift %0d", slice.shift_options[s]) : ""};
       note($sformatf("%s complete, 2048 beats match,%s", slice.describe(), used));
       if (slices.size() == 0 || slices[0] != slice)
         fail($sformatf("%s completed out of order", slice.describe()));
@@ -914,6 +1003,23 @@ module raker_ice_tb;
     end
   endfunction
 
+  // Collect the shifts that CONTROL may hold while the next slice's shadow load may start
+  // The window opens once the slice is accepted and the slice before it has
+  // taken beat 0, and it stays shut while the slice's set is surely locked.
+  function automatic void note_load_window();
+    Slice slice = null;
+    if (sense_todo.size() > 0 && sense_todo[0].sent == 0)
+      slice = sense_todo[0];
+    else if (sense_todo.size() > 1)
+      slice = sense_todo[1];
+    if (slice != null && !slice.load_done && !lock_sure[slice.set]) slice.shift_mask |= control_held;
+  endfunction
+
+  // Close the window once sense_ready offers beat 0, because that needs the slice's set in the shadow
+  function automatic void note_load_done();
+    if (sense_ready && sense_todo.size() > 0 && sense_todo[0].sent == 0) sense_todo[0].load_done = 1;
+  endfunction
+
   function automatic void note_sense_stall();
     if (sense_todo.size() > 0)
       if (sense_todo[0].sent > 0) sense_stall_phase[sense_todo[0].sent % 8] = 1;
@@ -1103,7 +1209,9 @@ module raker_ice_tb;
       advance_flow();
 
       if (sense_valid && !sense_ready) note_sense_stall();
+      note_load_done();
       if (sense_fire) accept_sense();
+      note_load_window();
 
       if (llr_valid) sample_llr();
       if (inflight_slice.size() == 0) llr_clean = 1;
@@ -1178,6 +1286,26 @@ module raker_ice_tb;
     previous_reg_rdata = reg_rdata;
   end
 
+  // Track CONTROL and LOCK writes from their handshake
+  always @(posedge reg_req) begin
+    pending_write = reg_we;
+    pending_address = reg_addr;
+    pending_data = reg_wdata;
+    if (reg_we && reg_addr == ADDR_CONTROL) control_held[reg_wdata[3:0]] = 1;
+    if (reg_we && reg_addr == ADDR_LOCK) lock_sure &= reg_wdata[3:0];
+  end
+
+  realtime reg_ack_rise_time = 0;
+  longint reg_ack_core_edge = 0;
+
+  always @(posedge reg_ack) begin
+    reg_ack_rise_time = $realtime;
+    reg_ack_core_edge = core_edge;
+    if (pending_write && pending_address == ADDR_CONTROL) control_held = 16'b1 << pending_data[3:0];
+    if (pending_write && pending_address == ADDR_LOCK) lock_sure = pending_data[3:0];
+    pending_write = 0;
+  end
+
   // Clocks
   task automatic run_core_clock();
     forever begin
@@ -2161,6 +2289,147 @@ module raker_ice_tb;
     check_counters();
   endtask
 
+  // Write LLR_SHIFT and expect the new value from a read at once
+  task automatic write_shift(int shift);
+    set_shift(shift);
+    expect_reg(ADDR_CONTROL, shift);
+  endtask
+
+  task automatic wait_sent(Slice slice, int count, int limit);
+    int waited = 0;
+    while (slice.sent < count) begin
+      core_cycle();
+      if (++waited > limit) fail($sformatf("hang waiting for sense beat %0d of %s", count, slice.describe()));
+    end
+  endtask
+
+  function automatic bit [15:0] surviving_shifts(Slice slice);
+    bit [15:0] mask = 0;
+    int shifts = slice.shift_options.size();
+    foreach (slice.alive[combo])
+      if (slice.alive[combo]) mask[slice.shift_options[combo % shifts]] = 1;
+    return mask;
+  endfunction
+
+  task automatic test_shift_stream();
+    // Shifts 1, 5, 6 and 9 give different LLRs on almost every beat of random sets and bins
+    int shift [7] = '{5, 9, 1, 6, 9, 1, 5};
+    bit [15:0] written = 0;
+    bit [27:0] tag = random_tag();
+    Slice stream [$];
+    int base;
+    note("shift stream: LLR_SHIFT written while slices stream back to back");
+    foreach (shift[index]) written[shift[index]] = 1;
+    prepare_sets();
+    fill_delay_max = 8;
+    write_shift(shift[0]);
+    base = accepted_slices.size();
+
+    // Write in the middle of a slice with no request behind it
+    send(0, 0, random_tag());
+    wait_accepted(base + 1, 2000, "sending the first slice");
+    stream.push_back(accepted_slices[base]);
+    stream[0].rival_shifts = written;
+    wait_sent(stream[0], 400, 4000);
+    write_shift(shift[1]);
+    note($sformatf("LLR_SHIFT %0d written at beat %0d of slice %0d, no slice queued", shift[1], stream[0].sent, stream[0].id));
+
+    // Queue four slices behind it
+    send(1, 1, tag);
+    send(0, 2, random_tag());
+    send(0, 3, random_tag());
+    send(1, 0, tag);
+    wait_accepted(base + 5, 4000, "queueing four slices");
+    for (int index = 1; index < 5; index++) begin
+      stream.push_back(accepted_slices[base + index]);
+      stream[index].rival_shifts = written;
+    end
+
+    // Write in the last beats of a slice
+    wait_sent(stream[1], BEATS - 18, 8000);
+    write_shift(shift[2]);
+    note($sformatf("LLR_SHIFT %0d written from beat %0d of slice %0d", shift[2], BEATS - 18, stream[1].id));
+
+    // Write right after beat 0, while the shadow load of the next slice runs
+    wait_sent(stream[3], 1, 8000);
+    write_shift(shift[3]);
+    note($sformatf("LLR_SHIFT %0d written after beat 0 of slice %0d, as slice %0d loads", shift[3], stream[3].id, stream[4].id));
+
+    // Write a few beats before beat 0, to land as the load behind that slice starts
+    send(0, 1, random_tag());
+    wait_accepted(base + 6, 2000, "queueing the sixth slice");
+    stream.push_back(accepted_slices[base + 5]);
+    stream[5].rival_shifts = written;
+    wait_sent(stream[3], BEATS - 8, 8000);
+    write_shift(shift[4]);
+    note($sformatf("LLR_SHIFT %0d written from beat %0d of slice %0d, near the load of slice %0d",
+                   shift[4], BEATS - 8, stream[3].id, stream[5].id));
+
+    // Write while the next slice waits on its set's lock, then release it
+    set_lock(4'b0100);
+    send(0, 2, random_tag());
+    wait_accepted(base + 7, 2000, "queueing the locked slice");
+    stream.push_back(accepted_slices[base + 6]);
+    stream[6].rival_shifts = written;
+    wait_sent(stream[5], 300, 8000);
+    write_shift(shift[5]);
+    set_lock(0);
+    note($sformatf("LLR_SHIFT %0d written at beat %0d of slice %0d, slice %0d held by the lock of set 2",
+                   shift[5], stream[5].sent, stream[5].id, stream[6].id));
+
+    // Write while a loaded slice waits for its beat 0, with one more slice queued
+    // The pause after the last beat before it keeps sense_ready high for beat 0
+    // long enough for the write to be acknowledged first.
+    send(0, 3, random_tag());
+    send(0, 0, random_tag());
+    wait_accepted(base + 9, 4000, "queueing the last two slices");
+    for (int index = 7; index < 9; index++) begin
+      stream.push_back(accepted_slices[base + index]);
+      stream[index].rival_shifts = written;
+    end
+    stream[6].pause_after[BEATS - 1] = 200;
+    wait_sent(stream[6], BEATS, 8000);
+    while (!sense_ready) core_cycle();
+    write_shift(shift[6]);
+    if (stream[7].sent != 0) fail($sformatf("slice %0d took beat 0 before LLR_SHIFT was written", stream[7].id));
+    note($sformatf("LLR_SHIFT %0d written while slice %0d waited for beat 0 with its set loaded", shift[6], stream[7].id));
+    wait_idle(20000, "streaming the shift slices");
+
+    // Expect one shift where no write raced the load window
+    begin
+      int exact [5] = '{0, 1, 6, 7, 8};
+      int value [5] = '{shift[0], shift[1], shift[5], shift[5], shift[6]};
+      foreach (exact[index])
+        if (stream[exact[index]].shift_mask != 16'b1 << value[index])
+          fail($sformatf("%s allows %s, expected shift %0d alone", stream[exact[index]].describe(),
+                         Slice::shift_text(stream[exact[index]].shift_mask), value[index]));
+    end
+
+    // Report which value each raced slice took
+    foreach (stream[index])
+      if ($countones(stream[index].shift_mask) > 1)
+        note($sformatf("slice %0d took %s of %s", stream[index].id, Slice::shift_text(surviving_shifts(stream[index])),
+                       Slice::shift_text(stream[index].shift_mask)));
+
+    // Check that each beat tells the written shifts apart and that no slice waited
+    for (int index = 0; index < stream.size(); index++) begin
+      if (stream[index].told_apart < BEATS - 48)
+        fail($sformatf("%s: only %0d of 2048 beats tell %s apart", stream[index].describe(), stream[index].told_apart,
+                       Slice::shift_text(written)));
+      if (index > 0 && index != 7 && stream[index].first_llr_edge - stream[index - 1].first_llr_edge != SLICE_CYCLES)
+        fail($sformatf("%s started %0d cycles after the slice before, expected %0d", stream[index].describe(),
+                       stream[index].first_llr_edge - stream[index - 1].first_llr_edge, SLICE_CYCLES));
+    end
+    begin
+      int fewest = BEATS;
+      foreach (stream[index]) if (stream[index].told_apart < fewest) fewest = stream[index].told_apart;
+      note($sformatf("%0d slices back to back but for the held one, each at least %0d of 2048 beats telling %s apart",
+                     stream.size(), fewest, Slice::shift_text(written)));
+    end
+    check_fill_requests(tag, 1);
+    check_counters();
+  endtask
+
   task automatic test_core_reset();
     bit [27:0] pool [6];
     note("core reset: rst_n alone for two clk periods, mid-traffic");
@@ -2210,6 +2479,118 @@ module raker_ice_tb;
     check_counters();
   endtask
 
+  // Core reset while a CONTROL write is in flight on the register port
+  // Each placement puts the fall of rst_n a number of reg_clk periods after
+  // reg_req rises, then moves it off the clk edges. The first slice after the
+  // reset must use 0 or the written shift for every LLR, and CONTROL must read
+  // the same value once the write is acknowledged.
+  task automatic test_shift_reset();
+    real placement [10] = '{0.2, 1.0, 2.0, 3.0, 4.0, 4.5, 5.0, 5.5, 6.0, 6.5};
+    int shift [4] = '{5, 9, 6, 8};
+    int early = 0;
+    int late = 0;
+    int took_written = 0;
+    int took_zero = 0;
+    int raced = 0;
+    note("shift reset: rst_n asserted while an LLR_SHIFT write is in flight");
+    prepare_sets();
+    foreach (placement[index]) begin
+      int written = shift[index % 4];
+      bit [15:0] rivals = (16'b1 << written) | 16'b1;
+      realtime request_time;
+      realtime reset_time;
+      realtime gap;
+      longint write_ack_edge;
+      bit acked_before;
+      bit [31:0] control;
+      bit [15:0] used;
+      Slice first_slice;
+      Slice next_slice;
+      int base;
+      wait_idle(12000, "settling before the shift reset");
+
+      // Start the write and place the reset inside its handshake
+      start_background(1, ADDR_CONTROL, 32'(written), 0);
+      @(posedge reg_req);
+      request_time = $realtime;
+      #(4.0 * placement[index]);
+      @(posedge clk);
+      #(core_fraction());
+      acked_before = reg_ack_rise_time > request_time;
+      reset_time = $realtime;
+      rst_n = 0;
+      #(2 * period_ns);
+      rst_n = 1;
+      core_cycle();
+
+      // Offer the first slice at the first edge the core takes it
+      base = accepted_slices.size();
+      send(0, index % 4, random_tag());
+      after_core_reset($sformatf("shift reset %0d", index));
+      check_first_offer();
+      wait_accepted(base + 1, 2000, "sending the first slice after the shift reset");
+      first_slice = accepted_slices[base];
+      first_slice.rival_shifts = rivals;
+
+      // Read CONTROL once the write has been acknowledged
+      wait_background();
+      if (!background_completed) fail("CONTROL write cut by the core reset was never acknowledged");
+      gap = reg_ack_rise_time - reset_time;
+      write_ack_edge = reg_ack_core_edge;
+      if (acked_before) begin
+        note($sformatf("placement %0d: reg_ack rose %0.3f ns before rst_n fell", index, -gap));
+      end else begin
+        if (reset_time - request_time < 4.0) early++;
+        if (gap < 4.0) late++;
+        note($sformatf("placement %0d: rst_n fell %0.3f ns after reg_req rose and %0.3f ns before reg_ack rose",
+                       index, reset_time - request_time, gap));
+      end
+      reg_read(ADDR_CONTROL, control);
+      if (acked_before ? control != 0 : control != 0 && control != written)
+        fail($sformatf("CONTROL reads %08h after the core reset, expected %s", control,
+                       acked_before ? "0" : $sformatf("0 or %0d", written)));
+
+      // Check that the first slice used one shift, the one CONTROL holds
+      wait_idle(12000, "streaming the first slice after the shift reset");
+      used = surviving_shifts(first_slice);
+      if ((used & ~rivals) != 0 || used == 0)
+        fail($sformatf("%s took %s, expected shift 0 or %0d", first_slice.describe(), Slice::shift_text(used), written));
+      if (first_slice.told_apart < BEATS - 48)
+        fail($sformatf("%s: only %0d of 2048 beats tell %s apart", first_slice.describe(), first_slice.told_apart,
+                       Slice::shift_text(rivals)));
+      else if (used != 16'b1 << control[3:0]) begin
+        // Allow a write performed again after the reset to land after the slice's load window opened
+        if (write_ack_edge < first_slice.accept_edge + 2)
+          fail($sformatf("%s took %s while CONTROL reads %0d, acknowledged before its load window opened",
+                         first_slice.describe(), Slice::shift_text(used), control));
+        raced++;
+      end
+      if (used == 16'b1) took_zero++; else took_written++;
+      note($sformatf("%s took %s, CONTROL reads %0d, reg_ack rose %0d edges after the request was accepted",
+                     first_slice.describe(), Slice::shift_text(used), control, write_ack_edge - first_slice.accept_edge));
+
+      // Expect the read value alone on the next slice
+      control_held = 16'b1 << control[3:0];
+      current_shift = int'(control[3:0]);
+      base = accepted_slices.size();
+      send(0, (index + 1) % 4, random_tag());
+      wait_accepted(base + 1, 2000, "sending the slice after the read");
+      next_slice = accepted_slices[base];
+      wait_idle(12000, "streaming the slice after the read");
+      if (next_slice.shift_mask != 16'b1 << control[3:0])
+        fail($sformatf("%s allows %s, expected shift %0d alone", next_slice.describe(),
+                       Slice::shift_text(next_slice.shift_mask), control));
+    end
+
+    // Check that the placements reached both ends of the handshake
+    if (early == 0) fail("no core reset fell within a reg_clk period of reg_req rising");
+    if (late == 0) fail("no core reset fell within a reg_clk period before reg_ack rose");
+    note($sformatf("%0d placements early and %0d late in the handshake; first slices took the written shift %0d times and 0 %0d times",
+                   early, late, took_written, took_zero));
+    note($sformatf("%0d first slices loaded before the write performed again after the reset landed", raced));
+    check_counters();
+  endtask
+
   task automatic test_reg_reset();
     bit [31:0] word_value [13];
     note("register port reset: reg_rst_n alone for two reg_clk periods, mid-access");
@@ -3112,6 +3493,8 @@ module raker_ice_tb;
         "gear_resets": fork test_gear_resets(); join
         "offsets": fork test_offsets(); join
         "last_cycle": fork test_last_cycle(); join
+        "shift_stream": fork test_shift_stream(); join
+        "shift_reset": fork test_shift_reset(); join
         default: fail($sformatf("unknown test %s", names[index]));
       endcase
     end
