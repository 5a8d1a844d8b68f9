module peterhead_dpd_tb;

  import peterhead_dpd_tb_pkg::*;

  localparam int HN = 16384;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABORT = -1;
  localparam int RESP_TIMEOUT = -2;

  localparam int PAT_FULL = 0;
  localparam int PAT_CODES = 1;
  localparam int PAT_ALTERNATE = 2;
  localparam int PAT_EDGE = 3;
  localparam int PAT_CONST = 4;
  localparam int PAT_WORD = 5;

  localparam int OBS_RANDOM = 0;
  localparam int OBS_CONST = 1;
  localparam int OBS_LIST = 2;

  localparam int KIND_TABLE_WRITE = 0;
  localparam int KIND_TABLE_READ = 1;
  localparam int KIND_CAPTURE_READ = 2;
  localparam int KIND_RESULT_READ = 3;
  localparam int KIND_ID_READ = 4;
  localparam int KIND_DELAY_WRITE = 5;
  localparam int KIND_ARM = 6;
  localparam int KINDS = 7;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic [127:0] duc_data = '0;
  logic duc_valid = 1'b0;
  logic mute = 1'b1;
  logic [127:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic [319:0] dac_cell;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  peterhead_dpd dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .duc_data(duc_data),
    .duc_valid(duc_valid),
    .mute(mute),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .dac_cell(dac_cell),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // aclk rises with every other rising edge of clk, so aclk edge g is clk edge 2g - 1
  real period_ns;
  int half_ps;
  int cycle = 0;
  int aedge = 0;
  bit aclk_phase = 1'b0;
  bit core_low_at_edge [HN];
  bit ctrl_low_at_aedge [HN];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    half_ps = int'(period_ns * 500.0);
    forever begin
      #(half_ps);
      clk = 1'b1;
      aclk_phase = !aclk_phase;
      aclk = aclk_phase;
      cycle++;
      core_low_at_edge[cycle % HN] = !rst_n;
      if (aclk_phase) begin
        aedge++;
        ctrl_low_at_aedge[aedge % HN] = !aresetn;
      end
      #(half_ps);
      clk = 1'b0;
    end
  end

  task automatic wait_drive();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic wait_sample();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic at_cycle(int target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic at_negedge(int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // failures
  int errors = 0;
  bit verbose = 1'b0;
  int watchdog_cycles = 200000;
  string test_name;

  int print_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit) $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
    if (errors == print_limit) $display("ERROR further errors are counted but not printed");
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // table model, one known flag per byte
  logic [15:0] table_value [LANES][1024];
  bit [1:0] table_known [LANES][1024];

  function automatic logic [31:0] table_pair(int table_number, int pair);
    return {table_value[table_number][2*pair + 1], table_value[table_number][2*pair]};
  endfunction

  function automatic bit table_pair_known(int table_number, int pair);
    return &{table_known[table_number][2*pair + 1], table_known[table_number][2*pair]};
  endfunction

  function automatic void table_commit(int table_number, int pair, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        table_value[table_number][2*pair + b/2][8*(b%2) +: 8] = data[8*b +: 8];
        table_known[table_number][2*pair + b/2][b%2] = 1'b1;
      end
    end
  endfunction

  function automatic void table_set(int table_number, int pair, logic [31:0] data);
    table_commit(table_number, pair, data, 4'hF);
  endfunction

  // compare a read-back word with the known bytes, and learn the unknown ones
  function automatic void table_learn(int table_number, int pair, logic [31:0] data, string what);
    for (int b = 0; b < 4; b++) begin
      if (table_known[table_number][2*pair + b/2][b%2]) begin
        if (table_value[table_number][2*pair + b/2][8*(b%2) +: 8] !== data[8*b +: 8]) begin
          fail($sformatf("%s: table %0d word %0d (0x%04h) byte %0d read 0x%02h, expected 0x%02h",
                         what, table_number, pair, table_address(table_number, pair), b, data[8*b +: 8],
                         table_value[table_number][2*pair + b/2][8*(b%2) +: 8]));
        end
      end
    end
    table_set(table_number, pair, data);
  endfunction

  // stream generator
  int gen_pattern = PAT_FULL;
  int gen_codes [$];
  logic [15:0] gen_const_sample = '0;
  logic [127:0] gen_word = '0;
  logic [15:0] gen_obs_list [$];
  bit gen_mute = 1'b1;
  int gen_mute_pct = 0;
  int gen_valid_pct = 100;
  int gen_obs_valid_pct = 100;
  int gen_obs_pattern = OBS_RANDOM;
  logic [15:0] gen_obs_value = '0;
  bit gen_burst = 1'b0;

  logic [127:0] h_duc [HN];
  bit h_valid [HN];
  bit h_mute [HN];
  logic [127:0] h_obs [HN];
  bit h_obs_valid [HN];
  bit h_burst [HN];
  bit h_taken [HN];
  logic [9:0] h_index [HN][LANES];
  logic [319:0] h_dac [HN];
  logic [7:0] h_saturated [HN];
  logic [7:0] h_saturation_known [HN];

  function automatic logic [15:0] random_residual();
    if ($urandom_range(7) == 0) return EDGE_RESIDUALS[$urandom_range(11)];
    return 16'($urandom());
  endfunction

  function automatic logic [15:0] generate_sample(int lane);
    case (gen_pattern)
      PAT_CODES: return sample_with_code(gen_codes[$urandom_range(gen_codes.size() - 1)], 11'($urandom()));
      PAT_ALTERNATE: return sample_with_code(lane % 2 == 0 ? 0 : 31, 11'($urandom()));
      PAT_EDGE: return EDGE_SAMPLES[$urandom_range(27)];
      PAT_CONST: return gen_const_sample;
      PAT_WORD: return gen_word[16*lane +: 16];
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic drive_stream();
    int slot;
    logic [127:0] data;
    logic [127:0] residuals;
    bit valid;
    bit muted;
    bit residuals_valid;
    slot = cycle % HN;
    muted = gen_mute || ($urandom_range(99) < gen_mute_pct);
    valid = $urandom_range(99) < gen_valid_pct;
    residuals_valid = $urandom_range(99) < gen_obs_valid_pct;
    for (int lane = 0; lane < LANES; lane++) begin
      data[16*lane +: 16] = generate_sample(lane);
      case (gen_obs_pattern)
        OBS_CONST: residuals[16*lane +: 16] = gen_obs_value;
        OBS_LIST: residuals[16*lane +: 16] = gen_obs_list[$urandom_range(gen_obs_list.size() - 1)];
        default: residuals[16*lane +: 16] = random_residual();
      endcase
    end
    duc_data = data;
    duc_valid = valid;
    mute = muted;
    obs_data = residuals;
    obs_valid = residuals_valid;
    h_duc[slot] = data;
    h_valid[slot] = valid;
    h_mute[slot] = muted;
    h_obs[slot] = residuals;
    h_obs_valid[slot] = residuals_valid;
    h_burst[slot] = gen_burst;
  endtask

  // datapath scoreboard
  // word i, driven in cycle i, is taken at edge i + 1 and drives dac_cell in cycle i + 7
  bit model_on = 1'b0;
  int model_next = 0;
  int hold_from = NEVER;
  int model_prev = 16;
  logic [319:0] mid_cells;
  int words_checked = 0;
  int words_unmuted = 0;
  int lanes_unchecked = 0;
  int mid_cycles_in_reset = 0;
  int mismatch_reports = 0;
  int burst_cycles = 0;
  int burst_words_good = 0;
  int burst_lanes_unchecked = 0;
  int probe_from = NEVER;
  int probe_input = -1;
  int probe_output = -1;
  int after_reset_words = 0;

  function automatic bit core_reset_at(int edge_number);
    return core_low_at_edge[edge_number % HN] || core_low_at_edge[(edge_number - 1) % HN]
           || core_low_at_edge[(edge_number - 2) % HN];
  endfunction

  function automatic void model_word(int i);
    int slot;
    int out_slot;
    bit reset_take;
    bit flushed;
    bit lookup_flushed;
    bit matched;
    logic [13:0] codes [LANES];
    bit lane_known [LANES];
    logic [15:0] samples [LANES];
    logic [15:0] corrections [LANES];
    logic [319:0] expected;
    logic [319:0] mask;
    int code;
    int index;
    int prev;
    string state;
    slot = i % HN;
    out_slot = (i + 7) % HN;
    reset_take = core_reset_at(i + 1);
    flushed = 1'b0;
    for (int e = i + 1; e <= i + 7; e++) flushed |= core_reset_at(e);
    lookup_flushed = 1'b0;
    for (int e = i + 1; e <= i + 5; e++) lookup_flushed |= core_reset_at(e);
    h_saturated[slot] = '0;
    h_saturation_known[slot] = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      codes[lane] = MID_CODE;
      lane_known[lane] = 1'b1;
      samples[lane] = '0;
      corrections[lane] = '0;
    end
    h_taken[slot] = !reset_take;
    if (reset_take) begin
      model_prev = 16;
    end else if (h_mute[slot]) begin
      model_prev = 16;
    end else begin
      prev = model_prev;
      for (int lane = 0; lane < LANES; lane++) begin
        samples[lane] = h_valid[slot] ? h_duc[slot][16*lane +: 16] : 16'h0000;
        code = msb_code(samples[lane]);
        index = prev * 32 + code;
        h_index[slot][lane] = 10'(index);
        prev = code;
        lane_known[lane] = &table_known[lane][index];
        corrections[lane] = table_value[lane][index];
        codes[lane] = output_code(samples[lane], corrections[lane]);
        if (!lookup_flushed) h_saturated[slot][lane] = lane_known[lane] ? lookup_saturates(samples[lane], corrections[lane]) : 1'bx;
        if (!lookup_flushed) h_saturation_known[slot][lane] = lane_known[lane];
      end
      model_prev = prev;
    end
    mask = '1;
    if (flushed || h_mute[slot]) begin
      expected = mid_cells;
    end else begin
      expected = map_cells(codes);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_known[lane]) begin
          mask &= ~phase_mask(lane);
          lanes_unchecked++;
        end
      end
    end
    matched = ((h_dac[out_slot] ^ expected) & mask) == '0;
    words_checked++;
    if (!flushed && !h_mute[slot]) words_unmuted++;
    if (flushed && matched) mid_cycles_in_reset++;
    if (h_burst[slot]) begin
      burst_cycles++;
      for (int lane = 0; lane < LANES; lane++) if (!lane_known[lane] && !flushed && !h_mute[slot]) burst_lanes_unchecked++;
      if (matched && !flushed && !h_mute[slot] && h_valid[slot] && mask == '1) burst_words_good++;
    end
    if (i >= probe_from && probe_input < 0 && !flushed && expected != mid_cells) probe_input = i;
    if (!matched) begin
      mismatch_reports++;
      if (mismatch_reports <= 12) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (((h_dac[out_slot] ^ expected) & mask & phase_mask(lane)) != '0) begin
            state = h_valid[slot] ? "valid" : "not valid";
            if (h_mute[slot]) state = {"muted, ", state};
            if (flushed) state = {"in reset, ", state};
            fail($sformatf("dac_cell in cycle %0d, phase %0d: code %0d expected, cells show code %0d (word of cycle %0d: %s, sample 0x%04h, index %0d, correction 0x%04h)",
                           i + 7, lane, codes[lane], seen_code(h_dac[out_slot], lane), i, state, samples[lane],
                           h_index[slot][lane], corrections[lane]));
          end
        end
      end else begin
        fail($sformatf("dac_cell in cycle %0d does not match the word of cycle %0d", i + 7, i));
      end
    end
  endfunction

  always @(negedge clk) begin
    h_dac[cycle % HN] = dac_cell;
    if (cycle >= probe_from && probe_output < 0 && dac_cell != mid_cells) probe_output = cycle;
    drive_stream();
    if (model_on) begin
      while (model_next + 7 <= cycle && model_next < hold_from) begin
        model_word(model_next);
        model_next++;
      end
    end
  end

  task automatic wait_model(int through);
    while (model_next <= through) @(negedge clk);
  endtask

  // axi master, inputs driven a quarter aclk period after the rising edge and outputs sampled a quarter period before it
  int ctrl_epoch = 0;
  int ctrl_assert_edge = -10;
  int core_fall_aedge = -10;
  int core_release_cycle = 0;
  int last_release_aedge = 0;
  int last_release_cycle = 0;
  bit w_outstanding = 1'b0;
  bit r_outstanding = 1'b0;
  int w_response_edge = 0;
  int r_response_edge = 0;
  bit monitor_on = 1'b0;
  int axi_accept_limit = 60;
  int axi_response_limit = 200;
  int transfers = 0;
  int slverr_seen = 0;

  function automatic void check_acceptance(int accept_edge, logic [15:0] address);
    if (core_fall_aedge >= 0 && accept_edge >= core_fall_aedge + 3) begin
      if (core_release_cycle < 0 || 2*accept_edge - 1 <= core_release_cycle + 2) begin
        fail($sformatf("transfer to 0x%04h accepted at aclk edge %0d while the core reset is active (rst_n fell after aclk edge %0d)",
                       address, accept_edge, core_fall_aedge));
      end
    end
  endfunction

  // one process for each channel does the handshakes, so that the tasks called by the tests stay small
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_response;
  int write_accept_edge;
  bit write_pending = 1'b0;
  logic [15:0] read_address;
  logic [31:0] read_result;
  int read_response;
  int read_accept_edge;
  bit read_pending = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, output int accept_edge);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
    accept_edge = write_accept_edge;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          output int accept_edge);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_result;
    response = read_response;
    accept_edge = read_accept_edge;
  endtask

  initial begin
    int epoch;
    int waited;
    forever begin
      wait (write_pending);
      write_response = RESP_TIMEOUT;
      write_accept_edge = -1;
      wait_drive();
      while (!aresetn) wait_drive();
      epoch = ctrl_epoch;
      s_axi_awaddr = write_address;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      waited = 0;
      forever begin
        wait_sample();
        if (epoch != ctrl_epoch) break;
        if (s_axi_awready && s_axi_wready) break;
        waited++;
        if (waited > axi_accept_limit) begin
          fail($sformatf("write to 0x%04h not accepted within %0d aclk cycles", write_address, waited));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          break;
        end
      end
      if (epoch != ctrl_epoch) begin
        write_response = RESP_ABORT;
      end else if (s_axi_awvalid) begin
        write_accept_edge = aedge + 1;
        wait_drive();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (epoch != ctrl_epoch) begin
          write_response = RESP_ABORT;
        end else begin
          w_outstanding = 1'b1;
          transfers++;
          check_acceptance(write_accept_edge, write_address);
          waited = 0;
          forever begin
            wait_sample();
            if (epoch != ctrl_epoch) break;
            if (s_axi_bvalid && s_axi_bready) break;
            waited++;
            if (waited > axi_response_limit) begin
              fail($sformatf("no write response from 0x%04h within %0d aclk cycles", write_address, waited));
              w_outstanding = 1'b0;
              break;
            end
          end
          if (epoch != ctrl_epoch) begin
            write_response = RESP_ABORT;
          end else if (w_outstanding) begin
            write_response = int'(s_axi_bresp);
            w_response_edge = aedge + 1;
            wait_drive();
            if (epoch == ctrl_epoch) w_outstanding = 1'b0;
            if (write_response != RESP_OKAY && write_response != RESP_SLVERR) begin
              fail($sformatf("write to 0x%04h: response code %0d", write_address, write_response));
            end
            if (write_response == RESP_SLVERR) slverr_seen++;
          end
        end
      end
      write_pending = 1'b0;
    end
  end

  initial begin
    int epoch;
    int waited;
    forever begin
      wait (read_pending);
      read_response = RESP_TIMEOUT;
      read_accept_edge = -1;
      read_result = '0;
      wait_drive();
      while (!aresetn) wait_drive();
      epoch = ctrl_epoch;
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      forever begin
        wait_sample();
        if (epoch != ctrl_epoch) break;
        if (s_axi_arready) break;
        waited++;
        if (waited > axi_accept_limit) begin
          fail($sformatf("read of 0x%04h not accepted within %0d aclk cycles", read_address, waited));
          s_axi_arvalid = 1'b0;
          break;
        end
      end
      if (epoch != ctrl_epoch) begin
        read_response = RESP_ABORT;
      end else if (s_axi_arvalid) begin
        read_accept_edge = aedge + 1;
        wait_drive();
        s_axi_arvalid = 1'b0;
        if (epoch != ctrl_epoch) begin
          read_response = RESP_ABORT;
        end else begin
          r_outstanding = 1'b1;
          transfers++;
          check_acceptance(read_accept_edge, read_address);
          waited = 0;
          forever begin
            wait_sample();
            if (epoch != ctrl_epoch) break;
            if (s_axi_rvalid && s_axi_rready) break;
            waited++;
            if (waited > axi_response_limit) begin
              fail($sformatf("no read response from 0x%04h within %0d aclk cycles", read_address, waited));
              r_outstanding = 1'b0;
              break;
            end
          end
          if (epoch != ctrl_epoch) begin
            read_response = RESP_ABORT;
          end else if (r_outstanding) begin
            read_response = int'(s_axi_rresp);
            read_result = s_axi_rdata;
            r_response_edge = aedge + 1;
            wait_drive();
            if (epoch == ctrl_epoch) r_outstanding = 1'b0;
            if (read_response != RESP_OKAY && read_response != RESP_SLVERR) begin
              fail($sformatf("read of 0x%04h: response code %0d", read_address, read_response));
            end
            if (read_response == RESP_SLVERR) begin
              slverr_seen++;
              if (read_result != 0) fail($sformatf("read of 0x%04h: SLVERR with data 0x%08h, expected zero", read_address, read_result));
            end
          end
        end
      end
      read_pending = 1'b0;
    end
  end

  // protocol monitor at the sampling point
  always @(negedge clk) begin
    if (monitor_on && aclk == 1'b0) begin
      if (s_axi_awready !== s_axi_wready) begin
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      end
      if (aedge > ctrl_assert_edge) begin
        if (s_axi_bvalid && !w_outstanding) fail("bvalid without an outstanding write");
        if (s_axi_rvalid && !r_outstanding) fail("rvalid without an outstanding read");
        if (ctrl_low_at_aedge[aedge % HN] && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_arready)) begin
          fail("slave outputs not idle while aresetn is low");
        end
      end
    end
  end

  // register accesses with their checks, served by one process
  localparam int REG_WRITE = 0;
  localparam int REG_READ = 1;
  localparam int REG_EXPECT = 2;
  localparam int REG_TABLE_WRITE = 3;
  localparam int REG_TABLE_CHECK = 4;
  int register_op;
  logic [15:0] register_address;
  logic [31:0] register_data;
  logic [3:0] register_strobe;
  int register_expected;
  string register_what;
  int register_table;
  int register_pair;
  logic [31:0] register_result;
  int register_response;
  bit register_pending = 1'b0;

  task automatic register_call(int op, logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int expected,
                               string what, int table_number = 0, int pair = 0);
    register_op = op;
    register_address = address;
    register_data = data;
    register_strobe = strobe;
    register_expected = expected;
    register_what = what;
    register_table = table_number;
    register_pair = pair;
    register_pending = 1'b1;
    wait (!register_pending);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int expected = RESP_OKAY, input string what = "");
    register_call(REG_WRITE, address, data, strobe, expected, what);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input int expected = RESP_OKAY,
                               input string what = "");
    register_call(REG_READ, address, 0, 0, expected, what);
    data = register_result;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected_data,
                                 input int expected = RESP_OKAY, input string what = "");
    register_call(REG_EXPECT, address, expected_data, 0, expected, what);
  endtask

  task automatic table_write(input int table_number, input int pair, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input int expected = RESP_OKAY);
    register_call(REG_TABLE_WRITE, table_address(table_number, pair), data, strobe, expected, "", table_number, pair);
  endtask

  task automatic table_check(input int table_number, input int pair, input string what);
    register_call(REG_TABLE_CHECK, table_address(table_number, pair), 0, 0, RESP_OKAY, what, table_number, pair);
  endtask

  initial begin
    int response;
    int accept_edge;
    logic [31:0] data;
    forever begin
      wait (register_pending);
      data = '0;
      if (register_op == REG_WRITE || register_op == REG_TABLE_WRITE) begin
        axi_write(register_address, register_data, register_strobe, response, accept_edge);
        if (response != register_expected) begin
          fail($sformatf("%s write 0x%08h to 0x%04h (strobe %b): response %0d, expected %0d", register_what,
                         register_data, register_address, register_strobe, response, register_expected));
        end
        if (register_op == REG_TABLE_WRITE && response == RESP_OKAY) begin
          table_commit(register_table, register_pair, register_data, register_strobe);
        end
      end else begin
        axi_read(register_address, data, response, accept_edge);
        if (response != register_expected) begin
          fail($sformatf("%s read of 0x%04h: response %0d, expected %0d", register_what, register_address, response,
                         register_expected));
        end else if (register_op == REG_EXPECT && data !== register_data) begin
          fail($sformatf("%s read of 0x%04h: 0x%08h, expected 0x%08h", register_what, register_address, data, register_data));
        end else if (register_op == REG_TABLE_CHECK && response == RESP_OKAY) begin
          table_learn(register_table, register_pair, data, register_what);
        end
      end
      register_result = data;
      register_response = response;
      register_pending = 1'b0;
    end
  end

  // resets
  int delay_model = 0;
  int core_resets = 0;
  int ctrl_resets = 0;

  // capture and correlator model
  int acc [RESULTS];
  logic [9:0] expect_index [SNAPSHOT_WORDS][LANES];
  logic [15:0] expect_residual [SNAPSHOT_WORDS][LANES];
  longint word_increment [SNAPSHOT_WORDS][RESULTS];
  bit expect_memories_valid = 1'b0;
  int arm_cycle = 0;
  int arm_delay = 0;
  int snapshot_start = 0;
  int snapshots_done = 0;
  int snapshots_failed = 0;

  // clipping flag as the model expects it after the last capture, unsure where a counted word used an unwritten entry
  bit clipped_model = 1'b0;
  bit clipped_unsure = 1'b0;
  int snapshot_error_word = 0;
  int clipped_known = 0;
  int clipped_unknown = 0;

  function automatic void clipped_cleared();
    clipped_model = 1'b0;
    clipped_unsure = 1'b0;
  endfunction

  task automatic reset_assert(bit core, bit ctrl);
    if (ctrl) begin
      aresetn = 1'b0;
      ctrl_epoch++;
      ctrl_assert_edge = aedge;
      ctrl_resets++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      w_outstanding = 1'b0;
      r_outstanding = 1'b0;
      delay_model = 0;
    end
    if (core) begin
      rst_n = 1'b0;
      core_fall_aedge = aedge;
      core_release_cycle = -1;
      core_resets++;
      clipped_cleared();
      for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    end
  endtask

  task automatic reset_release(bit core, bit ctrl);
    if (ctrl) aresetn = 1'b1;
    if (core) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
    end
    last_release_aedge = aedge;
    last_release_cycle = cycle;
  endtask

  // both resets are held for exactly the minimum length of 8 clk cycles
  task automatic reset_pulse(bit core, bit ctrl);
    reset_assert(core, ctrl);
    #(16 * half_ps);
    reset_release(core, ctrl);
  endtask

  function automatic void add_sample(int prev, int cur, int rounded, int lane, ref longint increment [RESULTS]);
    for (int k = 0; k < 31; k++) begin
      if (prev <= k && k < cur) increment[k] += rounded;
      if (cur <= k && k < prev) increment[31 + k] += rounded;
    end
    increment[62 + lane] += longint'(rounded) * longint'(cur - prev);
  endfunction

  function automatic int find_window_start(int from_cycle);
    for (int i = from_cycle; i < model_next; i++) begin
      if (h_taken[i % HN] && h_valid[i % HN] && !h_mute[i % HN]) return i;
    end
    return -1;
  endfunction

  // expected snapshot of the capture armed at arm_cycle with delay arm_delay
  bit predict_pending = 1'b0;
  bit predict_error;
  string predict_reason;

  task automatic predict_snapshot(output bit error, output string reason);
    predict_pending = 1'b1;
    wait (!predict_pending);
    error = predict_error;
    reason = predict_reason;
  endtask

  initial forever begin
    wait (predict_pending);
    compute_snapshot(predict_error, predict_reason);
    predict_pending = 1'b0;
  end

  task automatic compute_snapshot(output bit error, output string reason);
    int q;
    int r;
    int last;
    int start;
    int position;
    int residual_word;
    longint increment [RESULTS];
    q = arm_delay / 8;
    r = arm_delay % 8;
    last = q + 255 + (r != 0 ? 1 : 0);
    error = 1'b0;
    reason = "";
    start = find_window_start(arm_cycle);
    while (start < 0) begin
      @(negedge clk);
      start = find_window_start(arm_cycle);
      if (cycle > arm_cycle + 20000) begin
        fail("no index window start found in the stream");
        error = 1'b1;
        return;
      end
    end
    snapshot_start = start;
    wait_model(start + last + 1);
    for (int w = 0; w <= last; w++) begin
      int slot = (start + w) % HN;
      if (w < 256 && !h_valid[slot] && !error) begin
        error = 1'b1;
        reason = $sformatf("duc_valid low in index word %0d", w);
      end
      if (h_mute[slot] && !error) begin
        error = 1'b1;
        reason = $sformatf("mute high in word %0d", w);
      end
      if (w >= q && !h_obs_valid[slot] && !error) begin
        error = 1'b1;
        reason = $sformatf("obs_valid low in observation word %0d (q %0d)", w, q);
      end
      if (!h_taken[slot] && !error) begin
        error = 1'b1;
        reason = "core reset in the windows";
      end
    end

    // the check of word w covers the observation words of residual word w - q, so with r not 0 an invalid
    // observation word k fails the check of word k - 1
    snapshot_error_word = last + 1;
    for (int w = last; w >= 0; w--) begin
      int slot = (start + w) % HN;
      bit failed;
      failed = !h_taken[slot] || h_mute[slot] || (w < 256 && !h_valid[slot]);
      if (w >= q && w < q + 256) failed |= !h_obs_valid[slot] || (r != 0 && !h_obs_valid[(slot + 1) % HN]);
      if (failed) snapshot_error_word = w;
    end
    clipped_cleared();
    for (int w = 0; w < snapshot_error_word && w < SNAPSHOT_WORDS; w++) begin
      clipped_model |= |(h_saturated[(start + w) % HN] & h_saturation_known[(start + w) % HN]);
      clipped_unsure |= h_saturation_known[(start + w) % HN] != 8'hFF;
    end
    if (clipped_model) clipped_unsure = 1'b0;
    for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
      for (int n = 0; n < RESULTS; n++) increment[n] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        expect_index[w][lane] = h_index[(start + w) % HN][lane];
        position = lane + r;
        residual_word = start + w + q + position / 8;
        expect_residual[w][lane] = h_obs[residual_word % HN][16*(position % 8) +: 16];
        add_sample(int'(expect_index[w][lane][9:5]), int'(expect_index[w][lane][4:0]),
                   rounded_residual(expect_residual[w][lane]), lane, increment);
      end
      for (int n = 0; n < RESULTS; n++) word_increment[w][n] = increment[n];
    end
  endtask

  function automatic void apply_snapshot();
    for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
      for (int n = 0; n < RESULTS; n++) acc[n] = saturate24(longint'(acc[n]) + word_increment[w][n]);
    end
  endfunction

  function automatic bit status_consistent(logic [31:0] status);
    if (status[31:6] != 0) return 1'b0;
    if ($countones(status[2:0]) > 1) return 1'b0;
    if (status[2:0] != 0 && status[4:3] != 0) return 1'b0;
    if (status[3] && status[4]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] state_of(logic [31:0] status);
    return status & ~32'(STATUS_CLIPPED);
  endfunction

  // STATUS in a stable state, with CLIPPED as the model has it
  function automatic bit status_is(logic [31:0] status, logic [31:0] state);
    if (clipped_unsure) return state_of(status) == state;
    return status == (state | (clipped_model ? STATUS_CLIPPED : 0));
  endfunction

  function automatic string expected_status(logic [31:0] state);
    if (clipped_unsure) return {status_text(state), ", clipped not known"};
    return status_text(state | (clipped_model ? STATUS_CLIPPED : 0));
  endfunction

  function automatic int status_rank(logic [31:0] status);
    if (status[0]) return 0;
    if (status[1]) return 1;
    if (status[2]) return 2;
    return 3;
  endfunction

  task automatic do_wait_capture_end(output logic [31:0] status, input int limit_cycles, input int gap);
    int start;
    int rank;
    logic [31:0] previous;
    start = cycle;
    rank = 0;
    previous = STATUS_ARMED;
    forever begin
      read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS");
      if (!status_consistent(status)) fail($sformatf("STATUS %s is not a legal combination", status_text(status)));
      if (status_rank(status) < rank) begin
        fail($sformatf("STATUS went from %s back to %s", status_text(previous), status_text(status)));
      end
      if (previous[5] && !status[5]) fail($sformatf("CLIPPED fell without an arm, STATUS %s after %s", status_text(status), status_text(previous)));
      rank = status_rank(status);
      previous = status;
      if (status[2:0] == 0) return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("capture not finished %0d cycles after arming, STATUS %s", cycle - start, status_text(status)));
        return;
      end
      idle_cycles(gap);
    end
  endtask

  // arm while the stream holds no valid unmuted word, so that the index window starts where the bench says
  task automatic do_arm_capture(input int delay, input bit clear_too, input bit write_delay);
    logic [31:0] status;
    if (write_delay) begin
      write_register(ADDR_DELAY, 32'(delay), 4'hF, RESP_OKAY, "DELAY");
      delay_model = delay;
    end
    write_register(ADDR_CONTROL, clear_too ? 32'h3 : 32'h1, 4'hF, RESP_OKAY, "CONTROL arm");
    clipped_cleared();
    if (clear_too) for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS");
      if (status == STATUS_ARMED) break;
      if (status != 0 || attempt == 7) begin
        fail($sformatf("STATUS %s after arming an idle stream, expected armed alone", status_text(status)));
        break;
      end
    end
    arm_cycle = cycle;
    arm_delay = delay_model;
  endtask

  task automatic do_finish_snapshot(input int limit_cycles, input string what, input int gap);
    logic [31:0] status;
    bit predicted_error;
    string reason;
    do_wait_capture_end(status, limit_cycles, gap);
    predict_snapshot(predicted_error, reason);
    if (clipped_unsure) clipped_unknown++;
    else clipped_known++;
    if (predicted_error) begin
      if (!status_is(status, STATUS_ERROR)) fail($sformatf("%s: STATUS %s, expected %s (%s)", what, status_text(status), expected_status(STATUS_ERROR), reason));
      expect_memories_valid = 1'b0;
      snapshots_failed++;
    end else begin
      if (!status_is(status, STATUS_DONE)) fail($sformatf("%s: STATUS %s, expected %s", what, status_text(status), expected_status(STATUS_DONE)));
      apply_snapshot();
      expect_memories_valid = 1'b1;
      snapshots_done++;
    end
  endtask

  task automatic do_check_results(input string what, input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      expect_register(ADDR_RESULT + 16'(4*n), result_word(acc[n]), RESP_OKAY, $sformatf("%s, result %0d", what, n));
    end
  endtask

  function automatic logic [31:0] capture_word(bit residual, int w, int u);
    if (residual) return {expect_residual[w][2*u + 1], expect_residual[w][2*u]};
    return {6'b0, expect_index[w][2*u + 1], 6'b0, expect_index[w][2*u]};
  endfunction

  function automatic logic [15:0] capture_address(bit residual, int w, int u);
    return (residual ? ADDR_RESIDUAL : ADDR_INDEX) + 16'(16*w + 4*u);
  endfunction

  task automatic check_capture_word(bit residual, int w, int u, string what);
    expect_register(capture_address(residual, w, u), capture_word(residual, w, u), RESP_OKAY,
                    $sformatf("%s, %s word %0d lanes %0d and %0d", what, residual ? "residual" : "index", w, 2*u, 2*u + 1));
  endtask

  task automatic do_check_capture_memories(input string what, input int sample_count);
    if (!expect_memories_valid) begin
      fail($sformatf("%s: no completed snapshot to compare", what));
      return;
    end
    if (sample_count == 0) begin
      for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
        for (int u = 0; u < 4; u++) begin
          check_capture_word(1'b0, w, u, what);
          check_capture_word(1'b1, w, u, what);
        end
      end
    end else begin
      check_capture_word(1'b0, 0, 0, what);
      check_capture_word(1'b1, 0, 0, what);
      check_capture_word(1'b0, 255, 3, what);
      check_capture_word(1'b1, 255, 3, what);
      repeat (sample_count) begin
        check_capture_word(1'($urandom()), $urandom_range(255), $urandom_range(3), what);
      end
    end
  endtask

  // table loading
  function automatic logic [15:0] random_correction();
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) return 16'($signed(16'($urandom_range(600))) - 16'sd300);
    if (pick < 80) return 16'($signed(16'($urandom_range(8000))) - 16'sd4000);
    if (pick < 90) return EDGE_CORRECTIONS[$urandom_range(19)];
    return 16'($urandom());
  endfunction

  // every entry that a stream drawn from these codes can look up, including code 16 after mute and for invalid words
  task automatic load_tables(input int codes [$], input bit edge_values = 1'b0);
    int pairs [$];
    int pair;
    logic [15:0] low;
    logic [15:0] high;
    foreach (codes[c]) begin
      pair = codes[c] / 2;
      if (!(pair inside {pairs})) pairs.push_back(pair);
    end
    for (int t = 0; t < LANES; t++) begin
      foreach (codes[p]) begin
        foreach (pairs[c]) begin
          pair = codes[p] * 16 + pairs[c];
          if (edge_values) begin
            low = EDGE_CORRECTIONS[$urandom_range(19)];
            high = EDGE_CORRECTIONS[$urandom_range(19)];
            if (codes[p] == 31 && pairs[c] == 15) high = 16'h7FFF;
            if (codes[p] == 0 && pairs[c] == 0) low = 16'h8000;
            if (codes[p] == 16 && pairs[c] == 8) low = 16'h0000;
          end else begin
            low = random_correction();
            high = random_correction();
          end
          table_write(t, pair, {high, low});
        end
      end
    end
  endtask

  task automatic spot_check_tables(int codes [$], int count);
    int pairs [$];
    int t;
    for (int t2 = 0; t2 < LANES; t2++) begin
      foreach (codes[p]) begin
        foreach (codes[c]) begin
          if (!((codes[p] * 16 + codes[c] / 2) inside {pairs})) pairs.push_back(codes[p] * 16 + codes[c] / 2);
        end
      end
    end
    repeat (count) begin
      t = $urandom_range(7);
      table_check(t, pairs[$urandom_range(pairs.size() - 1)], "table read-back");
    end
  endtask

  task automatic start_burst(output int begin_cycle, input int lead = 4);
    begin_cycle = cycle + lead;
    at_cycle(begin_cycle);
    gen_mute = 1'b0;
  endtask

  task automatic go_idle();
    @(posedge clk);
    gen_mute = 1'b1;
    gen_burst = 1'b0;
  endtask

  // compound steps, served by one process
  localparam int SEQ_ARM = 0;
  localparam int SEQ_FINISH = 1;
  localparam int SEQ_RESULTS = 2;
  localparam int SEQ_CAPTURE = 3;
  localparam int SEQ_WAIT_END = 4;
  localparam int SEQ_TRANSFER = 5;
  int sequence_op;
  int sequence_arg [5];
  string sequence_what;
  logic [31:0] sequence_status;
  bit sequence_pending = 1'b0;

  task automatic sequence_call(int op, int a0, int a1, int a2, int a3, int a4, string what);
    sequence_op = op;
    sequence_arg = '{a0, a1, a2, a3, a4};
    sequence_what = what;
    sequence_pending = 1'b1;
    wait (!sequence_pending);
  endtask

  task automatic arm_capture(input int delay, input bit clear_too = 1'b0, input bit write_delay = 1'b1);
    sequence_call(SEQ_ARM, delay, clear_too, write_delay, 0, 0, "");
  endtask

  task automatic finish_snapshot(input int limit_cycles, input string what, input int gap = 12);
    sequence_call(SEQ_FINISH, limit_cycles, gap, 0, 0, 0, what);
  endtask

  task automatic check_results(input string what, input int first = 0, input int count = RESULTS);
    sequence_call(SEQ_RESULTS, first, count, 0, 0, 0, what);
  endtask

  task automatic check_capture_memories(input string what, input int sample_count = 0);
    sequence_call(SEQ_CAPTURE, sample_count, 0, 0, 0, 0, what);
  endtask

  task automatic wait_capture_end(output logic [31:0] status, input int limit_cycles, input int gap = 12);
    sequence_call(SEQ_WAIT_END, limit_cycles, gap, 0, 0, 0, "");
    status = sequence_status;
  endtask

  task automatic transfer_under_reset(int kind, bit core, bit ctrl, int offset, int fine);
    sequence_call(SEQ_TRANSFER, kind, core, ctrl, offset, fine, "");
  endtask

  initial begin
    logic [31:0] status;
    forever begin
      wait (sequence_pending);
      case (sequence_op)
        SEQ_ARM: do_arm_capture(sequence_arg[0], sequence_arg[1][0], sequence_arg[2][0]);
        SEQ_FINISH: do_finish_snapshot(sequence_arg[0], sequence_what, sequence_arg[1]);
        SEQ_RESULTS: do_check_results(sequence_what, sequence_arg[0], sequence_arg[1]);
        SEQ_CAPTURE: do_check_capture_memories(sequence_what, sequence_arg[0]);
        SEQ_WAIT_END: begin
          do_wait_capture_end(status, sequence_arg[0], sequence_arg[1]);
          sequence_status = status;
        end
        default: do_transfer_under_reset(sequence_arg[0], sequence_arg[1][0], sequence_arg[2][0], sequence_arg[3],
                                         sequence_arg[4]);
      endcase
      sequence_pending = 1'b0;
    end
  end

  // workload
  task automatic test_workload();
    int codes [$];
    int begin_cycle;
    real samples_per_cycle;
    realtime busy_from;
    realtime busy_to;
    codes = '{0, 1, 14, 15, 16, 17, 30, 31};
    gen_codes = codes;
    gen_pattern = PAT_CODES;
    gen_valid_pct = 100;
    load_tables(codes);
    spot_check_tables(codes, 16);

    arm_capture($urandom_range(0, 1023));
    probe_from = cycle + 4;
    start_burst(begin_cycle);
    gen_burst = 1'b1;
    busy_from = $realtime;
    finish_snapshot(4000, "first burst snapshot");
    check_results("first burst");
    at_cycle(begin_cycle + 2600);
    go_idle();
    idle_cycles(24);

    arm_capture($urandom_range(0, 4095));
    start_burst(begin_cycle);
    gen_burst = 1'b1;
    finish_snapshot(5000, "second burst snapshot");
    check_results("second burst");
    at_cycle(begin_cycle + 2400);
    go_idle();
    busy_to = $realtime;
    check_capture_memories("second burst", 48);
    write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear");
    for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    check_results("after clear", 60, 10);
    wait_model(cycle - 8);

    if (burst_lanes_unchecked != 0) fail($sformatf("%0d lanes in the bursts used table entries that were not written", burst_lanes_unchecked));
    samples_per_cycle = burst_cycles == 0 ? 0.0 : 8.0 * real'(burst_words_good) / real'(burst_cycles);
    $display("workload: %0d burst cycles, %0d words delivered correctly, %0d snapshots", burst_cycles, burst_words_good, snapshots_done);
    $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
    $display("FIGURE busy_from_ns %0.1f", busy_from / 1000.0);
    $display("FIGURE busy_to_ns %0.1f", busy_to / 1000.0);
    if (probe_input < 0 || probe_output < 0) fail("latency probe found no word leaving mid-scale");
    else $display("FIGURE latency_cycles %0d", probe_output - probe_input);
    if (probe_output - probe_input != 7) fail($sformatf("latency %0d cycles, the specification gives 7", probe_output - probe_input));
  endtask

  // vectors of the reference model, eight lookups a word with the corrections written where their index points
  task automatic model_vectors();
    logic [47:0] lookups [128];
    logic [23:0] roundings [64];
    int count;
    int lookup_count;
    int first;
    int sample_code [LANES];
    int prev;
    int word_cycle;
    int begin_cycle;
    logic [15:0] sample;
    logic [15:0] correction;
    logic [13:0] code;
    for (int i = 0; i < 128; i++) lookups[i] = '1;
    for (int i = 0; i < 64; i++) roundings[i] = '1;
    $readmemh("tests/cases/lookup_cases.hex", lookups);
    $readmemh("tests/cases/residual_round_cases.hex", roundings);
    count = 0;
    while (count < 128 && lookups[count][15:14] == 2'b00) count++;
    if (count < 20) fail($sformatf("only %0d lookup vectors read from tests/cases/lookup_cases.hex", count));
    for (first = 0; first < count; first += LANES) begin
      prev = 16;
      for (int lane = 0; lane < LANES; lane++) begin
        sample = lookups[(first + lane) % count][47:32];
        correction = lookups[(first + lane) % count][31:16];
        gen_word[16*lane +: 16] = sample;
        sample_code[lane] = msb_code(sample);
        table_write(lane, (prev * 32 + sample_code[lane]) / 2, sample_code[lane] % 2 ? {correction, 16'h0} : {16'h0, correction},
                    sample_code[lane] % 2 ? 4'hC : 4'h3);
        prev = sample_code[lane];
      end
      word_cycle = cycle + 4;
      at_cycle(word_cycle);
      gen_pattern = PAT_WORD;
      gen_valid_pct = 100;
      gen_mute = 1'b0;
      at_cycle(word_cycle + 1);
      gen_mute = 1'b1;
      at_negedge(word_cycle + 7);
      for (int lane = 0; lane < LANES; lane++) begin
        sample = lookups[(first + lane) % count][47:32];
        correction = lookups[(first + lane) % count][31:16];
        code = lookups[(first + lane) % count][13:0];
        if (seen_code(dac_cell, lane) != int'(code)) begin
          fail($sformatf("lookup vector %0d (sample 0x%04h, correction 0x%04h): cells show code %0d, the reference model gives %0d",
                         (first + lane) % count, sample, correction, seen_code(dac_cell, lane), code));
        end
        if (output_code(sample, correction) != code) begin
          fail($sformatf("bench model disagrees with lookup vector %0d", (first + lane) % count));
        end
      end
    end

    lookup_count = count;
    count = 0;
    while (count < 64 && roundings[count] != '1) count++;
    if (count < 20) fail($sformatf("only %0d residual vectors read from tests/cases/residual_round_cases.hex", count));
    gen_obs_list = {};
    for (int i = 0; i < count; i++) begin
      if (rounded_residual(roundings[i][23:8]) != int'($signed(roundings[i][7:0]))) begin
        fail($sformatf("bench rounding of residual 0x%04h gives %0d, the reference model %0d", roundings[i][23:8],
                       rounded_residual(roundings[i][23:8]), int'($signed(roundings[i][7:0]))));
      end
      gen_obs_list.push_back(roundings[i][23:8]);
    end
    $display("lookup_edges: %0d lookup and %0d residual vectors of the reference model applied", lookup_count, count);
    gen_pattern = PAT_FULL;
    gen_obs_pattern = OBS_LIST;
    arm_capture($urandom_range(0, 4095));
    start_burst(begin_cycle);
    finish_snapshot(2000, "snapshot of the reference model's residuals");
    check_results("snapshot of the reference model's residuals");
    go_idle();
    gen_obs_pattern = OBS_RANDOM;
    gen_pattern = PAT_EDGE;
  endtask

  // lookup arithmetic at the ends of the range
  task automatic test_lookup_edges();
    int codes [$];
    int begin_cycle;
    codes = '{0, 1, 14, 15, 16, 17, 30, 31};
    gen_codes = codes;
    gen_pattern = PAT_EDGE;
    load_tables(codes, 1'b1);
    spot_check_tables(codes, 8);

    start_burst(begin_cycle);
    idle_cycles(600);

    @(posedge clk);
    gen_pattern = PAT_CONST;
    gen_const_sample = 16'h7FFF;
    gen_valid_pct = 100;
    idle_cycles(20);
    if (dac_cell !== '1) fail($sformatf("sample and correction 0x7FFF: dac_cell 0x%080h, expected every cell on (code 16383)", dac_cell));
    @(posedge clk);
    gen_const_sample = 16'h8000;
    idle_cycles(20);
    if (dac_cell !== '0) fail($sformatf("sample and correction 0x8000: dac_cell 0x%080h, expected every cell off (code 0)", dac_cell));

    go_idle();
    model_vectors();
    start_burst(begin_cycle);
    gen_pattern = PAT_EDGE;
    gen_mute_pct = 20;
    gen_valid_pct = 70;
    idle_cycles(800);
    @(posedge clk);
    gen_pattern = PAT_CODES;
    gen_mute_pct = 3;
    gen_valid_pct = 90;
    idle_cycles(600);
    go_idle();
    gen_mute_pct = 0;
    idle_cycles(10);
    wait_model(cycle - 8);
    if (words_unmuted < 1500) fail($sformatf("only %0d unmuted words checked", words_unmuted));
  endtask

  // table writes and reads
  task automatic test_tables();
    int traffic_pairs [4];
    int t;
    int pair;
    int response;
    int accept_edge;
    int present;
    int duration;
    int fall_cycle;
    int okay_count;
    int error_count;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [3:0] strobes [13];
    traffic_pairs = '{264, 265, 280, 281};
    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'h5, 4'hA, 4'h6, 4'h9, 4'h7, 4'hE, 4'h0};
    gen_codes = '{16, 17};
    gen_pattern = PAT_CODES;
    gen_valid_pct = 80;

    // whole 64-bit words behind the entries in use
    for (t = 0; t < LANES; t++) begin
      foreach (traffic_pairs[p]) table_write(t, traffic_pairs[p], {random_correction(), random_correction()});
    end
    for (t = 0; t < LANES; t++) begin
      foreach (traffic_pairs[p]) table_check(t, traffic_pairs[p], "full word read-back");
    end

    // address decode: first, last and one-hot word numbers of every table
    for (t = 0; t < LANES; t++) begin
      table_write(t, 0, $urandom());
      table_write(t, 511, $urandom());
      for (int b = 0; b < 9; b++) if ((1 << b) != 264) table_write(t, 1 << b, $urandom());
    end
    for (t = 0; t < LANES; t++) begin
      table_check(t, 0, "decode read-back");
      table_check(t, 511, "decode read-back");
      for (int b = 0; b < 9; b++) table_check(t, 1 << b, "decode read-back");
      foreach (traffic_pairs[p]) table_check(t, traffic_pairs[p], "decode read-back");
    end

    // byte and half-word strobes, with both halves of the 64-bit word read back
    for (int i = 0; i < 48; i++) begin
      t = $urandom_range(7);
      pair = traffic_pairs[$urandom_range(3)];
      strobe = strobes[i % 13];
      table_write(t, pair, $urandom(), strobe);
      table_check(t, pair, $sformatf("strobe %b read-back", strobe));
      table_check(t, pair ^ 1, $sformatf("strobe %b, other half of the word", strobe));
    end

    // lookups with the updated entries
    for (int round = 0; round < 3; round++) begin
      start_burst(present);
      idle_cycles(150);
      go_idle();
      idle_cycles(12);
      for (int i = 0; i < 16; i++) begin
        table_write($urandom_range(7), traffic_pairs[$urandom_range(1) * 2], $urandom(), $urandom_range(1) ? 4'h3 : 4'hC);
      end
    end

    // no table access while mute is low
    start_burst(present);
    idle_cycles(8);
    for (int i = 0; i < 6; i++) begin
      t = $urandom_range(7);
      pair = traffic_pairs[$urandom_range(3)];
      table_write(t, pair, $urandom(), 4'hF, RESP_SLVERR);
      read_register(table_address(t, pair), data, RESP_SLVERR, "unmuted table read");
    end
    go_idle();
    idle_cycles(12);
    for (t = 0; t < LANES; t++) foreach (traffic_pairs[p]) table_check(t, traffic_pairs[p], "after unmuted accesses");

    // length of a table write
    wait_drive();
    present = cycle + 2;
    table_write(0, 264, $urandom());
    duration = cycle - present;
    $display("tables: a table write takes %0d clk cycles from valid to response", duration);

    // mute falling at every cycle of a table write: OKAY with the full effect or SLVERR with none
    okay_count = 0;
    error_count = 0;
    for (int offset = -2; offset <= duration + 2; offset++) begin
      t = (offset + 2) % LANES;
      pair = traffic_pairs[(offset + 2) % 4];
      strobe = (offset % 3 == 0) ? 4'hF : ((offset % 3 == 1) ? 4'h3 : 4'hC);
      data = $urandom();
      go_idle();
      idle_cycles(12);
      wait_drive();
      present = cycle + 2;
      fork
        begin
          axi_write(table_address(t, pair), data, strobe, response, accept_edge);
        end
        begin
          fall_cycle = present + offset;
          hold_from = fall_cycle;
          at_cycle(fall_cycle);
          gen_mute = 1'b0;
        end
      join
      if (response == RESP_OKAY) begin
        table_commit(t, pair, data, strobe);
        okay_count++;
      end else if (response == RESP_SLVERR) begin
        error_count++;
      end else begin
        fail($sformatf("table write with mute falling at offset %0d: response %0d", offset, response));
      end
      if (verbose) $display("tables: mute falling %0d cycles after the write was presented: response %0d", offset, response);
      hold_from = NEVER;
      idle_cycles(30);
      go_idle();
      idle_cycles(12);
      table_check(t, pair, $sformatf("mute falling %0d cycles after the write, response %0d", offset, response));
      table_check(t, pair ^ 1, $sformatf("mute falling %0d cycles after the write, other half", offset));
    end
    $display("tables: mute falling during a write gave %0d OKAY and %0d SLVERR", okay_count, error_count);
    if (okay_count == 0 || error_count == 0) fail("mute falling during a write never gave one of the two outcomes");

    // mute rising during a table write
    okay_count = 0;
    error_count = 0;
    for (int offset = -2; offset <= duration + 2; offset++) begin
      t = (offset + 5) % LANES;
      pair = traffic_pairs[(offset + 3) % 4];
      data = $urandom();
      start_burst(present);
      idle_cycles(10);
      wait_drive();
      present = cycle + 2;
      fork
        begin
          axi_write(table_address(t, pair), data, 4'hF, response, accept_edge);
        end
        begin
          at_cycle(present + offset);
          gen_mute = 1'b1;
        end
      join
      if (response == RESP_OKAY) begin
        table_commit(t, pair, data, 4'hF);
        okay_count++;
      end else begin
        error_count++;
      end
      if (verbose) $display("tables: mute rising %0d cycles after the write was presented: response %0d", offset, response);
      idle_cycles(12);
      table_check(t, pair, $sformatf("mute rising %0d cycles after the write, response %0d", offset, response));
    end
    $display("tables: mute rising during a write gave %0d OKAY and %0d SLVERR", okay_count, error_count);

    start_burst(present);
    idle_cycles(200);
    go_idle();
    idle_cycles(10);
    wait_model(cycle - 8);
  endtask

  // capture at the delays given, every stored word read back
  task automatic test_capture();
    string list;
    int delays [$];
    int value;
    int begin_cycle;
    int q;
    int r;
    int last;
    logic [31:0] data;
    if (!$value$plusargs("delays=%s", list)) list = "0,3,8,4095";
    value = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        delays.push_back(value);
        value = 0;
      end else begin
        value = value * 10 + (list[i] - "0");
      end
    end
    gen_pattern = PAT_FULL;
    gen_valid_pct = 100;
    gen_obs_valid_pct = 100;

    foreach (delays[d]) begin
      q = delays[d] / 8;
      r = delays[d] % 8;
      last = q + 255 + (r != 0 ? 1 : 0);
      go_idle();
      gen_valid_pct = 100;
      gen_obs_valid_pct = 100;
      idle_cycles(8);
      arm_capture(delays[d]);
      // start the burst on a rising edge, because arm_capture returns at a falling edge where the stream driver
      // also runs, and a change to gen_mute there can land in either cycle
      begin_cycle = cycle + 4;
      at_cycle(begin_cycle);
      // observation stream valid only from word q, a duc_valid gap after the index window, neither an error
      if (q > 0) gen_obs_valid_pct = 0;
      start_burst(begin_cycle, 0);
      fork
        begin
          at_cycle(begin_cycle + q);
          gen_obs_valid_pct = 100;
          at_cycle(begin_cycle + 256);
          if (q > 0) gen_valid_pct = 0;
          at_cycle(begin_cycle + last + 1);
          gen_obs_valid_pct = 0;
          gen_mute = 1'b1;
        end
      join
      finish_snapshot(last + 1500, $sformatf("snapshot at D = %0d", delays[d]));
      $display("capture: D = %0d done at cycle %0d", delays[d], cycle);
      check_results($sformatf("D = %0d", delays[d]));
      check_capture_memories($sformatf("D = %0d", delays[d]));
    end

    // words beside the results
    expect_register(16'h0218, 32'h0, RESP_OKAY, "first unused result word");
    expect_register(16'h02FC, 32'h0, RESP_OKAY, "last unused result word");
    expect_register(16'h0014, 32'h0, RESP_OKAY, "reserved word");
    expect_register(16'h00FC, 32'h0, RESP_OKAY, "reserved word");
    write_register(ADDR_RESULT + 16'd20, 32'h1234_5678, 4'hF, RESP_OKAY, "result");
    check_results("after a write to a result", 5, 1);
    write_register(ADDR_INDEX + 16'd16, 32'h0155_0155, 4'hF, RESP_OKAY, "index memory");
    write_register(ADDR_RESIDUAL + 16'd32, 32'h5555_AAAA, 4'hF, RESP_OKAY, "residual memory");
    check_capture_word(1'b0, 1, 0, "after a write to the index memory");
    check_capture_word(1'b1, 2, 0, "after a write to the residual memory");
    write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear");
    for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    check_results("after clear");
    read_register(ADDR_STATUS, data, RESP_OKAY, "STATUS");
    if (!status_is(data, STATUS_DONE)) fail($sformatf("STATUS %s after clear, expected %s", status_text(data), expected_status(STATUS_DONE)));
    wait_model(cycle - 8);
  endtask

  // accumulators driven to both limits
  task automatic saturate_series(logic [15:0] residual, int count, int checkpoints [$]);
    int response;
    int accept_edge;
    logic [31:0] status;
    @(posedge clk);
    gen_obs_value = residual;
    for (int s = 1; s <= count; s++) begin
      axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, accept_edge);
      if (response != RESP_OKAY) fail($sformatf("arm %0d: response %0d", s, response));
      clipped_cleared();
      arm_cycle = 2 * accept_edge - 1;
      arm_delay = delay_model;
      idle_cycles(480);
      finish_snapshot(3000, $sformatf("snapshot %0d of residual 0x%04h", s, residual), 8);
      if (s inside {checkpoints}) check_results($sformatf("after %0d snapshots of residual 0x%04h", s, residual));
    end
  endtask

  task automatic test_saturate();
    int pairs [3];
    int positive_phase;
    gen_pattern = PAT_ALTERNATE;
    gen_obs_pattern = OBS_CONST;
    gen_obs_value = 16'h7FFF;
    gen_valid_pct = 100;
    pairs = '{31*16 + 0, 0*16 + 15, 16*16 + 0};
    for (int t = 0; t < LANES; t++) foreach (pairs[p]) table_write(t, pairs[p], {random_correction(), random_correction()});
    write_register(ADDR_DELAY, 32'h0, 4'hF, RESP_OKAY, "DELAY");
    delay_model = 0;
    @(posedge clk);
    gen_mute = 1'b0;
    idle_cycles(4);

    saturate_series(16'h7FFF, 65, '{1, 9, 64, 65});
    for (int n = 0; n < 62; n++) if (acc[n] != ACC_MAX) fail($sformatf("model: result %0d is %0d after 65 snapshots", n, acc[n]));
    for (int p = 0; p < LANES; p++) begin
      positive_phase = p % 2 == 1 ? ACC_MAX : ACC_MIN;
      if (acc[62 + p] != positive_phase) fail($sformatf("model: phase %0d is %0d", p, acc[62 + p]));
    end
    write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear");
    for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    check_results("after clear", 0, 4);
    saturate_series(16'h8000, 65, '{1, 9, 64, 65});
    for (int n = 0; n < 62; n++) if (acc[n] != ACC_MIN) fail($sformatf("model: result %0d is %0d after 65 snapshots", n, acc[n]));
    go_idle();
    idle_cycles(10);
    wait_model(cycle - 8);
  endtask

  // one transfer with a reset at a given cycle of it
  int kind_duration [KINDS];
  int outcome_count [KINDS][4];

  task automatic do_transfer_under_reset(int kind, bit core, bit ctrl, int offset, int fine);
    logic [15:0] address;
    logic [31:0] write_data;
    logic [31:0] old_word;
    logic [31:0] merged;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [31:0] status_before;
    logic [3:0] strobe;
    bit is_write;
    int table_number;
    int pair;
    int result_number;
    int response;
    int accept_edge;
    int post_response;
    int post_edge;
    int present;
    int release_edge;
    int release_cycle;
    int delay_before;
    int assert_cycle;
    bit accepted_after;
    bit first_cycle;
    string what;

    if (kind == KIND_CAPTURE_READ && !expect_memories_valid) kind = KIND_ID_READ;
    is_write = kind inside {KIND_TABLE_WRITE, KIND_DELAY_WRITE, KIND_ARM};
    strobe = 4'hF;
    table_number = $urandom_range(7);
    pair = $urandom_range(1) ? 264 + 16 * $urandom_range(1) : 265 + 16 * $urandom_range(1);
    result_number = $urandom_range(RESULTS - 1);
    write_data = $urandom();
    delay_before = delay_model;
    old_word = '0;
    merged = '0;
    case (kind)
      KIND_TABLE_WRITE: begin
        address = table_address(table_number, pair);
        strobe = $urandom_range(2) == 0 ? 4'hF : ($urandom_range(1) ? 4'h3 : 4'hC);
        old_word = table_pair(table_number, pair);
        merged = merge_strobe(old_word, write_data, strobe);
      end
      KIND_TABLE_READ: begin
        address = table_address(table_number, pair);
        old_word = table_pair(table_number, pair);
      end
      KIND_CAPTURE_READ: begin
        pair = $urandom_range(2047);
        address = capture_address(pair[0], pair / 8, (pair / 2) % 4);
        old_word = capture_word(pair[0], pair / 8, (pair / 2) % 4);
      end
      KIND_RESULT_READ: begin
        address = ADDR_RESULT + 16'(4 * result_number);
        old_word = result_word(acc[result_number]);
      end
      KIND_ID_READ: begin
        address = ADDR_ID;
        old_word = ID_VALUE;
      end
      KIND_DELAY_WRITE: begin
        address = ADDR_DELAY;
        merged = write_data & 32'hFFF;
      end
      default: begin
        address = ADDR_CONTROL;
        write_data = 32'h1;
      end
    endcase
    what = core ? (ctrl ? "both resets" : "core reset") : "control reset";
    what = $sformatf("kind %0d, %s at offset %0d/%0d", kind, what, offset, fine);
    if (verbose) $display("cycle %0d: %s", cycle, what);
    read_register(ADDR_STATUS, status_before, RESP_OKAY, "STATUS before the reset");

    wait_drive();
    present = cycle + 2;
    fork
      begin
        if (is_write) axi_write(address, write_data, strobe, response, accept_edge);
        else axi_read(address, read_data, response, accept_edge);
      end
      begin
        at_negedge(present + offset);
        if (fine == 1) #((cycle % 2 == 0 ? 1 : 3) * half_ps - 15);
        if (fine == 2) #((cycle % 2 == 0 ? 1 : 3) * half_ps + 15);
        assert_cycle = cycle;
        reset_pulse(core, ctrl);
        release_edge = last_release_aedge;
        release_cycle = cycle;
      end
    join
    accepted_after = accept_edge > release_edge;
    first_cycle = cycle <= release_cycle + 1;
    if (accepted_after && accept_edge > release_edge + 6) begin
      fail($sformatf("%s: transfer waiting at the release accepted at aclk edge %0d, %0d after the release",
                     what, accept_edge, accept_edge - release_edge));
    end
    if (response == RESP_TIMEOUT) fail($sformatf("%s: the transfer did not complete", what));
    if (response == RESP_ABORT && !ctrl) fail($sformatf("%s: transfer lost without a control reset", what));
    if (response == RESP_SLVERR && !core) fail($sformatf("%s: SLVERR without a core reset", what));
    if (response == RESP_SLVERR && kind inside {KIND_ID_READ, KIND_DELAY_WRITE}) begin
      fail($sformatf("%s: SLVERR for a control-domain register", what));
    end
    if (response >= -1 && response <= 2) outcome_count[kind][response + 1]++;

    // outcome of the transfer itself
    if (!is_write && response == RESP_OKAY) begin
      after = old_word;
      if (kind == KIND_RESULT_READ && core && accepted_after) after = 0;
      if (read_data !== after) fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, read_data, address, after));
    end

    // a transfer presented in the first cycle after the reset
    post_response = RESP_TIMEOUT;
    case (kind)
      KIND_TABLE_WRITE, KIND_TABLE_READ: begin
        axi_read(address, read_data, post_response, post_edge);
        if (post_response == RESP_OKAY) begin
          if (kind == KIND_TABLE_WRITE) begin
            if (response == RESP_OKAY && read_data !== merged) begin
              fail($sformatf("%s: write returned OKAY, word reads 0x%08h, expected 0x%08h", what, read_data, merged));
            end else if (read_data !== old_word && read_data !== merged) begin
              fail($sformatf("%s: word reads 0x%08h, neither old 0x%08h nor new 0x%08h", what, read_data, old_word, merged));
            end
          end else if (read_data !== old_word) begin
            fail($sformatf("%s: word reads 0x%08h, expected 0x%08h", what, read_data, old_word));
          end
          table_set(table_number, pair, read_data);
        end
      end
      KIND_CAPTURE_READ, KIND_ID_READ: begin
        axi_read(address, read_data, post_response, post_edge);
        if (post_response == RESP_OKAY && read_data !== old_word) begin
          fail($sformatf("%s: read 0x%08h from 0x%04h after the reset, expected 0x%08h", what, read_data, address, old_word));
        end
      end
      KIND_RESULT_READ: begin
        after = core ? 32'h0 : old_word;
        axi_read(address, read_data, post_response, post_edge);
        if (post_response == RESP_OKAY && read_data !== after) begin
          fail($sformatf("%s: result %0d reads 0x%08h after the reset, expected 0x%08h", what, result_number, read_data, after));
        end
      end
      KIND_DELAY_WRITE: begin
        if (ctrl) delay_model = (response == RESP_OKAY && accepted_after) ? int'(merged) : 0;
        else delay_model = int'(merged);
        axi_read(ADDR_DELAY, read_data, post_response, post_edge);
        if (post_response == RESP_OKAY && read_data !== 32'(delay_model)) begin
          fail($sformatf("%s: DELAY reads 0x%08h after the reset, expected 0x%08h (write response %0d)", what, read_data,
                         delay_model, response));
        end
      end
      default: begin
        if (response == RESP_OKAY) clipped_cleared();
        axi_read(ADDR_STATUS, read_data, post_response, post_edge);
        after = (accepted_after && response == RESP_OKAY) ? STATUS_ARMED : 0;
        if (post_response == RESP_OKAY && read_data !== after) begin
          fail($sformatf("%s: STATUS %s after the reset, expected %s", what, status_text(read_data), status_text(after)));
        end
      end
    endcase
    if (post_response != RESP_OKAY) fail($sformatf("%s: transfer after the reset gave response %0d", what, post_response));
    if (first_cycle && post_edge > release_edge + 6) begin
      fail($sformatf("%s: transfer presented in the first cycle after the reset accepted at aclk edge %0d, %0d after the release",
                     what, post_edge, post_edge - release_edge));
    end

    // state left by the reset
    if (kind == KIND_ARM) begin
      if (read_data == STATUS_ARMED) begin
        reset_pulse(1'b1, 1'b0);
        expect_register(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after a core reset of an armed capture");
      end
    end else begin
      read_register(ADDR_STATUS, read_data, RESP_OKAY, "STATUS after the reset");
      after = core ? 32'h0 : status_before;
      if (read_data !== after) fail($sformatf("%s: STATUS %s after the reset, expected %s", what, status_text(read_data), status_text(after)));
    end
    if (kind != KIND_DELAY_WRITE) begin
      if (ctrl) delay_model = 0;
      expect_register(ADDR_DELAY, 32'(delay_model), RESP_OKAY, $sformatf("%s: DELAY after the reset", what));
    end
  endtask

  function automatic int transfer_cycles(int kind);
    return kind_duration[kind] > 0 ? kind_duration[kind] : 20;
  endfunction

  task automatic calibrate_kinds();
    logic [31:0] data;
    int present;
    int response;
    int accept_edge;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind == KIND_ARM) begin
        kind_duration[kind] = kind_duration[KIND_TABLE_WRITE];
        continue;
      end
      if (kind == KIND_CAPTURE_READ && !expect_memories_valid) continue;
      wait_drive();
      present = cycle + 2;
      case (kind)
        KIND_TABLE_WRITE: table_write(1, 265, table_pair(1, 265));
        KIND_TABLE_READ: axi_read(table_address(1, 265), data, response, accept_edge);
        KIND_CAPTURE_READ: axi_read(ADDR_INDEX, data, response, accept_edge);
        KIND_RESULT_READ: axi_read(ADDR_RESULT, data, response, accept_edge);
        KIND_ID_READ: axi_read(ADDR_ID, data, response, accept_edge);
        default: write_register(ADDR_DELAY, 32'(delay_model));
      endcase
      kind_duration[kind] = cycle - present;
    end
    $display("reset: transfer lengths in clk cycles: table write %0d, table read %0d, capture read %0d, result read %0d, ID read %0d, DELAY write %0d",
             kind_duration[0], kind_duration[1], kind_duration[2], kind_duration[3], kind_duration[4], kind_duration[5]);
  endtask

  task automatic reset_setup();
    int traffic_pairs [4];
    int begin_cycle;
    traffic_pairs = '{264, 265, 280, 281};
    for (int t = 0; t < LANES; t++) foreach (traffic_pairs[p]) table_write(t, traffic_pairs[p], {random_correction(), random_correction()});
    gen_pattern = PAT_FULL;
    gen_valid_pct = 100;
    arm_capture($urandom_range(0, 63));
    start_burst(begin_cycle);
    finish_snapshot(3000, "snapshot before the resets");
    go_idle();
    gen_codes = '{16, 17};
    gen_pattern = PAT_CODES;
    gen_valid_pct = 80;
    idle_cycles(8);
    calibrate_kinds();
  endtask

  // resets in the middle of unmuted traffic, with control-domain and readback transfers
  task automatic mid_traffic_resets(bit core, bit ctrl, int count);
    int kinds [4];
    int kind;
    int begin_cycle;
    kinds = '{KIND_ID_READ, KIND_DELAY_WRITE, KIND_RESULT_READ, KIND_CAPTURE_READ};
    for (int i = 0; i < count; i++) begin
      kind = kinds[i % 4];
      if (kind == KIND_CAPTURE_READ && !expect_memories_valid) kind = KIND_ID_READ;
      @(posedge clk);
      gen_mute = 1'b0;
      gen_mute_pct = $urandom_range(1) ? 0 : 10;
      idle_cycles($urandom_range(4, 30));
      transfer_under_reset(kind, core, ctrl, $urandom_range(0, transfer_cycles(kind) + 2), 0);
      idle_cycles($urandom_range(4, 12));
    end
    gen_mute_pct = 0;
    go_idle();
  endtask

  // a reset at every cycle of every kind of transfer between the clocks
  task automatic swept_resets(bit core, bit ctrl);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind == KIND_ARM && (ctrl || !core)) continue;
      if (kind == KIND_CAPTURE_READ && !expect_memories_valid) continue;
      go_idle();
      idle_cycles(4);
      for (int offset = -2; offset <= transfer_cycles(kind) + 2; offset++) begin
        transfer_under_reset(kind, core, ctrl, offset, 0);
        if (offset >= -1 && offset <= 5) begin
          transfer_under_reset(kind, core, ctrl, offset, 1);
          transfer_under_reset(kind, core, ctrl, offset, 2);
        end
      end
    end
  endtask

  // capture and correlation across a reset
  task automatic reset_during_snapshot(bit core, bit ctrl, bit in_correlation);
    int begin_cycle;
    logic [31:0] status;
    int hit;
    // on a rising edge, away from the stream driver at the falling edge
    @(posedge clk);
    gen_pattern = PAT_FULL;
    gen_valid_pct = 100;
    arm_capture($urandom_range(0, 63));
    start_burst(begin_cycle);
    hit = begin_cycle + (in_correlation ? 300 + $urandom_range(0, 100) : $urandom_range(20, 200));
    at_negedge(hit);
    reset_pulse(core, ctrl);
    if (core) begin
      expect_memories_valid = 1'b0;
      expect_register(ADDR_STATUS, 32'h0, RESP_OKAY, $sformatf("STATUS after a core reset during the %s", in_correlation ? "correlation" : "capture"));
      check_results("after a core reset during a snapshot", 0, 8);
      check_results("after a core reset during a snapshot", 62, 8);
    end else begin
      finish_snapshot(3000, $sformatf("snapshot with a control reset during the %s", in_correlation ? "correlation" : "capture"));
      check_results("after a control reset during a snapshot");
    end
    go_idle();
    gen_pattern = PAT_CODES;
    gen_valid_pct = 80;
    idle_cycles(8);
  endtask

  // a core reset held longer, with a transfer waiting through it
  task automatic transfer_waiting_through_reset();
    int response;
    int accept_edge;
    logic [31:0] data;
    int release_edge;
    fork
      begin
        idle_cycles(2);
        reset_assert(1'b1, 1'b0);
        idle_cycles(30);
        reset_release(1'b1, 1'b0);
        release_edge = last_release_aedge;
      end
      begin
        idle_cycles(10);
        axi_read(ADDR_ID, data, response, accept_edge);
      end
    join
    if (response != RESP_OKAY || data != ID_VALUE) fail($sformatf("ID read waiting through a core reset: response %0d, 0x%08h", response, data));
    if (accept_edge <= release_edge) fail($sformatf("ID read accepted at aclk edge %0d while the core was in reset (release after edge %0d)", accept_edge, release_edge));
    if (accept_edge > release_edge + 6) fail($sformatf("ID read accepted %0d aclk edges after the release", accept_edge - release_edge));
  endtask

  task automatic report_outcomes();
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("reset: kind %0d outcomes: %0d lost with the slave reset, %0d OKAY, %0d SLVERR", kind,
               outcome_count[kind][0], outcome_count[kind][1], outcome_count[kind][3]);
    end
  endtask

  task automatic test_reset(bit core, bit ctrl);
    int kind;
    reset_setup();
    mid_traffic_resets(core, ctrl, 24);
    swept_resets(core, ctrl);
    if (core && !ctrl) transfer_waiting_through_reset();
    reset_during_snapshot(core, ctrl, 1'b0);
    reset_during_snapshot(core, ctrl, 1'b1);
    if (core && ctrl) begin
      // random start states
      for (int i = 0; i < 48; i++) begin
        kind = $urandom_range(KIND_DELAY_WRITE);
        @(posedge clk);
        gen_mute = kind inside {KIND_TABLE_WRITE, KIND_TABLE_READ} ? 1'b1 : 1'($urandom_range(1));
        gen_mute_pct = gen_mute || $urandom_range(1) ? 0 : 20;
        idle_cycles($urandom_range(2, 20));
        transfer_under_reset(kind, 1'b1, 1'b1, int'($urandom_range(22)) - 2, $urandom_range(2));
      end
      gen_mute_pct = 0;
      go_idle();
    end
    report_outcomes();
    idle_cycles(10);
    wait_model(cycle - 8);
    if (mid_cycles_in_reset == 0) fail("no mid-scale output was checked around a core reset");
  endtask

  // concurrent requests
  task automatic test_collisions();
    int response;
    int read_response;
    int accept_edge;
    int read_edge;
    int begin_cycle;
    int waited;
    bit found;
    logic [31:0] data;
    logic [31:0] status;
    longint prefix [RESULTS];
    int split;
    string reason;
    gen_pattern = PAT_FULL;
    gen_valid_pct = 100;

    // register behaviour
    expect_register(ADDR_ID, ID_VALUE, RESP_OKAY, "ID");
    expect_register(16'h0003, ID_VALUE, RESP_OKAY, "ID with address bits 1 and 0 set");
    write_register(ADDR_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ID");
    expect_register(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after a write");
    expect_register(ADDR_DELAY, 32'h0, RESP_OKAY, "DELAY after reset");
    write_register(ADDR_DELAY, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "DELAY");
    expect_register(ADDR_DELAY, 32'hFFF, RESP_OKAY, "DELAY keeps 12 bits");
    write_register(ADDR_DELAY, 32'h0000_0A5C, 4'h1, RESP_OKAY, "DELAY low byte");
    expect_register(ADDR_DELAY, 32'hF5C, RESP_OKAY, "DELAY after a low-byte write");
    write_register(ADDR_DELAY, 32'h0000_0312, 4'h2, RESP_OKAY, "DELAY second byte");
    expect_register(ADDR_DELAY, 32'h35C, RESP_OKAY, "DELAY after a second-byte write");
    write_register(16'h000B, 32'h0000_0123, 4'hF, RESP_OKAY, "DELAY with address bits 1 and 0 set");
    expect_register(ADDR_DELAY, 32'h123, RESP_OKAY, "DELAY");
    write_register(ADDR_DELAY, 32'h0000_0777, 4'h0, RESP_OKAY, "DELAY without strobes");
    expect_register(ADDR_DELAY, 32'h123, RESP_OKAY, "DELAY after a write without strobes");
    delay_model = 'h123;
    write_register(16'h1008, 32'h456, 4'hF, RESP_OKAY, "unmapped word");
    write_register(16'hA008, 32'h456, 4'hF, RESP_OKAY, "unmapped word");
    write_register(16'h8008, 32'h456, 4'hF, RESP_OKAY, "index memory word");
    write_register(16'h0108, 32'h456, 4'hF, RESP_OKAY, "result word");
    write_register(16'h1004, 32'h3, 4'hF, RESP_OKAY, "unmapped word");
    write_register(16'hA004, 32'h3, 4'hF, RESP_OKAY, "unmapped word");
    write_register(ADDR_STATUS, 32'h1F, 4'hF, RESP_OKAY, "STATUS");
    expect_register(ADDR_DELAY, 32'h123, RESP_OKAY, "DELAY after writes to other words");
    expect_register(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after writes to other words");
    expect_register(ADDR_CONTROL, 32'h0, RESP_OKAY, "CONTROL");
    for (int address = 'h14; address < 'h100; address += 'h24) begin
      expect_register(16'(address), 32'h0, RESP_OKAY, "reserved word");
    end
    expect_register(16'h0300, 32'h0, RESP_OKAY, "unmapped word");
    expect_register(16'h1000, 32'h0, RESP_OKAY, "unmapped word");
    expect_register(16'h3FFC, 32'h0, RESP_OKAY, "unmapped word");
    expect_register(16'hA000, 32'h0, RESP_OKAY, "unmapped word");
    expect_register(16'hFFFC, 32'h0, RESP_OKAY, "unmapped word");

    // write and read presented together
    for (int i = 0; i < 4; i++) begin
      data = $urandom() & 32'hFFF;
      fork
        write_register(ADDR_DELAY, data, 4'hF, RESP_OKAY, "DELAY with a read beside it");
        axi_read(i % 2 == 0 ? ADDR_DELAY : ADDR_ID, status, read_response, read_edge);
      join
      if (read_edge <= w_response_edge) fail($sformatf("read accepted at aclk edge %0d, before the write response at %0d", read_edge, w_response_edge));
      if (read_response != RESP_OKAY || status != (i % 2 == 0 ? data : ID_VALUE)) begin
        fail($sformatf("read beside a write: response %0d, 0x%08h", read_response, status));
      end
      delay_model = int'(data);
    end
    table_write(3, 100, $urandom());
    data = $urandom();
    fork
      table_write(3, 100, data);
      axi_read(table_address(3, 100), status, read_response, read_edge);
    join
    if (read_response != RESP_OKAY || status != data) fail($sformatf("table read beside a write: response %0d, 0x%08h, expected 0x%08h", read_response, status, data));

    // address alone, then data alone
    wait_drive();
    s_axi_awaddr = ADDR_DELAY;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0ABC;
    s_axi_wstrb = 4'hF;
    for (int i = 0; i < 4; i++) begin
      wait_sample();
      if (s_axi_awready || s_axi_wready) fail("write accepted without wvalid");
    end
    wait_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_sample();
      if (s_axi_awready || s_axi_wready) fail("write accepted without awvalid");
    end
    wait_drive();
    s_axi_wvalid = 1'b0;
    write_register(ADDR_DELAY, 32'h0000_0ABC, 4'hF, RESP_OKAY, "DELAY");
    delay_model = 'hABC;

    // response held until taken, and nothing accepted meanwhile
    s_axi_bready = 1'b0;
    fork
      begin
        axi_write(ADDR_DELAY, 32'h0000_0321, 4'hF, response, accept_edge);
      end
      begin
        wait (w_outstanding);
        waited = 0;
        while (!s_axi_bvalid && waited < 40) begin
          wait_sample();
          waited++;
        end
        s_axi_araddr = ADDR_ID;
        s_axi_arvalid = 1'b1;
        for (int i = 0; i < 6; i++) begin
          wait_sample();
          if (!s_axi_bvalid) fail("bvalid dropped before bready");
          if (s_axi_arready) fail("read accepted while a write response waits");
        end
        wait_drive();
        s_axi_bready = 1'b1;
        waited = 0;
        while (waited < 40) begin
          wait_sample();
          if (s_axi_arready) break;
          waited++;
        end
        wait_drive();
        s_axi_arvalid = 1'b0;
        if (waited >= 40) fail("read not accepted after the write response was taken");
        r_outstanding = 1'b1;
        waited = 0;
        while (!s_axi_rvalid && waited < 40) begin
          wait_sample();
          waited++;
        end
        if (s_axi_rdata != ID_VALUE) fail($sformatf("ID read after a held response: 0x%08h", s_axi_rdata));
        wait_drive();
        r_outstanding = 1'b0;
      end
    join
    if (response != RESP_OKAY) fail($sformatf("held write response %0d", response));
    delay_model = 'h321;
    s_axi_rready = 1'b0;
    fork
      begin
        axi_read(ADDR_DELAY, data, response, accept_edge);
      end
      begin
        wait (r_outstanding);
        while (!s_axi_rvalid) wait_sample();
        for (int i = 0; i < 5; i++) begin
          wait_sample();
          if (!s_axi_rvalid || s_axi_rdata != 32'h321) fail("read response not held until rready");
        end
        wait_drive();
        s_axi_rready = 1'b1;
      end
    join
    if (data != 32'h321) fail($sformatf("held read returned 0x%08h", data));

    // a snapshot to give the results values
    arm_capture(5);
    start_burst(begin_cycle);
    finish_snapshot(3000, "first snapshot");

    // arm and capture-memory reads while busy
    go_idle();
    idle_cycles(4);
    arm_capture(11);
    write_register(ADDR_CONTROL, 32'h1, 4'hF, RESP_SLVERR, "arm while armed");
    write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear while armed");
    read_register(ADDR_INDEX + 16'd4, data, RESP_SLVERR, "index memory while armed");
    expect_register(ADDR_STATUS, STATUS_ARMED, RESP_OKAY, "STATUS after a refused arm");
    check_results("after a refused arm and clear", 0, 3);
    start_burst(begin_cycle);
    // DELAY written while the capture runs
    write_register(ADDR_DELAY, 32'd900, 4'hF, RESP_OKAY, "DELAY during the capture");
    delay_model = 900;
    read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS");
    if (state_of(status) != STATUS_CAPTURING) fail($sformatf("STATUS %s in the index window", status_text(status)));
    read_register(ADDR_RESIDUAL + 16'd8, data, RESP_SLVERR, "residual memory while capturing");
    write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear while capturing");
    at_cycle(begin_cycle + 262);
    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) == STATUS_CAPTURING);
    if (state_of(status) == STATUS_CORRELATING) begin
      read_register(ADDR_INDEX + 16'd12, data, RESP_SLVERR, "index memory while correlating");
      write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear while correlating");
    end else begin
      fail($sformatf("STATUS %s after the capture, expected correlating", status_text(status)));
    end
    finish_snapshot(3000, "snapshot with DELAY written during the capture");
    check_results("snapshot keeps the delay copied at arming");
    check_capture_memories("snapshot keeps the delay copied at arming", 24);
    go_idle();

    // the next snapshot takes the new delay; a result read during its correlation
    write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear");
    for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    idle_cycles(4);
    arm_capture(0, 1'b0, 1'b0);
    if (arm_delay != 900) fail("model lost the delay");
    start_burst(begin_cycle);
    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) != STATUS_CORRELATING && status[2:0] != 0);
    idle_cycles(40);
    read_register(ADDR_RESULT + 16'(4 * 62), data, RESP_OKAY, "phase 0 during the correlation");
    finish_snapshot(3000, "snapshot with the new delay");
    found = 1'b0;
    prefix[0] = 0;
    for (int w = 0; w <= SNAPSHOT_WORDS && !found; w++) begin
      if (int'(prefix[0]) == int'($signed(data))) found = 1'b1;
      if (w < SNAPSHOT_WORDS) prefix[0] += word_increment[w][62];
    end
    if (!found) fail($sformatf("phase 0 read during the correlation gave %0d, which no point of the snapshot gives", int'($signed(data))));
    check_results("snapshot with the new delay");
    go_idle();

    // clear during a correlation: what remains is the rest of the snapshot
    write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear");
    for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    idle_cycles(4);
    arm_capture(0);
    start_burst(begin_cycle);
    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) != STATUS_CORRELATING && status[2:0] != 0);
    idle_cycles($urandom_range(20, 150));
    write_register(ADDR_CONTROL, 32'h2, 4'hF, RESP_OKAY, "CONTROL clear during the correlation");
    wait_capture_end(status, 3000);
    predict_snapshot(found, reason);
    if (!status_is(status, STATUS_DONE)) fail($sformatf("STATUS %s after a clear during the correlation, expected %s", status_text(status), expected_status(STATUS_DONE)));
    begin
      logic [31:0] seen [RESULTS];
      for (int n = 0; n < RESULTS; n++) read_register(ADDR_RESULT + 16'(4 * n), seen[n], RESP_OKAY, "result after a clear");
      found = 1'b0;
      for (int n = 0; n < RESULTS; n++) prefix[n] = 0;
      for (int w = SNAPSHOT_WORDS; w >= 0 && !found; w--) begin
        if (w < SNAPSHOT_WORDS) for (int n = 0; n < RESULTS; n++) prefix[n] += word_increment[w][n];
        split = w;
        found = 1'b1;
        for (int n = 0; n < RESULTS; n++) if (int'(prefix[n]) != int'($signed(seen[n]))) found = 1'b0;
      end
      if (!found) fail("results after a clear during the correlation match no tail of the snapshot");
      else $display("collisions: clear during the correlation left the sums of words %0d to 255", split);
      for (int n = 0; n < RESULTS; n++) acc[n] = int'($signed(seen[n]));
    end
    expect_memories_valid = 1'b1;
    go_idle();
    idle_cycles(10);
    wait_model(cycle - 8);
  endtask

  // captures that end with an error, and gaps outside the windows that do not
  task automatic error_case(int delay, int word, int which, bit expect_error);
    int begin_cycle;
    int q;
    int last;
    logic [31:0] status;
    q = delay / 8;
    last = q + 255 + (delay % 8 != 0 ? 1 : 0);
    go_idle();
    gen_valid_pct = 100;
    gen_obs_valid_pct = 100;
    idle_cycles(4);
    arm_capture(delay);
    start_burst(begin_cycle);
    at_cycle(begin_cycle + word);
    case (which)
      0: gen_mute = 1'b1;
      1: gen_valid_pct = 0;
      default: gen_obs_valid_pct = 0;
    endcase
    @(posedge clk);
    gen_mute = 1'b0;
    gen_valid_pct = 100;
    gen_obs_valid_pct = 100;
    at_cycle(begin_cycle + last + 2);
    gen_mute = 1'b1;
    finish_snapshot(3000, $sformatf("D = %0d, %s in word %0d", delay, which == 0 ? "mute" : (which == 1 ? "duc_valid low" : "obs_valid low"), word));
    read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS");
    if (status[3] != expect_error) fail($sformatf("D = %0d, gap kind %0d in word %0d: STATUS %s", delay, which, word, status_text(status)));
    if (expect_error) check_results("after a capture error", 62, 8);
  endtask

  task automatic test_capture_errors();
    int begin_cycle;
    gen_pattern = PAT_FULL;
    arm_capture(17);
    start_burst(begin_cycle);
    finish_snapshot(3000, "snapshot before the errors");
    error_case(0, 1, 0, 1'b1);
    error_case(0, 100, 0, 1'b1);
    error_case(0, 255, 1, 1'b1);
    error_case(0, 1, 1, 1'b1);
    error_case(0, 256, 1, 1'b0);
    error_case(0, 256, 0, 1'b0);
    error_case(3, 256, 2, 1'b1);
    error_case(3, 257, 2, 1'b0);
    error_case(3, 0, 2, 1'b1);
    error_case(24, 2, 2, 1'b0);
    error_case(24, 3, 2, 1'b1);
    error_case(24, 258, 1, 1'b0);
    error_case(24, 258, 0, 1'b1);
    error_case(24, 259, 0, 1'b0);
    error_case(1001, 125, 2, 1'b1);
    error_case(1001, 381, 2, 1'b1);
    error_case(1001, 382, 2, 1'b0);
    error_case(1001, 300, 0, 1'b1);
    check_results("after the error cases");
    error_case(77, 8, 2, 1'b0);
    check_results("after the last snapshot");
    check_capture_memories("last snapshot", 32);
    go_idle();
    idle_cycles(10);
    wait_model(cycle - 8);
  endtask

  // saturation flags
  // the filler is drawn from codes 1, 17 and 30, whose corrections keep every sum inside the range
  localparam logic [15:0] SAMPLE_PLAIN = 16'h0A5A;

  bit plan_on = 1'b0;
  logic [127:0] plan_data [int];
  bit plan_valid [int];
  bit plan_mute [int];
  logic [7:0] plan_expect [int];
  bit filler_mute = 1'b1;
  int open_from = NEVER;
  int open_to = -1;
  bit obs_low [int];
  int filler_valid_pct = 100;
  int sat_read_lead = 0;
  int sat_write_lead = 0;
  int sat_checks = 0;

  function automatic int next_aclk_edge(int after);
    return after % 2 == 0 ? after + 1 : after + 2;
  endfunction

  // clk edge of the first read that can return the flag of the word driven in cycle word_cycle
  function automatic int first_flag_read(int word_cycle);
    int taken;
    taken = word_cycle + 1;
    return (taken + 5) % 2 == 1 ? taken + 5 : taken + 6;
  endfunction

  function automatic logic [127:0] with_lanes(logic [127:0] word, logic [7:0] lanes, logic [15:0] sample);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) word[16*lane +: 16] = sample;
    return word;
  endfunction

  function automatic logic [127:0] saturating_word(logic [7:0] positive, logic [7:0] negative = 8'h00);
    logic [127:0] word;
    for (int lane = 0; lane < LANES; lane++) word[16*lane +: 16] = SAMPLE_PLAIN;
    return with_lanes(with_lanes(word, positive, 16'h7FFF), negative, 16'h8000);
  endfunction

  // one word in place of the filler, with the lanes it should saturate
  task automatic plan_word(int at, logic [127:0] data, logic [7:0] flags, bit valid = 1'b1, bit muted = 1'b0);
    if (at <= cycle) fail($sformatf("word for cycle %0d planned in cycle %0d", at, cycle));
    plan_data[at] = data;
    plan_valid[at] = valid;
    plan_mute[at] = muted;
    plan_expect[at] = flags;
  endtask

  function automatic void expect_saturation(string what, int edge_number, logic [31:0] seen, logic [7:0] expected);
    sat_checks++;
    $display("%s: %s, rvalid at edge %0d: SATURATION 0x%08h, expected 0x%08h", test_name, what, edge_number, seen,
             32'(expected));
    if (seen !== 32'(expected)) fail($sformatf("%s: SATURATION 0x%08h, expected 0x%08h", what, seen, 32'(expected)));
  endfunction

  // a read whose rvalid rises at clk edge rvalid_edge, which must be an aclk edge
  task automatic read_saturation_at(int rvalid_edge, logic [7:0] expected, string what);
    int start;
    int response;
    int accept_edge;
    int rise;
    logic [31:0] data;
    start = rvalid_edge - 2 * sat_read_lead;
    if (rvalid_edge % 2 == 0 || start <= cycle) begin
      fail($sformatf("%s: no read with rvalid at edge %0d can be presented after cycle %0d", what, rvalid_edge, cycle));
      return;
    end
    at_cycle(start);
    axi_read(ADDR_SATURATION, data, response, accept_edge);
    rise = 2 * (r_response_edge - 1) - 1;
    if (response != RESP_OKAY) fail($sformatf("%s: SATURATION read gave response %0d", what, response));
    if (rise != rvalid_edge || r_response_edge - 1 != accept_edge + 1) begin
      fail($sformatf("%s: rvalid rose at edge %0d after the handshake at edge %0d, planned for edge %0d", what, rise,
                     2 * accept_edge - 1, rvalid_edge));
    end
    expect_saturation(what, rise, data, expected);
  endtask

  task automatic read_saturation(logic [7:0] expected, string what);
    int response;
    int accept_edge;
    logic [31:0] data;
    axi_read(ADDR_SATURATION, data, response, accept_edge);
    if (response != RESP_OKAY) fail($sformatf("%s: SATURATION read gave response %0d", what, response));
    expect_saturation(what, 2 * (r_response_edge - 1) - 1, data, expected);
  endtask

  // a write whose clear takes effect at clk edge clear_edge, the third edge after the handshake
  task automatic clear_saturation_at(int clear_edge, logic [31:0] data, string what);
    int handshake;
    int start;
    int response;
    int accept_edge;
    handshake = (clear_edge - 2) / 2;
    start = 2 * (handshake - sat_write_lead) - 1;
    if (clear_edge % 2 == 1 || start <= cycle) begin
      fail($sformatf("%s: no write clearing at edge %0d can be presented after cycle %0d", what, clear_edge, cycle));
      return;
    end
    at_cycle(start);
    axi_write(ADDR_SATURATION, data, 4'hF, response, accept_edge);
    $display("%s: %s, write 0x%08h accepted at edge %0d, clear at edge %0d, bvalid at edge %0d, response %0d", test_name,
             what, data, 2 * accept_edge - 1, clear_edge, 2 * (w_response_edge - 1) - 1, response);
    if (response != RESP_OKAY) fail($sformatf("%s: SATURATION write gave response %0d", what, response));
    if (accept_edge != handshake) fail($sformatf("%s: write accepted at edge %0d, planned for edge %0d", what, 2 * accept_edge - 1, 2 * handshake - 1));
    if (w_response_edge - 1 != accept_edge + 2) begin
      fail($sformatf("%s: bvalid rose at edge %0d, expected edge %0d", what, 2 * (w_response_edge - 1) - 1, clear_edge + 1));
    end
  endtask

  // tables around the limits
  function automatic logic [15:0] small_correction();
    return 16'($urandom_range(600)) - 16'd300;
  endfunction

  task automatic load_saturation_tables();
    int previous_codes [6];
    int previous;
    previous_codes = '{0, 1, 16, 17, 30, 31};
    for (int t = 0; t < LANES; t++) begin
      foreach (previous_codes[p]) begin
        previous = previous_codes[p];
        // -3 for code 0 puts 0x8000 outside and 0x8001 inside, and -2 after a zero sample puts 0x8000 inside
        table_write(t, previous * 16, {small_correction(), previous == 16 ? 16'hFFFE : 16'hFFFD});
        table_write(t, previous * 16 + 8, {small_correction(), small_correction()});
        // 0 for code 31 puts 0x7FFE outside and 0x7FFD inside, and -2 after a zero sample puts 0x7FFF inside
        table_write(t, previous * 16 + 15, {previous == 16 ? 16'hFFFE : 16'h0000, small_correction()});
      end
    end
  endtask

  task automatic saturation_setup();
    int start;
    int response;
    int accept_edge;
    logic [31:0] data;
    gen_codes = '{1, 17, 30};
    gen_pattern = PAT_CODES;
    filler_mute = 1'b1;
    filler_valid_pct = 100;
    plan_on = 1'b1;
    load_saturation_tables();

    // idle slave timing
    start = next_aclk_edge(cycle);
    at_cycle(start);
    axi_read(ADDR_SATURATION, data, response, accept_edge);
    sat_read_lead = (r_response_edge - 1) - (start + 1) / 2;
    expect_saturation("after the power-up reset", 2 * (r_response_edge - 1) - 1, data, 8'h00);
    start = next_aclk_edge(cycle);
    at_cycle(start);
    axi_write(ADDR_SATURATION, 32'h0, 4'hF, response, accept_edge);
    sat_write_lead = accept_edge - (start + 1) / 2;
    if (response != RESP_OKAY) fail($sformatf("SATURATION write gave response %0d", response));
    $display("%s: presented after aclk edge g, a SATURATION read has rvalid at aclk edge g + %0d and a write is accepted at g + %0d",
             test_name, sat_read_lead, sat_write_lead);

    filler_mute = 1'b0;
    idle_cycles(12);
  endtask

  task automatic saturation_finish();
    filler_mute = 1'b1;
    idle_cycles(12);
    wait_model(cycle - 8);
    if (plan_expect.num() != 0) fail($sformatf("%0d planned words not checked by the datapath model", plan_expect.num()));
    $display("%s: %0d SATURATION values checked", test_name, sat_checks);
  endtask

  // each lane and sign, boundary words, muted words and words with duc_valid low
  task automatic test_saturation_flags();
    int word_cycle;
    logic [7:0] lane_bit;
    logic [7:0] expected;
    logic [127:0] zeros;
    logic [127:0] odd_lanes;
    logic [127:0] even_lanes;
    logic [15:0] kept [3];
    saturation_setup();

    // each lane and sign
    for (int negative = 0; negative < 2; negative++) begin
      expected = 8'h00;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bit = 8'(1 << lane);
        word_cycle = next_aclk_edge(cycle + 4) + (lane + negative) % 2;
        plan_word(word_cycle, negative ? saturating_word(8'h00, lane_bit) : saturating_word(lane_bit), lane_bit);
        expected |= lane_bit;
        read_saturation_at(first_flag_read(word_cycle), expected,
                           $sformatf("lane %0d %s, word of cycle %0d", lane, negative ? "negative" : "positive", word_cycle));
      end
      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
      read_saturation(8'h00, "after clearing every bit");
    end

    // words just inside the range
    zeros = '0;
    odd_lanes = with_lanes(zeros, 8'hAA, 16'h7FFF);
    even_lanes = with_lanes(zeros, 8'h55, 16'h7FFF);
    word_cycle = cycle + 6;
    plan_word(word_cycle, zeros, 8'h00);
    plan_word(word_cycle + 1, with_lanes(zeros, 8'h55, 16'h8000), 8'h00);
    plan_word(word_cycle + 2, even_lanes, 8'h00);
    plan_word(word_cycle + 3, odd_lanes, 8'h00);
    plan_word(word_cycle + 4, with_lanes(zeros, 8'hAA, 16'h8000), 8'h00);
    plan_word(word_cycle + 5, with_lanes(zeros, 8'hFF, 16'h7FFD), 8'h00);
    plan_word(word_cycle + 6, with_lanes(zeros, 8'hFF, 16'h8001), 8'h00);
    read_saturation_at(first_flag_read(word_cycle + 6), 8'h00, "seven words just inside the range");
    read_saturation(8'h00, "seven words just inside the range, later");

    // words just outside
    word_cycle = cycle + 6;
    plan_word(word_cycle, with_lanes(saturating_word(8'h00), 8'h10, 16'h7FFE), 8'h10);
    plan_word(word_cycle + 1, saturating_word(8'h00, 8'h02), 8'h02);
    read_saturation_at(first_flag_read(word_cycle + 1), 8'h12, "0x7FFE in lane 4, 0x8000 in lane 1");
    write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");

    // zero samples saturate in table 5 alone, and tables 2 and 6 hold the limits just inside
    filler_mute = 1'b1;
    idle_cycles(12);
    kept = '{table_value[5][528], table_value[2][528], table_value[6][528]};
    table_write(5, 264, {table_value[5][529], 16'h7FFE});
    table_write(2, 264, {table_value[2][529], 16'h7FFD});
    table_write(6, 264, {table_value[6][529], 16'h8000});
    filler_mute = 1'b0;
    idle_cycles(8);

    // muted words
    word_cycle = cycle + 6;
    plan_word(word_cycle, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
    plan_word(word_cycle + 1, saturating_word(8'h00, 8'hFF), 8'h00, 1'b1, 1'b1);
    plan_word(word_cycle + 2, saturating_word(8'hFF), 8'h00, 1'b0, 1'b1);
    plan_word(word_cycle + 3, with_lanes(saturating_word(8'h00), 8'h01, 16'h7FFF), 8'h00);
    read_saturation_at(first_flag_read(word_cycle + 3), 8'h00, "three muted words, then 0x7FFF in lane 0 after them");
    idle_cycles(20);
    read_saturation(8'h00, "three muted words, later");

    // mute edges
    // a flag follows the mute of its own word, not that of the word before or after it
    word_cycle = cycle + 6;
    plan_word(word_cycle, saturating_word(8'h08), 8'h08);
    plan_word(word_cycle + 1, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
    read_saturation_at(first_flag_read(word_cycle + 1), 8'h08, "lane 3 saturating just before a muted word of 0x7FFF");
    write_register(ADDR_SATURATION, 32'h08, 4'hF, RESP_OKAY, "SATURATION");
    read_saturation(8'h00, "after clearing lane 3");

    // words with duc_valid low
    word_cycle = next_aclk_edge(cycle + 6);
    plan_word(word_cycle, saturating_word(8'hFF), 8'h20, 1'b0);
    read_saturation_at(first_flag_read(word_cycle), 8'h20, "duc_valid low, correction 0x7FFE in lane 5");
    write_register(ADDR_SATURATION, 32'h20, 4'hF, RESP_OKAY, "SATURATION");
    read_saturation(8'h00, "after clearing lane 5");
    word_cycle = next_aclk_edge(cycle + 6) + 1;
    plan_word(word_cycle, saturating_word(8'h00, 8'hFF), 8'h20, 1'b0);
    read_saturation_at(first_flag_read(word_cycle), 8'h20, "duc_valid low, taken between aclk edges");
    write_register(ADDR_SATURATION, 32'h20, 4'hF, RESP_OKAY, "SATURATION");
    read_saturation(8'h00, "after clearing lane 5");

    filler_mute = 1'b1;
    idle_cycles(12);
    table_write(5, 264, {table_value[5][529], kept[0]});
    table_write(2, 264, {table_value[2][529], kept[1]});
    table_write(6, 264, {table_value[6][529], kept[2]});
    saturation_finish();
  endtask

  // the first read that may return a flag, and the read one aclk cycle before it, at both phases of aclk
  task automatic test_saturation_timing();
    int word_cycle;
    logic [7:0] lane_bit;
    logic [7:0] expected;
    logic [127:0] word;
    string where;
    saturation_setup();
    expected = 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bit = 8'(1 << lane);
      word = lane % 4 < 2 ? saturating_word(lane_bit) : saturating_word(8'h00, lane_bit);
      for (int phase = 0; phase < 2; phase++) begin
        // phase 0 words are taken at an aclk edge, phase 1 words between two
        where = phase == 0 ? "taken at an aclk edge" : "taken between aclk edges";
        word_cycle = next_aclk_edge(cycle + 6) + 1 - phase;
        plan_word(word_cycle, word, lane_bit);
        read_saturation_at(first_flag_read(word_cycle) - 2, expected,
                           $sformatf("lane %0d, word of cycle %0d %s, one aclk cycle early", lane, word_cycle, where));
        expected |= lane_bit;
        read_saturation(expected, $sformatf("lane %0d, the next read", lane));

        write_register(ADDR_SATURATION, 32'(lane_bit), 4'hF, RESP_OKAY, "SATURATION");
        expected &= ~lane_bit;
        word_cycle = next_aclk_edge(cycle + 6) + 1 - phase;
        plan_word(word_cycle, word, lane_bit);
        expected |= lane_bit;
        read_saturation_at(first_flag_read(word_cycle), expected,
                           $sformatf("lane %0d, word of cycle %0d %s, first read", lane, word_cycle, where));
        if (phase == 0) begin
          write_register(ADDR_SATURATION, 32'(lane_bit), 4'hF, RESP_OKAY, "SATURATION");
          expected &= ~lane_bit;
        end
      end
    end
    read_saturation(8'hFF, "every lane");
    saturation_finish();
  endtask

  // clears by bit and by strobe, and clears that meet a saturation
  task automatic test_saturation_clear();
    int word_cycle;
    int clear_edge;
    saturation_setup();
    word_cycle = cycle + 8;
    plan_word(word_cycle, saturating_word(8'h0F, 8'hF0), 8'hFF);
    read_saturation_at(first_flag_read(word_cycle), 8'hFF, "every lane");

    write_register(ADDR_SATURATION, 32'h04, 4'hF, RESP_OKAY, "SATURATION");
    read_saturation(8'hFB, "after writing 0x04");
    write_register(ADDR_SATURATION, 32'hFF, 4'hE, RESP_OKAY, "SATURATION");
    read_saturation(8'hFB, "after writing 0xFF with strobe 1110");
    write_register(ADDR_SATURATION, 32'hFF, 4'h0, RESP_OKAY, "SATURATION");
    read_saturation(8'hFB, "after writing 0xFF with no strobe");
    write_register(ADDR_SATURATION, 32'hFFFF_FF00, 4'hF, RESP_OKAY, "SATURATION");
    read_saturation(8'hFB, "after writing 0xFFFFFF00");
    write_register(ADDR_SATURATION, 32'h0000_0110, 4'h1, RESP_OKAY, "SATURATION");
    read_saturation(8'hEB, "after writing 0x00000110 with strobe 0001");

    // saturation before and at the clear edge
    clear_edge = next_aclk_edge(cycle + 12) + 1;
    plan_word(clear_edge - 6, saturating_word(8'h08), 8'h08);
    clear_saturation_at(clear_edge, 32'h08, "clear of bit 3, lane 3 saturating one edge earlier");
    read_saturation(8'hE3, "bit 3 cleared");
    clear_edge = next_aclk_edge(cycle + 12) + 1;
    plan_word(clear_edge - 5, saturating_word(8'h00, 8'h08), 8'h08);
    clear_saturation_at(clear_edge, 32'h08, "clear of bit 3, lane 3 saturating at the same edge");
    read_saturation(8'hEB, "bit 3 stays set");

    // another lane, and one edge after
    clear_edge = next_aclk_edge(cycle + 12) + 1;
    plan_word(clear_edge - 5, saturating_word(8'h04), 8'h04);
    clear_saturation_at(clear_edge, 32'h20, "clear of bit 5, lane 2 saturating at the same edge");
    read_saturation(8'hCF, "bit 5 cleared and bit 2 set");
    clear_edge = next_aclk_edge(cycle + 12) + 1;
    plan_word(clear_edge - 4, saturating_word(8'h00, 8'h40), 8'h40);
    clear_saturation_at(clear_edge, 32'h40, "clear of bit 6, lane 6 saturating one edge later");
    read_saturation(8'hCF, "bit 6 set again");

    write_register(ADDR_SATURATION, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "SATURATION");
    read_saturation(8'h00, "after writing 0xFFFFFFFF");
    saturation_finish();
  endtask

  // each reset alone in mid-traffic, a read in the first cycle after each, and a clear cut by each
  task automatic test_saturation_reset();
    int word_cycle;
    int fall;
    int release_cycle;
    int handshake;
    int response;
    int accept_edge;
    int rise;
    logic [31:0] data;
    saturation_setup();

    // core reset in mid-traffic
    word_cycle = cycle + 8;
    plan_word(word_cycle, saturating_word(8'h04, 8'h20), 8'h24);
    read_saturation_at(first_flag_read(word_cycle), 8'h24, "before the core reset");
    fall = cycle + 24;
    plan_word(fall - 6, saturating_word(8'h80), 8'h80);
    plan_word(fall - 4, saturating_word(8'h40), 8'h00);
    plan_word(fall + 3, saturating_word(8'h01), 8'h00);
    plan_word(fall + 7, saturating_word(8'h08), 8'h00);
    plan_word(fall + 8, saturating_word(8'h00, 8'h10), 8'h00);
    plan_word(fall + 9, saturating_word(8'h10), 8'h00);
    plan_word(fall + 10, saturating_word(8'h02), 8'h02);
    at_negedge(fall);
    reset_pulse(1'b1, 1'b0);
    release_cycle = last_release_cycle;
    if (release_cycle != fall + 8) fail($sformatf("core reset released in cycle %0d, planned for %0d", release_cycle, fall + 8));
    axi_read(ADDR_SATURATION, data, response, accept_edge);
    rise = 2 * (r_response_edge - 1) - 1;
    if (response != RESP_OKAY) fail($sformatf("SATURATION read after the core reset gave response %0d", response));
    if (accept_edge > last_release_aedge + 6) fail($sformatf("SATURATION read accepted %0d aclk edges after the release", accept_edge - last_release_aedge));
    expect_saturation($sformatf("first cycle after the core reset released in cycle %0d", release_cycle), rise, data,
                      rise >= release_cycle + 8 ? 8'h02 : 8'h00);
    read_saturation_at(next_aclk_edge(cycle + 8), 8'h02, "after the core reset");

    // core reset after a clear handshake
    word_cycle = cycle + 8;
    plan_word(word_cycle, saturating_word(8'h08), 8'h08);
    read_saturation_at(first_flag_read(word_cycle), 8'h0A, "before a clear cut by the core reset");
    handshake = (next_aclk_edge(cycle + 8) + 1) / 2;
    fork
      begin
        at_cycle(2 * (handshake - sat_write_lead) - 1);
        axi_write(ADDR_SATURATION, 32'h02, 4'hF, response, accept_edge);
      end
      begin
        at_negedge(2 * handshake - 1);
        reset_pulse(1'b1, 1'b0);
      end
    join
    $display("%s: clear accepted at edge %0d, rst_n low from cycle %0d: response %0d", test_name, 2 * accept_edge - 1,
             2 * handshake - 1, response);
    if (accept_edge != handshake) fail($sformatf("clear accepted at edge %0d, planned for %0d", 2 * accept_edge - 1, 2 * handshake - 1));
    if (response != RESP_SLVERR) fail($sformatf("clear waiting for the core through a core reset: response %0d, expected SLVERR", response));
    read_saturation(8'h00, "first cycle after the core reset that cut a clear");

    // core reset during a read, which returns the cleared flags
    word_cycle = cycle + 8;
    plan_word(word_cycle, saturating_word(8'h00, 8'h24), 8'h24);
    read_saturation_at(first_flag_read(word_cycle), 8'h24, "before a read cut by the core reset");
    rise = next_aclk_edge(cycle + 10);
    fork
      begin
        at_cycle(rise - 2 * sat_read_lead);
        axi_read(ADDR_SATURATION, data, response, accept_edge);
      end
      begin
        at_negedge(rise - 2);
        reset_pulse(1'b1, 1'b0);
      end
    join
    if (response != RESP_OKAY) fail($sformatf("SATURATION read with rst_n falling after its handshake gave response %0d", response));
    if (2 * accept_edge - 1 != rise - 2) fail($sformatf("read accepted at edge %0d, planned for %0d", 2 * accept_edge - 1, rise - 2));
    expect_saturation($sformatf("read accepted at edge %0d, rst_n low from cycle %0d", rise - 2, rise - 2),
                      2 * (r_response_edge - 1) - 1, data, 8'h00);
    read_saturation(8'h00, "first cycle after the core reset that cut a read");

    // control reset in mid-traffic
    word_cycle = cycle + 8;
    plan_word(word_cycle, saturating_word(8'h01, 8'h80), 8'h81);
    read_saturation_at(first_flag_read(word_cycle), 8'h81, "before the control reset");
    fall = cycle + 12;
    plan_word(fall + 2, saturating_word(8'h00, 8'h08), 8'h08);
    at_negedge(fall);
    reset_pulse(1'b0, 1'b1);
    axi_read(ADDR_SATURATION, data, response, accept_edge);
    if (response != RESP_OKAY) fail($sformatf("SATURATION read after the control reset gave response %0d", response));
    if (accept_edge > last_release_aedge + 6) fail($sformatf("SATURATION read accepted %0d aclk edges after the release", accept_edge - last_release_aedge));
    expect_saturation("first cycle after the control reset", 2 * (r_response_edge - 1) - 1, data, 8'h89);

    // control reset after a clear handshake, which may or may not clear bit 0
    handshake = (next_aclk_edge(cycle + 8) + 1) / 2;
    plan_word(2 * handshake + 3, saturating_word(8'h40), 8'h40);
    fork
      begin
        at_cycle(2 * (handshake - sat_write_lead) - 1);
        axi_write(ADDR_SATURATION, 32'h01, 4'hF, response, accept_edge);
      end
      begin
        at_negedge(2 * handshake - 1);
        reset_pulse(1'b0, 1'b1);
      end
    join
    $display("%s: clear accepted at edge %0d, aresetn low from cycle %0d: response %0d", test_name, 2 * accept_edge - 1,
             2 * handshake - 1, response);
    if (response != RESP_ABORT) fail($sformatf("clear cut by a control reset: response %0d, expected none", response));
    axi_read(ADDR_SATURATION, data, response, accept_edge);
    if (response != RESP_OKAY) fail($sformatf("SATURATION read after the control reset gave response %0d", response));
    expect_saturation("first cycle after the control reset that cut a clear of bit 0", 2 * (r_response_edge - 1) - 1, data,
                      data[0] ? 8'hC9 : 8'hC8);

    // both resets
    at_negedge(cycle + 10);
    reset_pulse(1'b1, 1'b1);
    read_saturation(8'h00, "first cycle after both resets");
    saturation_finish();
  endtask


  // clipping flag
  int clip_checks = 0;
  bit clip_armed = 1'b0;

  function automatic int first_clip_read(int word_cycle);
    int taken;
    taken = word_cycle + 1;
    return (taken + 6) % 2 == 1 ? taken + 6 : taken + 7;
  endfunction

  function automatic void expect_status(string what, int edge_number, logic [31:0] seen, logic [31:0] expected);
    clip_checks++;
    $display("%s: %s, rvalid at edge %0d: STATUS %s, expected %s", test_name, what, edge_number, status_text(seen),
             status_text(expected));
    if (seen !== expected) fail($sformatf("%s: STATUS %s, expected %s", what, status_text(seen), status_text(expected)));
  endfunction

  task automatic read_status(logic [31:0] expected, string what);
    int response;
    int accept_edge;
    logic [31:0] data;
    axi_read(ADDR_STATUS, data, response, accept_edge);
    if (response != RESP_OKAY) fail($sformatf("%s: STATUS read gave response %0d", what, response));
    expect_status(what, 2 * (r_response_edge - 1) - 1, data, expected);
  endtask

  // a STATUS read whose rvalid rises at clk edge rvalid_edge, which must be an aclk edge
  task automatic read_status_at(int rvalid_edge, logic [31:0] expected, string what);
    int start;
    int response;
    int accept_edge;
    int rise;
    logic [31:0] data;
    start = rvalid_edge - 2 * sat_read_lead;
    if (rvalid_edge % 2 == 0 || start <= cycle) begin
      fail($sformatf("%s: no read with rvalid at edge %0d can be presented after cycle %0d", what, rvalid_edge, cycle));
      return;
    end
    at_cycle(start);
    axi_read(ADDR_STATUS, data, response, accept_edge);
    rise = 2 * (r_response_edge - 1) - 1;
    if (response != RESP_OKAY) fail($sformatf("%s: STATUS read gave response %0d", what, response));
    if (rise != rvalid_edge) fail($sformatf("%s: rvalid rose at edge %0d, planned for edge %0d", what, rise, rvalid_edge));
    expect_status(what, rise, data, expected);
  endtask

  // arm at idle, unless an arm of the sweep is still waiting, and open the window on the filler from word_zero on
  task automatic clip_open(input int delay, input int length, input int phase, output int word_zero);
    if (clip_armed && delay != arm_delay) clip_settle();
    if (!clip_armed) arm_capture(delay);
    clip_armed = 1'b0;
    word_zero = next_aclk_edge(cycle + 10) + phase;
    open_from = word_zero;
    open_to = word_zero + length - 1;
  endtask

  function automatic string taken_where(int word_cycle);
    return (word_cycle + 1) % 2 == 1 ? "taken at an aclk edge" : "taken between aclk edges";
  endfunction

  // a capture left armed by the sweep, ended by mute in word 3
  task automatic clip_settle();
    open_from = next_aclk_edge(cycle + 10);
    open_to = open_from + 2;
    clip_armed = 1'b0;
    clip_close(STATUS_ERROR, 1'b0, "capture left armed by the sweep, mute in index word 3");
  endtask

  // end of a capture: the state and the bench model's CLIPPED, then the value that the case expects
  task automatic clip_close(logic [31:0] state, bit clipped, string what);
    finish_snapshot(3000, what, 8);
    if (clipped_unsure || clipped_model != clipped) fail($sformatf("bench model: %s gives CLIPPED %b, the case expects %b", what, clipped_model, clipped));
    read_status(state | (clipped ? STATUS_CLIPPED : 0), what);
    open_from = NEVER;
    open_to = -1;
  endtask

  // index words 0 and 255 count, the word before word 0 and the words after 255 do not
  task automatic clip_window_edges();
    int word_zero;
    clip_open(0, 256, 0, word_zero);
    plan_word(word_zero, saturating_word(8'h08), 8'h08);
    clip_close(STATUS_DONE, 1'b1, "0x7FFF in lane 3 of index word 0");

    // status writes are ignored
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "STATUS");
    read_status(STATUS_DONE | STATUS_CLIPPED, "after writing 0xFFFFFFFF to STATUS");
    write_register(ADDR_STATUS, 32'h0, 4'hF, RESP_OKAY, "STATUS");
    read_status(STATUS_DONE | STATUS_CLIPPED, "after writing 0 to STATUS");

    clip_open(0, 256, 1, word_zero);
    plan_word(word_zero + 255, saturating_word(8'h00, 8'h40), 8'h40);
    clip_close(STATUS_DONE, 1'b1, "0x8000 in lane 6 of index word 255");

    // a muted word and a word with duc_valid low while armed, neither of which opens the window
    clip_open(0, 256, 0, word_zero);
    plan_word(word_zero - 2, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
    plan_word(word_zero - 1, '0, 8'h20, 1'b0);
    clip_close(STATUS_DONE, 1'b0, "muted 0x7FFF and duc_valid low with correction 0x7FFE in lane 5 before index word 0");

    // the residual window runs on to word 257
    clip_open(16, 258, 1, word_zero);
    plan_word(word_zero + 256, saturating_word(8'h02), 8'h02);
    plan_word(word_zero + 257, saturating_word(8'h00, 8'h80), 8'h80);
    plan_word(word_zero + 258, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
    clip_close(STATUS_DONE, 1'b0, "D = 16, words 256 and 257 saturating, muted 0x7FFF after the windows");
  endtask

  // each lane and sign alone, the capture ended by mute
  task automatic clip_lanes();
    int word_zero;
    logic [7:0] lane_bit;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bit = 8'(1 << lane);
      clip_open(0, 12, lane % 2, word_zero);
      plan_word(word_zero + 2 + lane, lane % 3 == 1 ? saturating_word(8'h00, lane_bit) : saturating_word(lane_bit), lane_bit);
      clip_close(STATUS_ERROR, 1'b1, $sformatf("lane %0d %s in index word %0d, mute in word 12", lane,
                                               lane % 3 == 1 ? "0x8000" : "0x7FFF", 2 + lane));
    end
  endtask

  // a capture ended by the check of word 'error_word': the words before it count and that word does not
  task automatic clip_error(int delay, int kind, int error_word, int saturating, bit clipped);
    int word_zero;
    int length;
    string cause;
    length = error_word + 8;
    clip_open(delay, length, saturating % 2, word_zero);
    case (kind)
      0: begin
        plan_word(word_zero + error_word, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
        cause = "mute";
      end
      1: begin
        plan_word(word_zero + error_word, '0, 8'h20, 1'b0);
        cause = "duc_valid low";
      end
      default: begin
        // with r not 0 the observation word after the error word fails its check
        obs_low[word_zero + error_word + (delay % 8 != 0 ? 1 : 0)] = 1'b1;
        cause = $sformatf("obs_valid low in observation word %0d", error_word + (delay % 8 != 0 ? 1 : 0));
      end
    endcase
    if (saturating == error_word && kind == 2) begin
      plan_word(word_zero + saturating, saturating_word(8'h12), 8'h12);
    end else if (saturating != error_word) begin
      plan_word(word_zero + saturating, saturating_word(8'h00, 8'h84), 8'h84);
    end
    clip_close(STATUS_ERROR, clipped, $sformatf("D = %0d, %s, error word %0d, saturation in word %0d", delay, cause,
                                                error_word, saturating));
  endtask

  task automatic clip_errors();
    clip_error(8, 2, 100, 100, 1'b0);
    clip_error(8, 2, 100, 99, 1'b1);
    clip_error(3, 2, 100, 100, 1'b0);
    clip_error(3, 2, 100, 99, 1'b1);
    clip_error(3, 2, 0, 0, 1'b0);
    clip_error(0, 1, 50, 50, 1'b0);
    clip_error(0, 1, 50, 49, 1'b1);
    clip_error(0, 0, 200, 200, 1'b0);
    clip_error(0, 0, 200, 199, 1'b1);
    // an error after the index window leaves all 256 words counted
    clip_error(16, 0, 257, 255, 1'b1);
    clip_error(16, 1, 255, 255, 1'b0);
    clip_error(3, 0, 256, 255, 1'b1);
  endtask

  // the first read that returns the bit and the read one aclk cycle before it, at both phases of aclk
  task automatic clip_timing();
    int word_zero;
    int word_cycle;
    logic [7:0] lane_bit;
    string where;
    for (int phase = 0; phase < 2; phase++) begin
      for (int early = 1; early >= 0; early--) begin
        lane_bit = 8'(1 << (2 * phase + early + 3));
        clip_open(0, 40, phase, word_zero);
        word_cycle = word_zero + 5;
        where = taken_where(word_cycle);
        plan_word(word_cycle, saturating_word(lane_bit), lane_bit);
        if (early) begin
          read_status_at(first_clip_read(word_cycle) - 2, STATUS_CAPTURING,
                         $sformatf("index word 5 %s, read one aclk cycle before the first", where));
        end else begin
          read_status_at(first_clip_read(word_cycle), STATUS_CAPTURING | STATUS_CLIPPED, $sformatf("index word 5 %s, first read", where));
        end
        clip_close(STATUS_ERROR, 1'b1, $sformatf("index word 5 %s, mute in word 40", where));
      end
    end
  endtask

  // refused arms: during the window with the bit set and with a set in flight, and during the correlation
  task automatic clip_refused();
    logic [31:0] status;
    int word_zero;
    int word_cycle;
    int response;
    int accept_edge;
    int offset;
    clip_open(0, 256, 0, word_zero);
    plan_word(word_zero + 10, saturating_word(8'h10), 8'h10);
    at_cycle(word_zero + 30);
    write_register(ADDR_CONTROL, 32'h1, 4'hF, RESP_SLVERR, "arm in the window");
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "after an arm refused in the window");
    write_register(ADDR_CONTROL, 32'h3, 4'hF, RESP_SLVERR, "arm and clear in the window");
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "after an arm and clear refused in the window");
    do read_register(ADDR_STATUS, status, RESP_OKAY, "STATUS"); while (state_of(status) == STATUS_CAPTURING);
    if (state_of(status) != STATUS_CORRELATING) fail($sformatf("STATUS %s after the window, expected correlating", status_text(status)));
    write_register(ADDR_CONTROL, 32'h1, 4'hF, RESP_SLVERR, "arm in the correlation");
    read_status(STATUS_CORRELATING | STATUS_CLIPPED, "after an arm refused in the correlation");
    clip_close(STATUS_DONE, 1'b1, "index word 10 saturating, arms refused in the window and the correlation");

    for (int phase = 0; phase < 2; phase++) begin
      for (int shift = -4; shift <= 4; shift += 2) begin
        clip_open(0, 30, phase, word_zero);
        word_cycle = word_zero + 12;
        plan_word(word_cycle, saturating_word(8'h00, 8'h02), 8'h02);
        at_cycle(word_cycle + shift);
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, accept_edge);
        offset = 2 * accept_edge - 1 - (word_cycle + 1);
        if (response != RESP_SLVERR) fail($sformatf("arm handshake %0d edges after a saturating word: response %0d", offset, response));
        clip_close(STATUS_ERROR, 1'b1, $sformatf("arm handshake %0d clk edges after index word 12 was taken, refused, mute in word 30", offset));
      end
    end
  endtask

  // an arm accepted in each cycle after a capture that ends with an error just after saturating words
  task automatic clip_arm_sweep(int kind);
    int word_zero;
    int error_word;
    int taken;
    int response;
    int accept_edge;
    int offset;
    int first_accepted;
    int last_refused;
    int delay;
    string cause;
    error_word = 12;
    delay = kind == 0 ? 0 : 3;
    cause = kind == 0 ? "mute" : "obs_valid";
    for (int phase = 0; phase < 2; phase++) begin
      first_accepted = NEVER;
      last_refused = -NEVER;
      for (int shift = -6; shift <= 14; shift += 2) begin
        clip_open(delay, kind == 0 ? error_word : error_word + 1, phase, word_zero);
        plan_word(word_zero + error_word - 3, saturating_word(8'h01), 8'h01);
        plan_word(word_zero + error_word - 2, saturating_word(8'h00, 8'h40), 8'h40);
        plan_word(word_zero + error_word - 1, saturating_word(8'h80), 8'h80);
        if (kind == 0) begin
          plan_word(word_zero + error_word, saturating_word(8'hFF), 8'h00, 1'b1, 1'b1);
        end else begin
          // word 12 fails its check by observation word 13, and word 13 has duc_valid low, so no window follows
          plan_word(word_zero + error_word, saturating_word(8'h0E), 8'h0E);
          plan_word(word_zero + error_word + 1, '0, 8'h20, 1'b0);
          obs_low[word_zero + error_word + 1] = 1'b1;
        end
        taken = word_zero + error_word;
        at_cycle(taken + shift);
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, accept_edge);
        // offset of the write handshake, since the documents do not give the edge at which the core takes the arm
        offset = 2 * accept_edge - 1 - taken;
        if (response == RESP_OKAY) begin
          clip_armed = 1'b1;
          clipped_cleared();
          arm_cycle = 2 * accept_edge - 1;
          arm_delay = delay_model;
          if (offset < first_accepted) first_accepted = offset;
          read_status(STATUS_ARMED, $sformatf("%s error, arm handshake %0d clk edges after the last counted word was taken, accepted", cause, offset));
          idle_cycles(12);
          read_status(STATUS_ARMED, $sformatf("%s error, arm handshake %0d clk edges after the last counted word, later", cause, offset));
          open_from = NEVER;
          open_to = -1;
        end else begin
          if (response != RESP_SLVERR) fail($sformatf("arm %0d edges after the last counted word: response %0d", offset, response));
          if (offset > last_refused) last_refused = offset;
          clip_close(STATUS_ERROR, 1'b1, $sformatf("%s error, arm handshake %0d clk edges after the last counted word was taken, refused", cause, offset));
        end
      end
      $display("%s: %s error, last counted word %s: arm handshakes refused up to %0d and accepted from %0d clk edges after it",
               test_name, cause, taken_where(taken - 1), last_refused, first_accepted);
      if (last_refused == -NEVER) fail($sformatf("%s error: no arm refused, the sweep starts too late", cause));
      if (first_accepted == NEVER) fail($sformatf("%s error: no arm accepted, the sweep ends too early", cause));
    end
  endtask

  // each reset alone in mid-capture, and a read in the first cycle after each
  task automatic clip_resets();
    int word_zero;
    int fall;
    clip_open(0, 256, 0, word_zero);
    plan_word(word_zero + 10, saturating_word(8'h04), 8'h04);
    at_cycle(word_zero + 30);
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "before the core reset");
    fall = word_zero + 60;
    plan_word(fall - 6, saturating_word(8'h20), 8'h20);
    plan_word(fall - 4, saturating_word(8'h40), 8'h00);
    plan_word(fall + 10, saturating_word(8'h08), 8'h08);
    at_negedge(fall);
    reset_pulse(1'b1, 1'b0);
    expect_memories_valid = 1'b0;
    read_status(32'h0, "first cycle after the core reset in the window");
    idle_cycles(20);
    read_status(32'h0, "after the core reset, index word 70 saturating with no capture armed");
    open_from = NEVER;
    open_to = -1;
    idle_cycles(8);

    clip_open(0, 256, 1, word_zero);
    plan_word(word_zero + 10, saturating_word(8'h00, 8'h01), 8'h01);
    at_cycle(word_zero + 30);
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "before the control reset");
    at_negedge(word_zero + 60);
    reset_pulse(1'b0, 1'b1);
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "first cycle after the control reset in the window");
    clip_close(STATUS_DONE, 1'b1, "index word 10 saturating, control reset in the window");

    clip_open(0, 256, 0, word_zero);
    fall = word_zero + 60;
    plan_word(fall + 1, saturating_word(8'h00, 8'h10), 8'h10);
    at_negedge(fall);
    reset_pulse(1'b0, 1'b1);
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "first cycle after a control reset, index word 61 saturating in it");
    clip_close(STATUS_DONE, 1'b1, "index word 61 saturating during a control reset");

    clip_open(0, 256, 1, word_zero);
    plan_word(word_zero + 10, saturating_word(8'h02), 8'h02);
    at_cycle(word_zero + 30);
    read_status(STATUS_CAPTURING | STATUS_CLIPPED, "before both resets");
    at_negedge(word_zero + 60);
    reset_pulse(1'b1, 1'b1);
    expect_memories_valid = 1'b0;
    read_status(32'h0, "first cycle after both resets in the window");
    open_from = NEVER;
    open_to = -1;
  endtask

  task automatic test_clipped();
    logic [15:0] kept_entry;
    logic [31:0] data;
    saturation_setup();
    filler_mute = 1'b1;
    idle_cycles(12);
    kept_entry = table_value[5][528];
    table_write(5, 264, {table_value[5][529], 16'h7FFE});
    read_register(ADDR_ID, data, RESP_OKAY, "ID");
    $display("%s: ID reads 0x%08h, expected 0x50440210", test_name, data);
    if (data !== 32'h5044_0210) fail($sformatf("ID reads 0x%08h, expected 0x50440210", data));
    write_register(ADDR_STATUS, 32'h20, 4'hF, RESP_OKAY, "STATUS");
    read_status(32'h0, "after writing 0x20 to STATUS");

    clip_window_edges();
    clip_lanes();
    clip_errors();
    clip_timing();
    clip_refused();
    clip_arm_sweep(0);
    clip_arm_sweep(1);
    if (clip_armed) clip_settle();
    clip_resets();

    idle_cycles(12);
    table_write(5, 264, {table_value[5][529], kept_entry});
    saturation_finish();
    $display("%s: %0d STATUS values checked", test_name, clip_checks);
  endtask

  // one process for each test
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lookup_edges") begin
      test_lookup_edges();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "capture") begin
      test_capture();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "capture_errors") begin
      test_capture_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturate") begin
      test_saturate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name inside {"reset_core", "reset_ctrl", "reset_both"}) begin
      test_reset(test_name != "reset_ctrl", test_name != "reset_core");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "collisions") begin
      test_collisions();
      test_finished = 1'b1;
    end
  end

  initial begin
    int seed;
    mid_cells = map_cells('{default: MID_CODE});
    for (int t = 0; t < LANES; t++) for (int i = 0; i < 1024; i++) table_known[t][i] = 2'b00;
    for (int n = 0; n < RESULTS; n++) acc[n] = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_duration[kind] = 0;
      for (int k = 0; k < 4; k++) outcome_count[kind][k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("print_limit=%d", print_limit));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "saturate": watchdog_cycles = 150000;
      "capture": watchdog_cycles = 250000;
      default: watchdog_cycles = 100000;
    endcase

    // both resets at the minimum length, from whatever state the design starts in
    idle_cycles(8);
    model_next = cycle - 6;
    model_prev = 16;
    model_on = 1'b1;
    reset_pulse(1'b1, 1'b1);
    monitor_on = 1'b1;
    idle_cycles(2);

    if (!(test_name inside {"workload", "lookup_edges", "tables", "capture", "capture_errors", "saturate",
                            "reset_core", "reset_ctrl", "reset_both", "collisions", "saturation", "saturation_flags",
                            "saturation_timing", "saturation_clear", "saturation_reset", "clipped"})) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      test_started = 1'b1;
      wait (test_finished);
    end

    $display("%s: %0d cycles, %0d datapath words checked (%0d unmuted, %0d lanes without a known entry), %0d transfers, %0d SLVERR, %0d core and %0d control resets, %0d snapshots done and %0d with error",
             test_name, cycle, words_checked, words_unmuted, lanes_unchecked, transfers, slverr_seen, core_resets - 1, ctrl_resets - 1,
             snapshots_done, snapshots_failed);
    if (clipped_known + clipped_unknown > 0) begin
      $display("%s: CLIPPED checked at the end of %0d of %0d snapshots", test_name, clipped_known, clipped_known + clipped_unknown);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // the four parts in one run, every flag cleared between them and the resets last
  initial begin
    wait (test_started);
    if (test_name == "saturation") begin
      test_saturation_flags();
      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
      test_saturation_timing();
      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
      test_saturation_clear();
      write_register(ADDR_SATURATION, 32'hFF, 4'hF, RESP_OKAY, "SATURATION");
      test_saturation_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "clipped") begin
      test_clipped();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturation_flags") begin
      test_saturation_flags();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturation_timing") begin
      test_saturation_timing();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturation_clear") begin
      test_saturation_clear();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturation_reset") begin
      test_saturation_reset();
      test_finished = 1'b1;
    end
  end

  // planned words replace the filler in their cycles. They are set 1 ps after the rising edge, so that a filler
  // change made by a test at that edge applies to the same cycle
  initial begin
    int key;
    wait (plan_on);
    forever begin
      @(posedge clk);
      #1;
      if (plan_data.exists(cycle - 1)) begin
        key = (cycle - 1) % HN;
        if (h_duc[key] !== plan_data[cycle - 1] || h_valid[key] != plan_valid[cycle - 1] || h_mute[key] != plan_mute[cycle - 1]) begin
          fail($sformatf("planned word of cycle %0d not driven", cycle - 1));
        end
        plan_data.delete(cycle - 1);
        plan_valid.delete(cycle - 1);
        plan_mute.delete(cycle - 1);
      end
      if (plan_data.exists(cycle)) begin
        gen_pattern = PAT_WORD;
        gen_word = plan_data[cycle];
        gen_valid_pct = plan_valid[cycle] ? 100 : 0;
        gen_mute = plan_mute[cycle];
      end else begin
        gen_pattern = PAT_CODES;
        gen_valid_pct = filler_valid_pct;
        gen_mute = filler_mute && !(cycle >= open_from && cycle <= open_to);
      end
      gen_obs_valid_pct = obs_low.exists(cycle) ? 0 : 100;
      if (obs_low.exists(cycle - 1)) obs_low.delete(cycle - 1);
      while (plan_expect.first(key) != 0 && key < model_next) begin
        if (h_saturated[key % HN] !== plan_expect[key]) begin
          fail($sformatf("bench model: the word of cycle %0d saturates lanes 0x%02h, the test takes 0x%02h", key,
                         h_saturated[key % HN], plan_expect[key]));
        end
        plan_expect.delete(key);
      end
    end
  end

endmodule
