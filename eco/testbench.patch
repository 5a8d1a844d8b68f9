diff -ruN a/tb/peterhead_dpd_tb.sv b/tb/peterhead_dpd_tb.sv
--- a/tb/peterhead_dpd_tb.sv
+++ b/tb/peterhead_dpd_tb.sv
@@ -227,6 +227,7 @@
   logic [9:0] h_index [HN][LANES];
   logic [319:0] h_dac [HN];
   logic [7:0] h_saturated [HN];
+  logic [7:0] h_saturation_known [HN];
 
   function automatic logic [15:0] random_residual();
     if ($urandom_range(7) == 0) return EDGE_RESIDUALS[$urandom_range(11)];
@@ -326,6 +327,7 @@
     lookup_flushed = 1'b0;
     for (int e = i + 1; e <= i + 5; e++) lookup_flushed |= core_reset_at(e);
     h_saturated[slot] = '0;
+    h_saturation_known[slot] = '1;
     for (int lane = 0; lane < LANES; lane++) begin
       codes[lane] = MID_CODE;
       lane_known[lane] = 1'b1;
@@ -349,6 +351,7 @@
         corrections[lane] = table_value[lane][index];
         codes[lane] = output_code(samples[lane], corrections[lane]);
         if (!lookup_flushed) h_saturated[slot][lane] = lane_known[lane] ? lookup_saturates(samples[lane], corrections[lane]) : 1'bx;
+        if (!lookup_flushed) h_saturation_known[slot][lane] = lane_known[lane];
       end
       model_prev = prev;
     end
@@ -734,6 +737,18 @@
   int snapshots_done = 0;
   int snapshots_failed = 0;
 
+  // clipping flag as the model expects it after the last capture, unsure where a counted word used an unwritten entry
+  bit clipped_model = 1'b0;
+  bit clipped_unsure = 1'b0;
+  int snapshot_error_word = 0;
+  int clipped_known = 0;
+  int clipped_unknown = 0;
+
+  function automatic void clipped_cleared();
+    clipped_model = 1'b0;
+    clipped_unsure = 1'b0;
+  endfunction
+
   task automatic reset_assert(bit core, bit ctrl);
     if (ctrl) begin
       aresetn = 1'b0;
@@ -752,6 +767,7 @@
       core_fall_aedge = aedge;
       core_release_cycle = -1;
       core_resets++;
+      clipped_cleared();
       for (int n = 0; n < RESULTS; n++) acc[n] = 0;
     end
   endtask
@@ -850,6 +866,23 @@
         reason = "core reset in the windows";
       end
     end
+
+    // the check of word w covers the observation words of residual word w - q, so with r not 0 an invalid
+    // observation word k fails the check of word k - 1
+    snapshot_error_word = last + 1;
+    for (int w = last; w >= 0; w--) begin
+      int slot = (start + w) % HN;
+      bit failed;
+      failed = !h_taken[slot] || h_mute[slot] || (w < 256 && !h_valid[slot]);
+      if (w >= q && w < q + 256) failed |= !h_obs_valid[slot] || (r != 0 && !h_obs_valid[(slot + 1) % HN]);
+      if (failed) snapshot_error_word = w;
+    end
+    clipped_cleared();
+    for (int w = 0; w < snapshot_error_word && w < SNAPSHOT_WORDS; w++) begin
+      clipped_model |= |(h_saturated[(start + w) % HN] & h_saturation_known[(start + w) % HN]);
+      clipped_unsure |= h_saturation_known[(start + w) % HN] != 8'hFF;
+    end
+    if (clipped_model) clipped_unsure = 1'b0;
     for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
       for (int n = 0; n < RESULTS; n++) increment[n] = 0;
       for (int lane = 0; lane < LANES; lane++) begin
@@ -871,13 +904,28 @@
   endfunction
 
   function automatic bit status_consistent(logic [31:0] status);
-    if (status[31:5] != 0) return 1'b0;
+    if (status[31:6] != 0) return 1'b0;
     if ($countones(status[2:0]) > 1) return 1'b0;
     if (status[2:0] != 0 && status[4:3] != 0) return 1'b0;
     if (status[3] && status[4]) return 1'b0;
     return 1'b1;
   endfunction
 
+  function automatic logic [31:0] state_of(logic [31:0] status);
+    return status & ~32'(STATUS_CLIPPED);
+  endfunction
+
+  // STATUS in a stable state, with CLIPPED as the model has it
+  function automatic bit status_is(logic [31:0] status, logic [31:0] state);
+    if (clipped_unsure) return state_of(status) == state;
+    return status == (state | (clipped_model ? STATUS_CLIPPED : 0));
+  endfunction
+
+  function automatic string expected_status(logic [31:0] state);
+    if (clipped_unsure) return {status_text(state), ", clipped not known"};
+    return status_text(state | (clipped_model ? STATUS_CLIPPED : 0));
+  endfunction
+
   function automatic int status_rank(logic [31:0] status);
     if (status[0]) return 0;
     if (status[1]) return 1;
@@ -898,6 +946,7 @@
       if (status_rank(status) < rank) begin
         fail($sformatf("STATUS went from %s back to %s", status_text(previous), status_text(status)));
       end
+      if (previous[5] && !status[5]) fail($sformatf("CLIPPED fell without an arm, STATUS %s after %s", status_text(status), status_text(previous)));
       rank = status_rank(status);
       previous = status;
       if (status[2:0] == 0) return;
@@ -917,6 +966,7 @@
       delay_model = delay;
     end
     write_register(ADDR_CONTROL, clear_too ? 32'h3 : 32'h1, 4'hF, RESP_OKAY, "CONTROL arm");
+    clipped_cleared();
     if (clear_too) for (int n = 0; n < RESULTS; n++) acc[n] = 0;
     for (int attempt = 0; attempt < 8; attempt++) begin
       read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS");
@@ -936,12 +986,14 @@
     string reason;
     do_wait_capture_end(status, limit_cycles, gap);
     predict_snapshot(predicted_error, reason);
+    if (clipped_unsure) clipped_unknown++;
+    else clipped_known++;
     if (predicted_error) begin
-      if (status != STATUS_ERROR) fail($sformatf("%s: STATUS %s, expected error (%s)", what, status_text(status), reason));
+      if (!status_is(status, STATUS_ERROR)) fail($sformatf("%s: STATUS %s, expected %s (%s)", what, status_text(status), expected_status(STATUS_ERROR), reason));
       expect_memories_valid = 1'b0;
       snapshots_failed++;
     end else begin
-      if (status != STATUS_DONE) fail($sformatf("%s: STATUS %s, expected done", what, status_text(status)));
+      if (!status_is(status, STATUS_DONE)) fail($sformatf("%s: STATUS %s, expected %s", what, status_text(status), expected_status(STATUS_DONE)));
       apply_snapshot();
       expect_memories_valid = 1'b1;
       snapshots_done++;
@@ -1532,7 +1584,7 @@
     for (int n = 0; n < RESULTS; n++) acc[n] = 0;
     check_results("after clear");
     read_register(ADDR_STATUS, data, RESP_OKAY, "STATUS");
-    if (data != STATUS_DONE) fail($sformatf("STATUS %s after clear, expected done", status_text(data)));
+    if (!status_is(data, STATUS_DONE)) fail($sformatf("STATUS %s after clear, expected %s", status_text(data), expected_status(STATUS_DONE)));
     wait_model(cycle - 8);
   endtask
 
@@ -1546,6 +1598,7 @@
     for (int s = 1; s <= count; s++) begin
       axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, accept_edge);
       if (response != RESP_OKAY) fail($sformatf("arm %0d: response %0d", s, response));
+      clipped_cleared();
       arm_cycle = 2 * accept_edge - 1;
       arm_delay = delay_model;
       idle_cycles(480);
@@ -1742,6 +1795,7 @@
         end
       end
       default: begin
+        if (response == RESP_OKAY) clipped_cleared();
         axi_read(ADDR_STATUS, read_data, post_response, post_edge);
         after = (accepted_after && response == RESP_OKAY) ? STATUS_ARMED : 0;
         if (post_response == RESP_OKAY && read_data !== after) begin
@@ -2122,12 +2176,12 @@
     write_register(ADDR_DELAY, 32'd900, 4'hF, RESP_OKAY, "DELAY during the capture");
     delay_model = 900;
     read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS");
-    if (status != STATUS_CAPTURING) fail($sformatf("STATUS %s in the index window", status_text(status)));
+    if (state_of(status) != STATUS_CAPTURING) fail($sformatf("STATUS %s in the index window", status_text(status)));
     read_register(ADDR_RESIDUAL + 16'd8, data, RESP_SLVERR, "residual memory while capturing");
     write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear while capturing");
     at_cycle(begin_cycle + 262);
-    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (status == STATUS_CAPTURING);
-    if (status == STATUS_CORRELATING) begin
+    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) == STATUS_CAPTURING);
+    if (state_of(status) == STATUS_CORRELATING) begin
       read_register(ADDR_INDEX + 16'd12, data, RESP_SLVERR, "index memory while correlating");
       write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear while correlating");
     end else begin
@@ -2145,7 +2199,7 @@
     arm_capture(0, 1'b0, 1'b0);
     if (arm_delay != 900) fail("model lost the delay");
     start_burst(begin_cycle);
-    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (status != STATUS_CORRELATING && status[2:0] != 0);
+    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) != STATUS_CORRELATING && status[2:0] != 0);
     idle_cycles(40);
     read_register(ADDR_RESULT + 16'(4 * 62), data, RESP_OKAY, "phase 0 during the correlation");
     finish_snapshot(3000, "snapshot with the new delay");
@@ -2165,12 +2219,12 @@
     idle_cycles(4);
     arm_capture(0);
     start_burst(begin_cycle);
-    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (status != STATUS_CORRELATING && status[2:0] != 0);
+    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) != STATUS_CORRELATING && status[2:0] != 0);
     idle_cycles($urandom_range(20, 150));
     write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear during the correlation");
     wait_capture_end(status, 3000);
     predict_snapshot(found, reason);
-    if (status != STATUS_DONE) fail($sformatf("STATUS %s after a clear during the correlation", status_text(status)));
+    if (!status_is(status, STATUS_DONE)) fail($sformatf("STATUS %s after a clear during the correlation, expected %s", status_text(status), expected_status(STATUS_DONE)));
     begin
       logic [31:0] seen [RESULTS];
       for (int n = 0; n < RESULTS; n++) read_register(ADDR_RESULT + 16'(4 * n), seen[n], RESP_OKAY, "result after a clear");
@@ -2267,6 +2321,9 @@
   bit plan_mute [int];
   logic [7:0] plan_expect [int];
   bit filler_mute = 1'b1;
+  int open_from = NEVER;
+  int open_to = -1;
+  bit obs_low [int];
   int filler_valid_pct = 100;
   int sat_read_lead = 0;
   int sat_write_lead = 0;
@@ -2724,6 +2781,375 @@
     saturation_finish();
   endtask
 
+
+  // clipping flag
+  int clip_checks = 0;
+  bit clip_armed = 1'b0;
+
+  function automatic int first_clip_read(int word_cycle);
+    int taken;
+    taken = word_cycle + 1;
+    return (taken + 6) % 2 == 1 ? taken + 6 : taken + 7;
+  endfunction
+
+  function automatic void expect_status(string what, int edge_number, logic [31:0] seen, logic [31:0] expected);
+    clip_checks++;
+    $display("%s: %s, rvalid at edge %0d: STATUS %s, expected %s", test_name, what, edge_number, status_text(seen),
+             status_text(expected));
+    if (seen !== expected) fail($sformatf("%s: STATUS %s, expected %s", what, status_text(seen), status_text(expected)));
+  endfunction
+
+  task automatic read_status(logic [31:0] expected, string what);
+    int response;
+    int accept_edge;
+    logic [31:0] data;
+    axi_read(ADDR_STATUS, data, response, accept_edge);
+    if (response != RESP_OKAY) fail($sformatf("%s: STATUS read gave response %0d", what, response));
+    expect_status(what, 2 * (r_response_edge - 1) - 1, data, expected);
+  endtask
+
+  // a STATUS read whose rvalid rises at clk edge rvalid_edge, which must be an aclk edge
+  task automatic read_status_at(int rvalid_edge, logic [31:0] expected, string what);
+    int start;
+    int response;
+    int accept_edge;
+    int rise;
+    logic [31:0] data;
+    start = rvalid_edge - 2 * sat_read_lead;
+    if (rvalid_edge % 2 == 0 || start <= cycle) begin
+      fail($sformatf("%s: no read with rvalid at edge %0d can be presented after cycle %0d", what, rvalid_edge, cycle));
+      return;
+    end
+    at_cycle(start);
+    axi_read(ADDR_STATUS, data, response, accept_edge);
+    rise = 2 * (r_response_edge - 1) - 1;
+    if (response != RESP_OKAY) fail($sformatf("%s: STATUS read gave response %0d", what, response));
+    if (rise != rvalid_edge) fail($sformatf("%s: rvalid rose at edge %0d, planned for edge %0d", what, rise, rvalid_edge));
+    expect_status(what, rise, data, expected);
+  endtask
+
+  // arm at idle, unless an arm of the sweep is still waiting, and open the window on the filler from word_zero on
+  task automatic clip_open(input int delay, input int length, input int phase, output int word_zero);
+    if (clip_armed && delay != arm_delay) clip_settle();
+    if (!clip_armed) arm_capture(delay);
+    clip_armed = 1'b0;
+    word_zero = next_aclk_edge(cycle + 10) + phase;
+    open_from = word_zero;
+    open_to = word_zero + length - 1;
+  endtask
+
+  function automatic string taken_where(int word_cycle);
+    return (word_cycle + 1) % 2 == 1 ? "taken at an aclk edge" : "taken between aclk edges";
+  endfunction
+
+  // a capture left armed by the sweep, ended by mute in word 3
+  task automatic clip_settle();
+    open_from = next_aclk_edge(cycle + 10);
+    open_to = open_from + 2;
+    clip_armed = 1'b0;
+    clip_close(STATUS_ERROR, 1'b0, "capture left armed by the sweep, mute in index word 3");
+  endtask
+
+  // end of a capture: the state and the bench model's CLIPPED, then the value that the case expects
+  task automatic clip_close(logic [31:0] state, bit clipped, string what);
+    finish_snapshot(3000, what, 8);
+    if (clipped_unsure || clipped_model != clipped) fail($sformatf("bench model: %s gives CLIPPED %b, the case expects %b", what, clipped_model, clipped));
+    read_status(state | (clipped ? STATUS_CLIPPED : 0), what);
+    open_from = NEVER;
+    open_to = -1;
+  endtask
+
+  // index words 0 and 255 count, the word before word 0 and the words after 255 do not
+  task automatic clip_window_edges();
+    int word_zero;
+    clip_open(0, 256, 0, word_zero);
+    plan_word(word_zero, saturating_word(8'h08), 8'h08);
+    clip_close(STATUS_DONE, 1'b1, "0x7FFF in lane 3 of index word 0");
+
+    // status writes are ignored
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "STATUS");
+    read_status(STATUS_DONE | STATUS_CLIPPED, "after writing 0xFFFFFFFF to STATUS");
+    write_register(ADDR_STATUS, 32'h0, 4'hF, RESP_OKAY, "STATUS");
+    read_status(STATUS_DONE | STATUS_CLIPPED, "after writing 0 to STATUS");
+
+    clip_open(0, 256, 1, word_zero);
+    plan_word(word_zero + 255, saturating_word(8'h00, 8'h40), 8'h40);
+    clip_close(STATUS_DONE, 1'b1, "0x8000 in lane 6 of index word 255");
+
+    // a muted word and a word with duc_valid low while armed, neither of which opens the window
+    clip_open(0, 256, 0, word_zero);
+    plan_word(word_zero - 2, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
+    plan_word(word_zero - 1, '0, 8'h20, 1'b0);
+    clip_close(STATUS_DONE, 1'b0, "muted 0x7FFF and duc_valid low with correction 0x7FFE in lane 5 before index word 0");
+
+    // the residual window runs on to word 257
+    clip_open(16, 258, 1, word_zero);
+    plan_word(word_zero + 256, saturating_word(8'h02), 8'h02);
+    plan_word(word_zero + 257, saturating_word(8'h00, 8'h80), 8'h80);
+    plan_word(word_zero + 258, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
+    clip_close(STATUS_DONE, 1'b0, "D = 16, words 256 and 257 saturating, muted 0x7FFF after the windows");
+  endtask
+
+  // each lane and sign alone, the capture ended by mute
+  task automatic clip_lanes();
+    int word_zero;
+    logic [7:0] lane_bit;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_bit = 8'(1 << lane);
+      clip_open(0, 12, lane % 2, word_zero);
+      plan_word(word_zero + 2 + lane, lane % 3 == 1 ? saturating_word(8'h00, lane_bit) : saturating_word(lane_bit), lane_bit);
+      clip_close(STATUS_ERROR, 1'b1, $sformatf("lane %0d %s in index word %0d, mute in word 12", lane,
+                                               lane % 3 == 1 ? "0x8000" : "0x7FFF", 2 + lane));
+    end
+  endtask
+
+  // a capture ended by the check of word 'error_word': the words before it count and that word does not
+  task automatic clip_error(int delay, int kind, int error_word, int saturating, bit clipped);
+    int word_zero;
+    int length;
+    string cause;
+    length = error_word + 8;
+    clip_open(delay, length, saturating % 2, word_zero);
+    case (kind)
+      0: begin
+        plan_word(word_zero + error_word, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
+        cause = "mute";
+      end
+      1: begin
+        plan_word(word_zero + error_word, '0, 8'h20, 1'b0);
+        cause = "duc_valid low";
+      end
+      default: begin
+        // with r not 0 the observation word after the error word fails its check
+        obs_low[word_zero + error_word + (delay % 8 != 0 ? 1 : 0)] = 1'b1;
+        cause = $sformatf("obs_valid low in observation word %0d", error_word + (delay % 8 != 0 ? 1 : 0));
+      end
+    endcase
+    if (saturating == error_word && kind == 2) begin
+      plan_word(word_zero + saturating, saturating_word(8'h12), 8'h12);
+    end else if (saturating != error_word) begin
+      plan_word(word_zero + saturating, saturating_word(8'h00, 8'h84), 8'h84);
+    end
+    clip_close(STATUS_ERROR, clipped, $sformatf("D = %0d, %s, error word %0d, saturation in word %0d", delay, cause,
+                                                error_word, saturating));
+  endtask
+
+  task automatic clip_errors();
+    clip_error(8, 2, 100, 100, 1'b0);
+    clip_error(8, 2, 100, 99, 1'b1);
+    clip_error(3, 2, 100, 100, 1'b0);
+    clip_error(3, 2, 100, 99, 1'b1);
+    clip_error(3, 2, 0, 0, 1'b0);
+    clip_error(0, 1, 50, 50, 1'b0);
+    clip_error(0, 1, 50, 49, 1'b1);
+    clip_error(0, 0, 200, 200, 1'b0);
+    clip_error(0, 0, 200, 199, 1'b1);
+    // an error after the index window leaves all 256 words counted
+    clip_error(16, 0, 257, 255, 1'b1);
+    clip_error(16, 1, 255, 255, 1'b0);
+    clip_error(3, 0, 256, 255, 1'b1);
+  endtask
+
+  // the first read that returns the bit and the read one aclk cycle before it, at both phases of aclk
+  task automatic clip_timing();
+    int word_zero;
+    int word_cycle;
+    logic [7:0] lane_bit;
+    string where;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int early = 1; early >= 0; early--) begin
+        lane_bit = 8'(1 << (2 * phase + early + 3));
+        clip_open(0, 40, phase, word_zero);
+        word_cycle = word_zero + 5;
+        where = taken_where(word_cycle);
+        plan_word(word_cycle, saturating_word(lane_bit), lane_bit);
+        if (early) begin
+          read_status_at(first_clip_read(word_cycle) - 2, STATUS_CAPTURING,
+                         $sformatf("index word 5 %s, read one aclk cycle before the first", where));
+        end else begin
+          read_status_at(first_clip_read(word_cycle), STATUS_CAPTURING | STATUS_CLIPPED, $sformatf("index word 5 %s, first read", where));
+        end
+        clip_close(STATUS_ERROR, 1'b1, $sformatf("index word 5 %s, mute in word 40", where));
+      end
+    end
+  endtask
+
+  // refused arms: during the window with the bit set and with a set in flight, and during the correlation
+  task automatic clip_refused();
+    logic [31:0] status;
+    int word_zero;
+    int word_cycle;
+    int response;
+    int accept_edge;
+    int offset;
+    clip_open(0, 256, 0, word_zero);
+    plan_word(word_zero + 10, saturating_word(8'h10), 8'h10);
+    at_cycle(word_zero + 30);
+    write_register(ADDR_CONTROL, 32'h1, 4'hF, RESP_SLVERR, "arm in the window");
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "after an arm refused in the window");
+    write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear in the window");
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "after an arm and clear refused in the window");
+    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) == STATUS_CAPTURING);
+    if (state_of(status) != STATUS_CORRELATING) fail($sformatf("STATUS %s after the window, expected correlating", status_text(status)));
+    write_register(ADDR_CONTROL, 32'h1, 4'hF, RESP_SLVERR, "arm in the correlation");
+    read_status(STATUS_CORRELATING | STATUS_CLIPPED, "after an arm refused in the correlation");
+    clip_close(STATUS_DONE, 1'b1, "index word 10 saturating, arms refused in the window and the correlation");
+
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int shift = -4; shift <= 4; shift += 2) begin
+        clip_open(0, 30, phase, word_zero);
+        word_cycle = word_zero + 12;
+        plan_word(word_cycle, saturating_word(8'h00, 8'h02), 8'h02);
+        at_cycle(word_cycle + shift);
+        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, accept_edge);
+        offset = 2 * accept_edge - 1 - (word_cycle + 1);
+        if (response != RESP_SLVERR) fail($sformatf("arm handshake %0d edges after a saturating word: response %0d", offset, response));
+        clip_close(STATUS_ERROR, 1'b1, $sformatf("arm handshake %0d clk edges after index word 12 was taken, refused, mute in word 30", offset));
+      end
+    end
+  endtask
+
+  // an arm accepted in each cycle after a capture that ends with an error just after saturating words
+  task automatic clip_arm_sweep(int kind);
+    int word_zero;
+    int error_word;
+    int taken;
+    int response;
+    int accept_edge;
+    int offset;
+    int first_accepted;
+    int last_refused;
+    int delay;
+    string cause;
+    error_word = 12;
+    delay = kind == 0 ? 0 : 3;
+    cause = kind == 0 ? "mute" : "obs_valid";
+    for (int phase = 0; phase < 2; phase++) begin
+      first_accepted = NEVER;
+      last_refused = -NEVER;
+      for (int shift = -6; shift <= 14; shift += 2) begin
+        clip_open(delay, kind == 0 ? error_word : error_word + 1, phase, word_zero);
+        plan_word(word_zero + error_word - 3, saturating_word(8'h01), 8'h01);
+        plan_word(word_zero + error_word - 2, saturating_word(8'h00, 8'h40), 8'h40);
+        plan_word(word_zero + error_word - 1, saturating_word(8'h80), 8'h80);
+        if (kind == 0) begin
+          plan_word(word_zero + error_word, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
+        end else begin
+          // word 12 fails its check by observation word 13, and word 13 has duc_valid low, so no window follows
+          plan_word(word_zero + error_word, saturating_word(8'h0E), 8'h0E);
+          plan_word(word_zero + error_word + 1, '0, 8'h20, 1'b0);
+          obs_low[word_zero + error_word + 1] = 1'b1;
+        end
+        taken = word_zero + error_word;
+        at_cycle(taken + shift);
+        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, accept_edge);
+        // offset of the write handshake, since the documents do not give the edge at which the core takes the arm
+        offset = 2 * accept_edge - 1 - taken;
+        if (response == RESP_OKAY) begin
+          clip_armed = 1'b1;
+          clipped_cleared();
+          arm_cycle = 2 * accept_edge - 1;
+          arm_delay = delay_model;
+          if (offset < first_accepted) first_accepted = offset;
+          read_status(STATUS_ARMED, $sformatf("%s error, arm handshake %0d clk edges after the last counted word was taken, accepted", cause, offset));
+          idle_cycles(12);
+          read_status(STATUS_ARMED, $sformatf("%s error, arm handshake %0d clk edges after the last counted word, later", cause, offset));
+          open_from = NEVER;
+          open_to = -1;
+        end else begin
+          if (response != RESP_SLVERR) fail($sformatf("arm %0d edges after the last counted word: response %0d", offset, response));
+          if (offset > last_refused) last_refused = offset;
+          clip_close(STATUS_ERROR, 1'b1, $sformatf("%s error, arm handshake %0d clk edges after the last counted word was taken, refused", cause, offset));
+        end
+      end
+      $display("%s: %s error, last counted word %s: arm handshakes refused up to %0d and accepted from %0d clk edges after it",
+               test_name, cause, taken_where(taken - 1), last_refused, first_accepted);
+      if (last_refused == -NEVER) fail($sformatf("%s error: no arm refused, the sweep starts too late", cause));
+      if (first_accepted == NEVER) fail($sformatf("%s error: no arm accepted, the sweep ends too early", cause));
+    end
+  endtask
+
+  // each reset alone in mid-capture, and a read in the first cycle after each
+  task automatic clip_resets();
+    int word_zero;
+    int fall;
+    clip_open(0, 256, 0, word_zero);
+    plan_word(word_zero + 10, saturating_word(8'h04), 8'h04);
+    at_cycle(word_zero + 30);
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "before the core reset");
+    fall = word_zero + 60;
+    plan_word(fall - 6, saturating_word(8'h20), 8'h20);
+    plan_word(fall - 4, saturating_word(8'h40), 8'h00);
+    plan_word(fall + 10, saturating_word(8'h08), 8'h08);
+    at_negedge(fall);
+    reset_pulse(1'b1, 1'b0);
+    expect_memories_valid = 1'b0;
+    read_status(32'h0, "first cycle after the core reset in the window");
+    idle_cycles(20);
+    read_status(32'h0, "after the core reset, index word 70 saturating with no capture armed");
+    open_from = NEVER;
+    open_to = -1;
+    idle_cycles(8);
+
+    clip_open(0, 256, 1, word_zero);
+    plan_word(word_zero + 10, saturating_word(8'h00, 8'h01), 8'h01);
+    at_cycle(word_zero + 30);
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "before the control reset");
+    at_negedge(word_zero + 60);
+    reset_pulse(1'b0, 1'b1);
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "first cycle after the control reset in the window");
+    clip_close(STATUS_DONE, 1'b1, "index word 10 saturating, control reset in the window");
+
+    clip_open(0, 256, 0, word_zero);
+    fall = word_zero + 60;
+    plan_word(fall + 1, saturating_word(8'h00, 8'h10), 8'h10);
+    at_negedge(fall);
+    reset_pulse(1'b0, 1'b1);
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "first cycle after a control reset, index word 61 saturating in it");
+    clip_close(STATUS_DONE, 1'b1, "index word 61 saturating during a control reset");
+
+    clip_open(0, 256, 1, word_zero);
+    plan_word(word_zero + 10, saturating_word(8'h02), 8'h02);
+    at_cycle(word_zero + 30);
+    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "before both resets");
+    at_negedge(word_zero + 60);
+    reset_pulse(1'b1, 1'b1);
+    expect_memories_valid = 1'b0;
+    read_status(32'h0, "first cycle after both resets in the window");
+    open_from = NEVER;
+    open_to = -1;
+  endtask
+
+  task automatic test_clipped();
+    logic [15:0] kept_entry;
+    logic [31:0] data;
+    saturation_setup();
+    filler_mute = 1'b1;
+    idle_cycles(12);
+    kept_entry = table_value[5][528];
+    table_write(5, 264, {table_value[5][529], 16'h7FFE});
+    read_register(ADDR_ID, data, RESP_OKAY, "ID");
+    $display("%s: ID reads 0x%08h, expected 0x50440210", test_name, data);
+    if (data !== 32'h5044_0210) fail($sformatf("ID reads 0x%08h, expected 0x50440210", data));
+    write_register(ADDR_STATUS, 32'h20, 4'hF, RESP_OKAY, "STATUS");
+    read_status(32'h0, "after writing 0x20 to STATUS");
+
+    clip_window_edges();
+    clip_lanes();
+    clip_errors();
+    clip_timing();
+    clip_refused();
+    clip_arm_sweep(0);
+    clip_arm_sweep(1);
+    if (clip_armed) clip_settle();
+    clip_resets();
+
+    idle_cycles(12);
+    table_write(5, 264, {table_value[5][529], kept_entry});
+    saturation_finish();
+    $display("%s: %0d STATUS values checked", test_name, clip_checks);
+  endtask
+
   // one process for each test
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
@@ -2807,7 +3233,7 @@
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     case (test_name)
       "saturate": watchdog_cycles = 150000;
-      "capture": watchdog_cycles = 150000;
+      "capture": watchdog_cycles = 250000;
       default: watchdog_cycles = 100000;
     endcase
 
@@ -2822,7 +3248,7 @@
 
     if (!(test_name inside {"workload", "lookup_edges", "tables", "capture", "capture_errors", "saturate",
                             "reset_core", "reset_ctrl", "reset_both", "collisions", "saturation", "saturation_flags",
-                            "saturation_timing", "saturation_clear", "saturation_reset"})) begin
+                            "saturation_timing", "saturation_clear", "saturation_reset", "clipped"})) begin
       fail($sformatf("unknown test %s", test_name));
     end else begin
       test_started = 1'b1;
@@ -2832,6 +3258,9 @@
     $display("%s: %0d cycles, %0d datapath words checked (%0d unmuted, %0d lanes without a known entry), %0d transfers, %0d SLVERR, %0d core and %0d control resets, %0d snapshots done and %0d with error",
              test_name, cycle, words_checked, words_unmuted, lanes_unchecked, transfers, slverr_seen, core_resets - 1, ctrl_resets - 1,
              snapshots_done, snapshots_failed);
+    if (clipped_known + clipped_unknown > 0) begin
+      $display("%s: CLIPPED checked at the end of %0d of %0d snapshots", test_name, clipped_known, clipped_known + clipped_unknown);
+    end
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
@@ -2855,6 +3284,14 @@
 
   initial begin
     wait (test_started);
+    if (test_name == "clipped") begin
+      test_clipped();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
     if (test_name == "saturation_flags") begin
       test_saturation_flags();
       test_finished = 1'b1;
@@ -2910,8 +3347,10 @@
       end else begin
         gen_pattern = PAT_CODES;
         gen_valid_pct = filler_valid_pct;
-        gen_mute = filler_mute;
+        gen_mute = filler_mute && !(cycle >= open_from && cycle <= open_to);
       end
+      gen_obs_valid_pct = obs_low.exists(cycle) ? 0 : 100;
+      if (obs_low.exists(cycle - 1)) obs_low.delete(cycle - 1);
       while (plan_expect.first(key) != 0 && key < model_next) begin
         if (h_saturated[key % HN] !== plan_expect[key]) begin
           fail($sformatf("bench model: the word of cycle %0d saturates lanes 0x%02h, the test takes 0x%02h", key,
diff -ruN a/tb/peterhead_dpd_tb_pkg.sv b/tb/peterhead_dpd_tb_pkg.sv
--- a/tb/peterhead_dpd_tb_pkg.sv
+++ b/tb/peterhead_dpd_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam int ACC_MAX = 8388607;
   localparam int ACC_MIN = -8388608;
   localparam logic [13:0] MID_CODE = 14'd8192;
-  localparam logic [31:0] ID_VALUE = 32'h5044_0200;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0210;
 
   // register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -25,6 +25,7 @@
   localparam int STATUS_CORRELATING = 4;
   localparam int STATUS_ERROR = 8;
   localparam int STATUS_DONE = 16;
+  localparam int STATUS_CLIPPED = 32;
 
   // cell at each dac position: unary cell k as k, binary cell b as 31 + b
   localparam int CELL_AT_POSITION [POSITIONS] = '{
@@ -167,6 +168,7 @@
     if (status[2]) text = {text, " correlating"};
     if (status[3]) text = {text, " error"};
     if (status[4]) text = {text, " done"};
+    if (status[5]) text = {text, " clipped"};
     return text;
   endfunction
 
