module sram_enable_check #(
  parameter bit CAPTURE = 1'b0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import enable_check_pkg::*;

  localparam int TARGET_OTHER = 0;
  localparam int TARGET_TABLE = 1;
  localparam int TARGET_MEMORY = 2;
  localparam int TARGET_CONTROL = 3;
  localparam int TARGET_STATUS = 4;

  localparam int SESSION_NONE = 0;
  localparam int SESSION_PENDING = 1;
  localparam int SESSION_ACTIVE = 2;

  localparam int SNAPSHOT_WORDS = 256;
  localparam int INDEX_MEMORY = 8;
  localparam int RESIDUAL_MEMORY = 9;
  localparam int AFTER_RESET = 16;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // identity from the instance path
  int sram = -1;
  string name = "unknown SRAM";
  int corr_width = 0;
  int snapshot_reads = 0;
  int guard_minimum = 8;

  initial begin
    string path;
    path = $sformatf("%m");
    if (CAPTURE) begin
      if (contains(path, "index_ram")) sram = INDEX_MEMORY;
      else if (contains(path, "residual_ram")) sram = RESIDUAL_MEMORY;
    end else begin
      for (int i = 0; i + 6 < path.len(); i++) begin
        if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "7") sram = int'(path[i + 6]) - int'("0");
      end
    end
    if (sram >= 0) name = sram_name(sram);
    register(sram, path);
    if (!$value$plusargs("corr_width=%d", corr_width) || !(corr_width inside {2, 4, 8})) begin
      report($sformatf("%s: +corr_width=2, 4 or 8 is required", name));
    end
    snapshot_reads = SNAPSHOT_WORDS * corr_width / 8;
    void'($value$plusargs("enables_guard=%d", guard_minimum));
  end

  // port history, one bit an edge, bit j for edge k - j
  longint edge_number = 0;
  bit reset_seen = 1'b0;
  bit [2:0] core_low = '0;
  bit [1:0] live = '0;
  bit aclk_rises = 1'b0;
  bit suspended = 1'b0;
  longint resume_edge = 0;

  // transfer in flight
  bit access_open = 1'b0;
  bit access_write;
  bit access_arm;
  bit access_in_session;
  int access_target;
  int access_table;
  int access_memory;
  logic [15:0] access_address;
  longint access_edge;
  int access_reads;
  int access_writes;

  // snapshot from arm to the STATUS read that shows capture idle
  int session = SESSION_NONE;
  longint arm_edge;
  longint window_edge;
  int session_reads;
  int session_writes;

  // statistics
  longint cycles = 0;
  longint guard = 0;
  longint guard_run = 0;
  longint guard_longest = 0;
  longint enabled_cycles = 0;

  function automatic void fail(string message);
    report($sformatf("%s, edge %0d (%0t): %s", name, edge_number, $realtime, message));
  endfunction

  function automatic string access_text();
    string kind;
    kind = "read";
    if (access_write) kind = "write";
    return $sformatf("%s of 0x%04h accepted at edge %0d", kind, access_address, access_edge);
  endfunction

  function automatic void open_access(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [15:0] word;
    if (access_open) fail($sformatf("a transfer was accepted while the %s was in flight", access_text()));
    word = address & 16'hFFFC;
    access_open = 1'b1;
    access_write = write;
    access_address = address;
    access_edge = edge_number;
    access_reads = 0;
    access_writes = 0;
    access_in_session = session == SESSION_ACTIVE;
    access_table = -1;
    access_memory = -1;
    if (word >= 16'h4000 && word <= 16'h7FFC) begin
      access_target = TARGET_TABLE;
      access_table = int'(word[13:11]);
    end else if (word >= 16'h8000 && word <= 16'h9FFC) begin
      access_target = TARGET_MEMORY;
      access_memory = word[12] ? RESIDUAL_MEMORY : INDEX_MEMORY;
    end else if (word == 16'h0004) begin
      access_target = TARGET_CONTROL;
    end else if (word == 16'h000C) begin
      access_target = TARGET_STATUS;
    end else begin
      access_target = TARGET_OTHER;
    end
    access_arm = write && access_target == TARGET_CONTROL && strobe[0] && data[0];
    if (access_arm && session == SESSION_NONE) begin
      session = SESSION_PENDING;
      arm_edge = edge_number;
      window_edge = -1;
      session_reads = 0;
      session_writes = 0;
    end
  endfunction

  function automatic void close_session(logic [31:0] status);
    string counts;
    counts = $sformatf("%0d write and %0d read cycles", session_writes, session_reads);
    if (CAPTURE && window_edge < 0) begin
      fail($sformatf("STATUS 0x%02h shows capture idle, but no index window started after the arm at edge %0d", status[4:0], arm_edge));
    end else if (CAPTURE && status[4]) begin
      if (sram == INDEX_MEMORY) snapshots_done++;
      if (session_writes != SNAPSHOT_WORDS || session_reads != snapshot_reads) begin
        fail($sformatf("snapshot done with %s, expected %0d and %0d", counts, SNAPSHOT_WORDS, snapshot_reads));
      end
    end else if (CAPTURE && status[3]) begin
      if (sram == INDEX_MEMORY) snapshots_failed++;
      if (session_writes > SNAPSHOT_WORDS || session_reads != 0) begin
        fail($sformatf("snapshot ended with an error after %s, expected at most %0d writes and no read", counts, SNAPSHOT_WORDS));
      end
    end else if (CAPTURE) begin
      fail($sformatf("STATUS 0x%02h shows capture idle with neither done nor error", status[4:0]));
    end
    session = SESSION_NONE;
  endfunction

  function automatic void close_access(bit write, logic [1:0] response, logic [31:0] data);
    bit okay;
    bit refused;
    string counts;
    if (!access_open || access_write != write) return;
    access_open = 1'b0;
    okay = response === 2'b00;
    refused = response === 2'b10;
    counts = $sformatf("%0d read and %0d write cycles in muted cycles", access_reads, access_writes);
    if (!okay && !refused) fail($sformatf("%s: response %b", access_text(), response));

    // a table access enables its table once to read and once more to write
    if (!CAPTURE && access_target == TARGET_TABLE && access_table == sram) begin
      table_accesses++;
      if (okay && write && (access_reads != 1 || access_writes != 1)) fail($sformatf("OKAY %s with %s, expected 1 and 1", access_text(), counts));
      if (okay && !write && (access_reads != 1 || access_writes != 0)) fail($sformatf("OKAY %s with %s, expected 1 and 0", access_text(), counts));
      if (refused && !write && (access_reads != 0 || access_writes != 0)) fail($sformatf("SLVERR %s with %s, expected none", access_text(), counts));
      if (refused && write && (access_reads > 1 || access_writes != 0)) fail($sformatf("SLVERR %s with %s, expected at most 1 and 0", access_text(), counts));
    end

    // a firmware read of a capture memory while capture is idle enables it once
    if (CAPTURE && access_target == TARGET_MEMORY && access_memory == sram && !write && session == SESSION_NONE) begin
      memory_reads++;
      if (okay && access_reads != 1) fail($sformatf("OKAY %s with %0d read cycles, expected 1", access_text(), access_reads));
      if (refused && access_reads != 0) fail($sformatf("SLVERR %s with %0d read cycles, expected none", access_text(), access_reads));
    end

    // arm
    if (access_arm && session == SESSION_PENDING) begin
      if (okay) begin
        session = SESSION_ACTIVE;
      end else begin
        if (CAPTURE && session_reads + session_writes != 0) fail($sformatf("enabled by an arm that was refused (%s)", access_text()));
        session = SESSION_NONE;
      end
    end else if (access_arm && okay && CAPTURE) begin
      fail($sformatf("OKAY %s while the snapshot armed at edge %0d is open, with no STATUS read showing capture idle", access_text(), arm_edge));
    end

    if (access_target == TARGET_STATUS && !write && okay && access_in_session && session == SESSION_ACTIVE && data[2:0] == 3'b000) begin
      close_session(data);
    end
  endfunction

  // aclk rises at the next clk edge when it is low in this half period
  always @(negedge clk) begin
    aclk_rises = peterhead_dpd_tb.aclk === 1'b0;
  end

  always @(posedge clk) begin
    bit core_low_now;
    bit control_low_now;
    bit taken;
    bit lookup;
    bit enabled;
    bit written;
    bit memory_access;
    edge_number++;
    core_low_now = peterhead_dpd_tb.rst_n !== 1'b1;
    control_low_now = peterhead_dpd_tb.aresetn !== 1'b1;

    // lookup of the word in stage 2
    // A word taken at edge k is in stage 2 from edge k + 1 to edge k + 2, so the SRAM samples its enable at
    // edge k + 2. A core reset at edge k + 1 clears that stage instead.
    core_low = {core_low[1:0], core_low_now};
    if (core_low[1] && core_low[2]) reset_seen = 1'b1;
    taken = core_low == 3'b000;
    lookup = live[1] && !core_low[1];
    live = {live[0], taken && peterhead_dpd_tb.mute === 1'b0};

    enabled = ce_in !== 1'b0;
    written = enabled && we_in !== 1'b0;
    memory_access = access_open && (access_target == TARGET_TABLE || access_target == TARGET_MEMORY);
    if (reset_seen && enabled) enabled_cycles++;

    if (suspended && edge_number >= resume_edge) suspended = 1'b0;

    if (!reset_seen || suspended) begin
      guard_run = 0;
    end else if (core_low[1] && core_low[2]) begin
      cycles++;
      guard_run = 0;
      if (enabled) fail("enabled during a core reset");
    end else if (core_low[1]) begin
      guard_run = 0;
    end else begin
      cycles++;
      if (!lookup && !memory_access && session == SESSION_NONE) begin
        guard++;
        guard_run++;
        if (guard_run > guard_longest) guard_longest = guard_run;
      end else begin
        guard_run = 0;
      end

      // tables
      if (!CAPTURE) begin
        if (lookup) begin
          if (ce_in !== 1'b1) fail("not enabled for the lookup of an unmuted word");
          if (written) fail("written in a cycle that belongs to the lookup");
        end else if (access_open && access_target == TARGET_TABLE && access_table == sram) begin
          if (written) begin
            if (!access_write) fail($sformatf("written during a table read (%s)", access_text()));
            else if (access_reads == 0) fail($sformatf("written before its word was read (%s)", access_text()));
            access_writes++;
          end else if (enabled) begin
            access_reads++;
          end
        end else if (enabled) begin
          fail(access_open ? $sformatf("enabled in a muted cycle while the %s is in flight", access_text())
                           : "enabled in a muted cycle with no table access in flight");
        end
      end

      // capture memories
      if (CAPTURE) begin
        // the index of word 0 is formed in its stage 2, so no write of the snapshot can come earlier
        if (session != SESSION_NONE) begin
          if (window_edge >= 0 && edge_number >= window_edge + 2) begin
            if (written) session_writes++;
            else if (enabled) session_reads++;
          end else if (enabled) begin
            fail($sformatf("enabled while armed (edge %0d) before the index window", arm_edge));
          end
        end else if (access_open && access_target == TARGET_MEMORY && !access_write && access_memory == sram) begin
          if (written) fail($sformatf("written during a firmware read (%s)", access_text()));
          else if (enabled) access_reads++;
        end else if (enabled) begin
          fail(memory_access ? $sformatf("enabled while capture is idle and the %s is in flight", access_text())
                             : "enabled while capture is idle and no capture memory read is in flight");
        end
      end
    end

    // index word 0 is the first word taken after the arm with duc_valid high and mute low
    if (session != SESSION_NONE && window_edge < 0 && edge_number > arm_edge && taken
        && peterhead_dpd_tb.duc_valid === 1'b1 && peterhead_dpd_tb.mute === 1'b0) begin
      window_edge = edge_number;
    end

    // transfers cut by a reset are dropped, and checks rest until the reset has been over for a while
    if (core_low_now || control_low_now) begin
      if (access_open || (core_low_now && session != SESSION_NONE)) suspended = 1'b1;
      access_open = 1'b0;
      if (core_low_now) session = SESSION_NONE;
      if (suspended) resume_edge = edge_number + AFTER_RESET;
    end

    // handshakes at the aclk edge, with the values that the slave sees
    if (reset_seen && aclk_rises && !control_low_now) begin
      if (peterhead_dpd_tb.s_axi_bvalid === 1'b1 && peterhead_dpd_tb.s_axi_bready === 1'b1) begin
        close_access(1'b1, peterhead_dpd_tb.s_axi_bresp, '0);
      end
      if (peterhead_dpd_tb.s_axi_rvalid === 1'b1 && peterhead_dpd_tb.s_axi_rready === 1'b1) begin
        close_access(1'b0, peterhead_dpd_tb.s_axi_rresp, peterhead_dpd_tb.s_axi_rdata);
      end
      if (peterhead_dpd_tb.s_axi_awvalid === 1'b1 && peterhead_dpd_tb.s_axi_awready === 1'b1
          && peterhead_dpd_tb.s_axi_wvalid === 1'b1 && peterhead_dpd_tb.s_axi_wready === 1'b1) begin
        open_access(1'b1, peterhead_dpd_tb.s_axi_awaddr, peterhead_dpd_tb.s_axi_wdata, peterhead_dpd_tb.s_axi_wstrb);
      end
      if (peterhead_dpd_tb.s_axi_arvalid === 1'b1 && peterhead_dpd_tb.s_axi_arready === 1'b1) begin
        open_access(1'b0, peterhead_dpd_tb.s_axi_araddr, '0, '0);
      end
    end
  end

  final begin
    if (sram == 0 && access_open) fail($sformatf("the %s is still in flight at the end of the run", access_text()));
    if (CAPTURE && session != SESSION_NONE) fail($sformatf("the snapshot armed at edge %0d is still open at the end of the run", arm_edge));
    if (sram == 0 && cycles == 0) fail("no cycle was checked");
    if (sram == 0 && guard_longest < guard_minimum) begin
      fail($sformatf("the longest guard window was %0d cycles, fewer than %0d", guard_longest, guard_minimum));
    end
    finish(sram, cycles, guard, guard_longest, enabled_cycles);
  end

endmodule

bind fakeram_256x64 sram_enable_check #(.CAPTURE(1'b0)) u_enable_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 sram_enable_check #(.CAPTURE(1'b1)) u_enable_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
