diff -ruN a/tb/peterhead_dpd_tb.sv b/tb/peterhead_dpd_tb.sv
--- a/tb/peterhead_dpd_tb.sv
+++ b/tb/peterhead_dpd_tb.sv
@@ -226,6 +226,7 @@
   bit h_taken [HN];
   logic [9:0] h_index [HN][LANES];
   logic [319:0] h_dac [HN];
+  logic [7:0] h_saturated [HN];
 
   function automatic logic [15:0] random_residual();
     if ($urandom_range(7) == 0) return EDGE_RESIDUALS[$urandom_range(11)];
@@ -305,6 +306,7 @@
     int out_slot;
     bit reset_take;
     bit flushed;
+    bit lookup_flushed;
     bit matched;
     logic [13:0] codes [LANES];
     bit lane_known [LANES];
@@ -321,6 +323,9 @@
     reset_take = core_reset_at(i + 1);
     flushed = 1'b0;
     for (int e = i + 1; e <= i + 7; e++) flushed |= core_reset_at(e);
+    lookup_flushed = 1'b0;
+    for (int e = i + 1; e <= i + 5; e++) lookup_flushed |= core_reset_at(e);
+    h_saturated[slot] = '0;
     for (int lane = 0; lane < LANES; lane++) begin
       codes[lane] = MID_CODE;
       lane_known[lane] = 1'b1;
@@ -343,6 +348,7 @@
         lane_known[lane] = &table_known[lane][index];
         corrections[lane] = table_value[lane][index];
         codes[lane] = output_code(samples[lane], corrections[lane]);
+        if (!lookup_flushed) h_saturated[slot][lane] = lane_known[lane] ? lookup_saturates(samples[lane], corrections[lane]) : 1'bx;
       end
       model_prev = prev;
     end
@@ -1514,7 +1520,7 @@
     // words beside the results
     expect_register(16'h0218, 32'h0, RESP_OKAY, "first unused result word");
     expect_register(16'h02FC, 32'h0, RESP_OKAY, "last unused result word");
-    expect_register(16'h0010, 32'h0, RESP_OKAY, "reserved word");
+    expect_register(16'h0014, 32'h0, RESP_OKAY, "reserved word");
     expect_register(16'h00FC, 32'h0, RESP_OKAY, "reserved word");
     write_register(ADDR_RESULT + 16'd20, 32'h1234_5678, 4'hF, RESP_OKAY, "result");
     check_results("after a write to a result", 5, 1);
@@ -1983,7 +1989,7 @@
     expect_register(ADDR_DELAY, 32'h123, RESP_OKAY, "DELAY after writes to other words");
     expect_register(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after writes to other words");
     expect_register(ADDR_CONTROL, 32'h0, RESP_OKAY, "CONTROL");
-    for (int address = 'h10; address < 'h100; address += 'h24) begin
+    for (int address = 'h14; address < 'h100; address += 'h24) begin
       expect_register(16'(address), 32'h0, RESP_OKAY, "reserved word");
     end
     expect_register(16'h0300, 32'h0, RESP_OKAY, "unmapped word");
@@ -2251,6 +2257,464 @@
     wait_model(cycle - 8);
   endtask
 
+  // saturation flags
+  // the filler is drawn from codes 1, 17 and 30, whose corrections keep every sum inside the range
+  localparam logic [15:0] SAMPLE_PLAIN = 16'h0A5A;
+
+  bit plan_on = 1'b0;
+  logic [127:0] plan_data [int];
+  bit plan_valid [int];
+  bit plan_mute [int];
+  logic [7:0] plan_expect [int];
+  bit filler_mute = 1'b1;
+  int filler_valid_pct = 100;
+  int sat_read_lead = 0;
+  int sat_write_lead = 0;
+  int sat_checks = 0;
+
+  function automatic int next_aclk_edge(int after);
+    return after % 2 == 0 ? after + 1 : after + 2;
+  endfunction
+
+  // clk edge of the first read that can return the flag of the word driven in cycle word_cycle
+  function automatic int first_flag_read(int word_cycle);
+    int taken;
+    taken = word_cycle + 1;
+    return (taken + 5) % 2 == 1 ? taken + 5 : taken + 6;
+  endfunction
+
+  function automatic logic [127:0] with_lanes(logic [127:0] word, logic [7:0] lanes, logic [15:0] sample);
+    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) word[16*lane +: 16] = sample;
+    return word;
+  endfunction
+
+  function automatic logic [127:0] saturating_word(logic [7:0] positive, logic [7:0] negative = 8'h00);
+    logic [127:0] word;
+    for (int lane = 0; lane < LANES; lane++) word[16*lane +: 16] = SAMPLE_PLAIN;
+    return with_lanes(with_lanes(word, positive, 16'h7FFF), negative, 16'h8000);
+  endfunction
+
+  // one word in place of the filler, with the lanes it should saturate
+  task automatic plan_word(int at, logic [127:0] data, logic [7:0] flags, bit valid = 1'b1, bit muted = 1'b0);
+    if (at <= cycle) fail($sformatf("word for cycle %0d planned in cycle %0d", at, cycle));
+    plan_data[at] = data;
+    plan_valid[at] = valid;
+    plan_mute[at] = muted;
+    plan_expect[at] = flags;
+  endtask
+
+  function automatic void expect_saturation(string what, int edge_number, logic [31:0] seen, logic [7:0] expected);
+    sat_checks++;
+    $display("%s: %s, rvalid at edge %0d: SATURATION 0x%08h, expected 0x%08h", test_name, what, edge_number, seen,
+             32'(expected));
+    if (seen !== 32'(expected)) fail($sformatf("%s: SATURATION 0x%08h, expected 0x%08h", what, seen, 32'(expected)));
+  endfunction
+
+  // a read whose rvalid rises at clk edge rvalid_edge, which must be an aclk edge
+  task automatic read_saturation_at(int rvalid_edge, logic [7:0] expected, string what);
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
+    axi_read(ADDR_SATURATION, data, response, accept_edge);
+    rise = 2 * (r_response_edge - 1) - 1;
+    if (response != RESP_OKAY) fail($sformatf("%s: SATURATION read gave response %0d", what, response));
+    if (rise != rvalid_edge || r_response_edge - 1 != accept_edge + 1) begin
+      fail($sformatf("%s: rvalid rose at edge %0d after the handshake at edge %0d, planned for edge %0d", what, rise,
+                     2 * accept_edge - 1, rvalid_edge));
+    end
+    expect_saturation(what, rise, data, expected);
+  endtask
+
+  task automatic read_saturation(logic [7:0] expected, string what);
+    int response;
+    int accept_edge;
+    logic [31:0] data;
+    axi_read(ADDR_SATURATION, data, response, accept_edge);
+    if (response != RESP_OKAY) fail($sformatf("%s: SATURATION read gave response %0d", what, response));
+    expect_saturation(what, 2 * (r_response_edge - 1) - 1, data, expected);
+  endtask
+
+  // a write whose clear takes effect at clk edge clear_edge, the third edge after the handshake
+  task automatic clear_saturation_at(int clear_edge, logic [31:0] data, string what);
+    int handshake;
+    int start;
+    int response;
+    int accept_edge;
+    handshake = (clear_edge - 2) / 2;
+    start = 2 * (handshake - sat_write_lead) - 1;
+    if (clear_edge % 2 == 1 || start <= cycle) begin
+      fail($sformatf("%s: no write clearing at edge %0d can be presented after cycle %0d", what, clear_edge, cycle));
+      return;
+    end
+    at_cycle(start);
+    axi_write(ADDR_SATURATION, data, 4'hF, response, accept_edge);
+    $display("%s: %s, write 0x%08h accepted at edge %0d, clear at edge %0d, bvalid at edge %0d, response %0d", test_name,
+             what, data, 2 * accept_edge - 1, clear_edge, 2 * (w_response_edge - 1) - 1, response);
+    if (response != RESP_OKAY) fail($sformatf("%s: SATURATION write gave response %0d", what, response));
+    if (accept_edge != handshake) fail($sformatf("%s: write accepted at edge %0d, planned for edge %0d", what, 2 * accept_edge - 1, 2 * handshake - 1));
+    if (w_response_edge - 1 != accept_edge + 2) begin
+      fail($sformatf("%s: bvalid rose at edge %0d, expected edge %0d", what, 2 * (w_response_edge - 1) - 1, clear_edge + 1));
+    end
+  endtask
+
+  // tables around the limits
+  function automatic logic [15:0] small_correction();
+    return 16'($urandom_range(600)) - 16'd300;
+  endfunction
+
+  task automatic load_saturation_tables();
+    int previous_codes [6];
+    int previous;
+    previous_codes = '{0, 1, 16, 17, 30, 31};
+    for (int t = 0; t < LANES; t++) begin
+      foreach (previous_codes[p]) begin
+        previous = previous_codes[p];
+        // -3 for code 0 puts 0x8000 outside and 0x8001 inside, and -2 after a zero sample puts 0x8000 inside
+        table_write(t, previous * 16, {small_correction(), previous == 16 ? 16'hFFFE : 16'hFFFD});
+        table_write(t, previous * 16 + 8, {small_correction(), small_correction()});
+        // 0 for code 31 puts 0x7FFE outside and 0x7FFD inside, and -2 after a zero sample puts 0x7FFF inside
+        table_write(t, previous * 16 + 15, {previous == 16 ? 16'hFFFE : 16'h0000, small_correction()});
+      end
+    end
+  endtask
+
+  task automatic saturation_setup();
+    int start;
+    int response;
+    int accept_edge;
+    logic [31:0] data;
+    gen_codes = '{1, 17, 30};
+    gen_pattern = PAT_CODES;
+    filler_mute = 1'b1;
+    filler_valid_pct = 100;
+    plan_on = 1'b1;
+    load_saturation_tables();
+
+    // idle slave timing
+    start = next_aclk_edge(cycle);
+    at_cycle(start);
+    axi_read(ADDR_SATURATION, data, response, accept_edge);
+    sat_read_lead = (r_response_edge - 1) - (start + 1) / 2;
+    expect_saturation("after the power-up reset", 2 * (r_response_edge - 1) - 1, data, 8'h00);
+    start = next_aclk_edge(cycle);
+    at_cycle(start);
+    axi_write(ADDR_SATURATION, 32'h0, 4'hF, response, accept_edge);
+    sat_write_lead = accept_edge - (start + 1) / 2;
+    if (response != RESP_OKAY) fail($sformatf("SATURATION write gave response %0d", response));
+    $display("%s: presented after aclk edge g, a SATURATION read has rvalid at aclk edge g + %0d and a write is accepted at g + %0d",
+             test_name, sat_read_lead, sat_write_lead);
+
+    filler_mute = 1'b0;
+    idle_cycles(12);
+  endtask
+
+  task automatic saturation_finish();
+    filler_mute = 1'b1;
+    idle_cycles(12);
+    wait_model(cycle - 8);
+    if (plan_expect.num() != 0) fail($sformatf("%0d planned words not checked by the datapath model", plan_expect.num()));
+    $display("%s: %0d SATURATION values checked", test_name, sat_checks);
+  endtask
+
+  // each lane and sign, boundary words, muted words and words with duc_valid low
+  task automatic test_saturation_flags();
+    int word_cycle;
+    logic [7:0] lane_bit;
+    logic [7:0] expected;
+    logic [127:0] zeros;
+    logic [127:0] odd_lanes;
+    logic [127:0] even_lanes;
+    logic [15:0] kept [3];
+    saturation_setup();
+
+    // each lane and sign
+    for (int negative = 0; negative < 2; negative++) begin
+      expected = 8'h00;
+      for (int lane = 0; lane < LANES; lane++) begin
+        lane_bit = 8'(1 << lane);
+        word_cycle = next_aclk_edge(cycle + 4) + (lane + negative) % 2;
+        plan_word(word_cycle, negative ? saturating_word(8'h00, lane_bit) : saturating_word(lane_bit), lane_bit);
+        expected |= lane_bit;
+        read_saturation_at(first_flag_read(word_cycle), expected,
+                           $sformatf("lane %0d %s, word of cycle %0d", lane, negative ? "negative" : "positive", word_cycle));
+      end
+      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
+      read_saturation(8'h00, "after clearing every bit");
+    end
+
+    // words just inside the range
+    zeros = '0;
+    odd_lanes = with_lanes(zeros, 8'hAA, 16'h7FFF);
+    even_lanes = with_lanes(zeros, 8'h55, 16'h7FFF);
+    word_cycle = cycle + 6;
+    plan_word(word_cycle, zeros, 8'h00);
+    plan_word(word_cycle + 1, with_lanes(zeros, 8'h55, 16'h8000), 8'h00);
+    plan_word(word_cycle + 2, even_lanes, 8'h00);
+    plan_word(word_cycle + 3, odd_lanes, 8'h00);
+    plan_word(word_cycle + 4, with_lanes(zeros, 8'hAA, 16'h8000), 8'h00);
+    plan_word(word_cycle + 5, with_lanes(zeros, 8'hFF, 16'h7FFD), 8'h00);
+    plan_word(word_cycle + 6, with_lanes(zeros, 8'hFF, 16'h8001), 8'h00);
+    read_saturation_at(first_flag_read(word_cycle + 6), 8'h00, "seven words just inside the range");
+    read_saturation(8'h00, "seven words just inside the range, later");
+
+    // words just outside
+    word_cycle = cycle + 6;
+    plan_word(word_cycle, with_lanes(saturating_word(8'h00), 8'h10, 16'h7FFE), 8'h10);
+    plan_word(word_cycle + 1, saturating_word(8'h00, 8'h02), 8'h02);
+    read_saturation_at(first_flag_read(word_cycle + 1), 8'h12, "0x7FFE in lane 4, 0x8000 in lane 1");
+    write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
+
+    // zero samples saturate in table 5 alone, and tables 2 and 6 hold the limits just inside
+    filler_mute = 1'b1;
+    idle_cycles(12);
+    kept = '{table_value[5][528], table_value[2][528], table_value[6][528]};
+    table_write(5, 264, {table_value[5][529], 16'h7FFE});
+    table_write(2, 264, {table_value[2][529], 16'h7FFD});
+    table_write(6, 264, {table_value[6][529], 16'h8000});
+    filler_mute = 1'b0;
+    idle_cycles(8);
+
+    // muted words
+    word_cycle = cycle + 6;
+    plan_word(word_cycle, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
+    plan_word(word_cycle + 1, saturating_word(8'h00, 8'hFF), 8'h00, 1'b1, 1'b1);
+    plan_word(word_cycle + 2, saturating_word(8'hFF), 8'h00, 1'b0, 1'b1);
+    plan_word(word_cycle + 3, with_lanes(saturating_word(8'h00), 8'h01, 16'h7FFF), 8'h00);
+    read_saturation_at(first_flag_read(word_cycle + 3), 8'h00, "three muted words, then 0x7FFF in lane 0 after them");
+    idle_cycles(20);
+    read_saturation(8'h00, "three muted words, later");
+
+    // words with duc_valid low
+    word_cycle = next_aclk_edge(cycle + 6);
+    plan_word(word_cycle, saturating_word(8'hFF), 8'h20, 1'b0);
+    read_saturation_at(first_flag_read(word_cycle), 8'h20, "duc_valid low, correction 0x7FFE in lane 5");
+    write_register(ADDR_SATURATION, 32'h20, 4'hF, RESP_OKAY, "SATURATION");
+    read_saturation(8'h00, "after clearing lane 5");
+    word_cycle = next_aclk_edge(cycle + 6) + 1;
+    plan_word(word_cycle, saturating_word(8'h00, 8'hFF), 8'h20, 1'b0);
+    read_saturation_at(first_flag_read(word_cycle), 8'h20, "duc_valid low, taken between aclk edges");
+    write_register(ADDR_SATURATION, 32'h20, 4'hF, RESP_OKAY, "SATURATION");
+    read_saturation(8'h00, "after clearing lane 5");
+
+    filler_mute = 1'b1;
+    idle_cycles(12);
+    table_write(5, 264, {table_value[5][529], kept[0]});
+    table_write(2, 264, {table_value[2][529], kept[1]});
+    table_write(6, 264, {table_value[6][529], kept[2]});
+    saturation_finish();
+  endtask
+
+  // the first read that may return a flag, and the read one aclk cycle before it, at both phases of aclk
+  task automatic test_saturation_timing();
+    int word_cycle;
+    logic [7:0] lane_bit;
+    logic [7:0] expected;
+    logic [127:0] word;
+    string where;
+    saturation_setup();
+    expected = 8'h00;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_bit = 8'(1 << lane);
+      word = lane % 4 < 2 ? saturating_word(lane_bit) : saturating_word(8'h00, lane_bit);
+      for (int phase = 0; phase < 2; phase++) begin
+        // phase 0 words are taken at an aclk edge, phase 1 words between two
+        where = phase == 0 ? "taken at an aclk edge" : "taken between aclk edges";
+        word_cycle = next_aclk_edge(cycle + 6) + 1 - phase;
+        plan_word(word_cycle, word, lane_bit);
+        read_saturation_at(first_flag_read(word_cycle) - 2, expected,
+                           $sformatf("lane %0d, word of cycle %0d %s, one aclk cycle early", lane, word_cycle, where));
+        expected |= lane_bit;
+        read_saturation(expected, $sformatf("lane %0d, the next read", lane));
+
+        write_register(ADDR_SATURATION, 32'(lane_bit), 4'hF, RESP_OKAY, "SATURATION");
+        expected &= ~lane_bit;
+        word_cycle = next_aclk_edge(cycle + 6) + 1 - phase;
+        plan_word(word_cycle, word, lane_bit);
+        expected |= lane_bit;
+        read_saturation_at(first_flag_read(word_cycle), expected,
+                           $sformatf("lane %0d, word of cycle %0d %s, first read", lane, word_cycle, where));
+        if (phase == 0) begin
+          write_register(ADDR_SATURATION, 32'(lane_bit), 4'hF, RESP_OKAY, "SATURATION");
+          expected &= ~lane_bit;
+        end
+      end
+    end
+    read_saturation(8'hFF, "every lane");
+    saturation_finish();
+  endtask
+
+  // clears by bit and by strobe, and clears that meet a saturation
+  task automatic test_saturation_clear();
+    int word_cycle;
+    int clear_edge;
+    saturation_setup();
+    word_cycle = cycle + 8;
+    plan_word(word_cycle, saturating_word(8'h0F, 8'hF0), 8'hFF);
+    read_saturation_at(first_flag_read(word_cycle), 8'hFF, "every lane");
+
+    write_register(ADDR_SATURATION, 32'h04, 4'hF, RESP_OKAY, "SATURATION");
+    read_saturation(8'hFB, "after writing 0x04");
+    write_register(ADDR_SATURATION, 32'hFF, 4'hE, RESP_OKAY, "SATURATION");
+    read_saturation(8'hFB, "after writing 0xFF with strobe 1110");
+    write_register(ADDR_SATURATION, 32'hFF, 4'h0, RESP_OKAY, "SATURATION");
+    read_saturation(8'hFB, "after writing 0xFF with no strobe");
+    write_register(ADDR_SATURATION, 32'hFFFF_FF00, 4'hF, RESP_OKAY, "SATURATION");
+    read_saturation(8'hFB, "after writing 0xFFFFFF00");
+    write_register(ADDR_SATURATION, 32'h0000_0110, 4'h1, RESP_OKAY, "SATURATION");
+    read_saturation(8'hEB, "after writing 0x00000110 with strobe 0001");
+
+    // saturation before and at the clear edge
+    clear_edge = next_aclk_edge(cycle + 12) + 1;
+    plan_word(clear_edge - 6, saturating_word(8'h08), 8'h08);
+    clear_saturation_at(clear_edge, 32'h08, "clear of bit 3, lane 3 saturating one edge earlier");
+    read_saturation(8'hE3, "bit 3 cleared");
+    clear_edge = next_aclk_edge(cycle + 12) + 1;
+    plan_word(clear_edge - 5, saturating_word(8'h00, 8'h08), 8'h08);
+    clear_saturation_at(clear_edge, 32'h08, "clear of bit 3, lane 3 saturating at the same edge");
+    read_saturation(8'hEB, "bit 3 stays set");
+
+    // another lane, and one edge after
+    clear_edge = next_aclk_edge(cycle + 12) + 1;
+    plan_word(clear_edge - 5, saturating_word(8'h04), 8'h04);
+    clear_saturation_at(clear_edge, 32'h20, "clear of bit 5, lane 2 saturating at the same edge");
+    read_saturation(8'hCF, "bit 5 cleared and bit 2 set");
+    clear_edge = next_aclk_edge(cycle + 12) + 1;
+    plan_word(clear_edge - 4, saturating_word(8'h00, 8'h40), 8'h40);
+    clear_saturation_at(clear_edge, 32'h40, "clear of bit 6, lane 6 saturating one edge later");
+    read_saturation(8'hCF, "bit 6 set again");
+
+    write_register(ADDR_SATURATION, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "SATURATION");
+    read_saturation(8'h00, "after writing 0xFFFFFFFF");
+    saturation_finish();
+  endtask
+
+  // each reset alone in mid-traffic, a read in the first cycle after each, and a clear cut by each
+  task automatic test_saturation_reset();
+    int word_cycle;
+    int fall;
+    int release_cycle;
+    int handshake;
+    int response;
+    int accept_edge;
+    int rise;
+    logic [31:0] data;
+    saturation_setup();
+
+    // core reset in mid-traffic
+    word_cycle = cycle + 8;
+    plan_word(word_cycle, saturating_word(8'h04, 8'h20), 8'h24);
+    read_saturation_at(first_flag_read(word_cycle), 8'h24, "before the core reset");
+    fall = cycle + 24;
+    plan_word(fall - 6, saturating_word(8'h80), 8'h80);
+    plan_word(fall - 4, saturating_word(8'h40), 8'h00);
+    plan_word(fall + 3, saturating_word(8'h01), 8'h00);
+    plan_word(fall + 7, saturating_word(8'h08), 8'h00);
+    plan_word(fall + 8, saturating_word(8'h00, 8'h10), 8'h00);
+    plan_word(fall + 9, saturating_word(8'h10), 8'h00);
+    plan_word(fall + 10, saturating_word(8'h02), 8'h02);
+    at_negedge(fall);
+    reset_pulse(1'b1, 1'b0);
+    release_cycle = last_release_cycle;
+    if (release_cycle != fall + 8) fail($sformatf("core reset released in cycle %0d, planned for %0d", release_cycle, fall + 8));
+    axi_read(ADDR_SATURATION, data, response, accept_edge);
+    rise = 2 * (r_response_edge - 1) - 1;
+    if (response != RESP_OKAY) fail($sformatf("SATURATION read after the core reset gave response %0d", response));
+    if (accept_edge > last_release_aedge + 6) fail($sformatf("SATURATION read accepted %0d aclk edges after the release", accept_edge - last_release_aedge));
+    expect_saturation($sformatf("first cycle after the core reset released in cycle %0d", release_cycle), rise, data,
+                      rise >= release_cycle + 8 ? 8'h02 : 8'h00);
+    read_saturation_at(next_aclk_edge(cycle + 8), 8'h02, "after the core reset");
+
+    // core reset after a clear handshake
+    word_cycle = cycle + 8;
+    plan_word(word_cycle, saturating_word(8'h08), 8'h08);
+    read_saturation_at(first_flag_read(word_cycle), 8'h0A, "before a clear cut by the core reset");
+    handshake = (next_aclk_edge(cycle + 8) + 1) / 2;
+    fork
+      begin
+        at_cycle(2 * (handshake - sat_write_lead) - 1);
+        axi_write(ADDR_SATURATION, 32'h02, 4'hF, response, accept_edge);
+      end
+      begin
+        at_negedge(2 * handshake - 1);
+        reset_pulse(1'b1, 1'b0);
+      end
+    join
+    $display("%s: clear accepted at edge %0d, rst_n low from cycle %0d: response %0d", test_name, 2 * accept_edge - 1,
+             2 * handshake - 1, response);
+    if (accept_edge != handshake) fail($sformatf("clear accepted at edge %0d, planned for %0d", 2 * accept_edge - 1, 2 * handshake - 1));
+    if (response != RESP_SLVERR) fail($sformatf("clear waiting for the core through a core reset: response %0d, expected SLVERR", response));
+    read_saturation(8'h00, "first cycle after the core reset that cut a clear");
+
+    // core reset during a read, which returns the cleared flags
+    word_cycle = cycle + 8;
+    plan_word(word_cycle, saturating_word(8'h00, 8'h24), 8'h24);
+    read_saturation_at(first_flag_read(word_cycle), 8'h24, "before a read cut by the core reset");
+    rise = next_aclk_edge(cycle + 10);
+    fork
+      begin
+        at_cycle(rise - 2 * sat_read_lead);
+        axi_read(ADDR_SATURATION, data, response, accept_edge);
+      end
+      begin
+        at_negedge(rise - 2);
+        reset_pulse(1'b1, 1'b0);
+      end
+    join
+    if (response != RESP_OKAY) fail($sformatf("SATURATION read with rst_n falling after its handshake gave response %0d", response));
+    if (2 * accept_edge - 1 != rise - 2) fail($sformatf("read accepted at edge %0d, planned for %0d", 2 * accept_edge - 1, rise - 2));
+    expect_saturation($sformatf("read accepted at edge %0d, rst_n low from cycle %0d", rise - 2, rise - 2),
+                      2 * (r_response_edge - 1) - 1, data, 8'h00);
+    read_saturation(8'h00, "first cycle after the core reset that cut a read");
+
+    // control reset in mid-traffic
+    word_cycle = cycle + 8;
+    plan_word(word_cycle, saturating_word(8'h01, 8'h80), 8'h81);
+    read_saturation_at(first_flag_read(word_cycle), 8'h81, "before the control reset");
+    fall = cycle + 12;
+    plan_word(fall + 2, saturating_word(8'h00, 8'h08), 8'h08);
+    at_negedge(fall);
+    reset_pulse(1'b0, 1'b1);
+    axi_read(ADDR_SATURATION, data, response, accept_edge);
+    if (response != RESP_OKAY) fail($sformatf("SATURATION read after the control reset gave response %0d", response));
+    if (accept_edge > last_release_aedge + 6) fail($sformatf("SATURATION read accepted %0d aclk edges after the release", accept_edge - last_release_aedge));
+    expect_saturation("first cycle after the control reset", 2 * (r_response_edge - 1) - 1, data, 8'h89);
+
+    // control reset after a clear handshake, which may or may not clear bit 0
+    handshake = (next_aclk_edge(cycle + 8) + 1) / 2;
+    plan_word(2 * handshake + 3, saturating_word(8'h40), 8'h40);
+    fork
+      begin
+        at_cycle(2 * (handshake - sat_write_lead) - 1);
+        axi_write(ADDR_SATURATION, 32'h01, 4'hF, response, accept_edge);
+      end
+      begin
+        at_negedge(2 * handshake - 1);
+        reset_pulse(1'b0, 1'b1);
+      end
+    join
+    $display("%s: clear accepted at edge %0d, aresetn low from cycle %0d: response %0d", test_name, 2 * accept_edge - 1,
+             2 * handshake - 1, response);
+    if (response != RESP_ABORT) fail($sformatf("clear cut by a control reset: response %0d, expected none", response));
+    axi_read(ADDR_SATURATION, data, response, accept_edge);
+    if (response != RESP_OKAY) fail($sformatf("SATURATION read after the control reset gave response %0d", response));
+    expect_saturation("first cycle after the control reset that cut a clear of bit 0", 2 * (r_response_edge - 1) - 1, data,
+                      data[0] ? 8'hC9 : 8'hC8);
+
+    // both resets
+    at_negedge(cycle + 10);
+    reset_pulse(1'b1, 1'b1);
+    read_saturation(8'h00, "first cycle after both resets");
+    saturation_finish();
+  endtask
+
   // one process for each test
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
@@ -2348,7 +2812,8 @@
     idle_cycles(2);
 
     if (!(test_name inside {"workload", "lookup_edges", "tables", "capture", "capture_errors", "saturate",
-                            "reset_core", "reset_ctrl", "reset_both", "collisions"})) begin
+                            "reset_core", "reset_ctrl", "reset_both", "collisions", "saturation", "saturation_flags",
+                            "saturation_timing", "saturation_clear", "saturation_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
     end else begin
       test_started = 1'b1;
@@ -2364,4 +2829,88 @@
     $finish;
   end
 
+  // the four parts in one run, every flag cleared between them and the resets last
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation") begin
+      test_saturation_flags();
+      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
+      test_saturation_timing();
+      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
+      test_saturation_clear();
+      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
+      test_saturation_reset();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation_flags") begin
+      test_saturation_flags();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation_timing") begin
+      test_saturation_timing();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation_clear") begin
+      test_saturation_clear();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation_reset") begin
+      test_saturation_reset();
+      test_finished = 1'b1;
+    end
+  end
+
+  // planned words replace the filler in their cycles. They are set 1 ps after the rising edge, so that a filler
+  // change made by a test at that edge applies to the same cycle
+  initial begin
+    int key;
+    wait (plan_on);
+    forever begin
+      @(posedge clk);
+      #1;
+      if (plan_data.exists(cycle - 1)) begin
+        key = (cycle - 1) % HN;
+        if (h_duc[key] !== plan_data[cycle - 1] || h_valid[key] != plan_valid[cycle - 1] || h_mute[key] != plan_mute[cycle - 1]) begin
+          fail($sformatf("planned word of cycle %0d not driven", cycle - 1));
+        end
+        plan_data.delete(cycle - 1);
+        plan_valid.delete(cycle - 1);
+        plan_mute.delete(cycle - 1);
+      end
+      if (plan_data.exists(cycle)) begin
+        gen_pattern = PAT_WORD;
+        gen_word = plan_data[cycle];
+        gen_valid_pct = plan_valid[cycle] ? 100 : 0;
+        gen_mute = plan_mute[cycle];
+      end else begin
+        gen_pattern = PAT_CODES;
+        gen_valid_pct = filler_valid_pct;
+        gen_mute = filler_mute;
+      end
+      while (plan_expect.first(key) != 0 && key < model_next) begin
+        if (h_saturated[key % HN] !== plan_expect[key]) begin
+          fail($sformatf("bench model: the word of cycle %0d saturates lanes 0x%02h, the test takes 0x%02h", key,
+                         h_saturated[key % HN], plan_expect[key]));
+        end
+        plan_expect.delete(key);
+      end
+    end
+  end
+
 endmodule
diff -ruN a/tb/peterhead_dpd_tb_pkg.sv b/tb/peterhead_dpd_tb_pkg.sv
--- a/tb/peterhead_dpd_tb_pkg.sv
+++ b/tb/peterhead_dpd_tb_pkg.sv
@@ -7,13 +7,14 @@
   localparam int ACC_MAX = 8388607;
   localparam int ACC_MIN = -8388608;
   localparam logic [13:0] MID_CODE = 14'd8192;
-  localparam logic [31:0] ID_VALUE = 32'h5044_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0110;
 
   // register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0004;
   localparam logic [15:0] ADDR_DELAY = 16'h0008;
   localparam logic [15:0] ADDR_STATUS = 16'h000C;
+  localparam logic [15:0] ADDR_SATURATION = 16'h0010;
   localparam logic [15:0] ADDR_RESULT = 16'h0100;
   localparam logic [15:0] ADDR_TABLE = 16'h4000;
   localparam logic [15:0] ADDR_INDEX = 16'h8000;
@@ -75,6 +76,13 @@
     return 14'(shifted + 8192);
   endfunction
 
+  // the rounded sum lies outside the 14-bit range, whatever code the clamp gives
+  function automatic bit lookup_saturates(logic [15:0] sample, logic [15:0] correction);
+    int shifted;
+    shifted = (to_int16(sample) + to_int16(correction) + 2) >>> 2;
+    return shifted > 8191 || shifted < -8192;
+  endfunction
+
   function automatic logic [319:0] map_cells(logic [13:0] codes [LANES]);
     logic [319:0] cells;
     int cell_number;
