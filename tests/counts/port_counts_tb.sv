`timescale 1ps / 100fs

module port_counts_tb #(
  parameter int CORR_WIDTH = 8
);

  localparam realtime CLK_PERIOD = 678.1ps;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 64;
  localparam int SLOT_CYCLES = 16;
  localparam int BURST_START = 96;
  localparam int BURST_WORDS = 320;
  localparam int LATENCY = 7;
  localparam logic [11:0] DELAY = 12'd19;

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] DELAY_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] SATURATION_ADDRESS = 16'h0010;
  localparam logic [15:0] RESULT_ADDRESS = 16'h0100;
  localparam logic [15:0] TABLE_ADDRESS = 16'h4000;
  localparam logic [15:0] INDEX_ADDRESS = 16'h8000;
  localparam logic [15:0] RESIDUAL_ADDRESS = 16'h9000;

  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] ARM_AND_CLEAR = 32'h3;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // table words of the indices {16,16}, {16,31}, {31,16} and {31,31}
  localparam int TABLE_WORDS = 4;
  localparam int TABLE_WORD [TABLE_WORDS] = '{132, 135, 252, 255};

  typedef enum {SETUP, GOOD, MUTE_ERROR, OBSERVATION_ERROR} scenario_t;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [127:0] duc_data = '0;
  logic         duc_valid = 1'b0;
  logic         mute = 1'b1;
  logic [127:0] obs_data = '0;
  logic         obs_valid = 1'b0;
  logic [319:0] dac_cell;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [15:0]  scan_out;

  // edges counted from the release of both resets
  int           edge_number = 0;
  int           aclk_number = 0;

  int           trace;
  int           transfers = 0;
  int           failures = 0;
  scenario_t    scenario = SETUP;
  bit           streaming = 1'b0;
  bit           setup_unmuted = 1'b0;
  string        label;

  int           memory_reads;
  logic [319:0] midscale_cells;
  int           first_word_latency;
  int           mute_latency;
  int           saturation_set_edge [8];
  int           saturation_clear_edge;
  logic [7:0]   saturation_clear_bits;
  int           clipped_set_edge;
  int           clipped_clear_edge;

  // aclk rises with every other rising edge of clk
  always begin
    #(CLK_PERIOD / 2);
    edge_number++;
    if (!aclk) begin
      aclk_number++;
    end
    clk = 1'b1;
    aclk = ~aclk;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  // a netlist has the width built in
`ifdef NETLIST
  peterhead_dpd dut (
`else
  peterhead_dpd #(.CORR_WIDTH(CORR_WIDTH)) dut (
`endif
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .duc_data      (duc_data),
    .duc_valid     (duc_valid),
    .mute          (mute),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .dac_cell      (dac_cell),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // scenarios
  // Index word w is presented in cycle BURST_START + w and taken at the edge after it.
  // The delay of 19 samples gives q = 2 and r = 3, so the residual window ends at word 258.
  function automatic int mute_word(scenario_t which);
    return which == MUTE_ERROR ? 100 : BURST_WORDS;
  endfunction

  function automatic bit observation_invalid(scenario_t which, int word);
    return which == OBSERVATION_ERROR && word == 150;
  endfunction

  // saturating lane of a word, or -1
  function automatic int saturated_lane(scenario_t which, int word);
    case (which)
      GOOD: begin
        if (word == 40) return 3;
        if (word == 114) return 1;
        if (word == 300) return 5;
      end
      MUTE_ERROR: begin
        if (word == 99) return 2;
      end
      OBSERVATION_ERROR: begin
        if (word == 149) return 6;
      end
      default: ;
    endcase
    return -1;
  endfunction

  // the index word that sets CLIPPED, or -1
  // An error at word E counts words 0 to E - 1, and word 149 is E when observation word 150 is invalid.
  function automatic int clipping_word(scenario_t which);
    case (which)
      GOOD: return 40;
      MUTE_ERROR: return 99;
      default: return -1;
    endcase
  endfunction

  function automatic int slot_count(scenario_t which);
    case (which)
      GOOD: return 24;
      MUTE_ERROR: return 12;
      default: return 14;
    endcase
  endfunction

  function automatic int take_edge(int word);
    return BURST_START + word + 1;
  endfunction

  // samples of code 16 and 0x7fff, which saturates with any correction from 0 up
  function automatic logic [127:0] sample_word(scenario_t which, int word);
    logic [127:0] samples;
    for (int lane = 0; lane < 8; lane++) begin
      samples[16*lane +: 16] = 16'h0400 | 16'((8 * word + lane) & 16'h03FF);
    end
    if (saturated_lane(which, word) >= 0) begin
      samples[16*saturated_lane(which, word) +: 16] = 16'h7FFF;
    end
    return samples;
  endfunction

  function automatic logic [127:0] residual_word(int word);
    logic [127:0] residuals;
    for (int lane = 0; lane < 8; lane++) begin
      residuals[16*lane +: 16] = 16'((8 * word + lane) * 1123 - 20000);
    end
    return residuals;
  endfunction

  // input streams
  always @(posedge clk) begin
    int word;
    word = edge_number - BURST_START;
    if (streaming && word >= 0 && word < BURST_WORDS) begin
      duc_data <= sample_word(scenario, word);
      duc_valid <= 1'b1;
      mute <= word >= mute_word(scenario);
      obs_data <= residual_word(word);
      obs_valid <= !observation_invalid(scenario, word);
    end else begin
      duc_data <= '0;
      duc_valid <= 1'b0;
      mute <= !setup_unmuted;
      obs_data <= '0;
      obs_valid <= 1'b0;
    end
  end

  // datapath latency
  // The cells are mid-scale until the first word of the burst arrives and again once the muted words arrive.
  always @(negedge clk) begin
    if (streaming) begin
      if (edge_number == BURST_START) begin
        midscale_cells = dac_cell;
      end
      if (first_word_latency < 0 && edge_number >= BURST_START && dac_cell !== midscale_cells) begin
        first_word_latency = edge_number - BURST_START;
      end
      if (mute_latency < 0 && edge_number >= BURST_START + mute_word(scenario) && dac_cell === midscale_cells) begin
        mute_latency = edge_number - BURST_START - mute_word(scenario);
      end
    end
  end

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "okay";
      SLVERR: return "slverr";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic fail(string message);
    failures++;
    $error("port_counts_tb: %s: %s", label, message);
  endtask

  // flags returned by a read whose rvalid rises at an edge
  function automatic logic [7:0] expected_saturation(int rvalid_edge);
    logic [7:0] flags = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (saturation_set_edge[lane] > 0 && saturation_set_edge[lane] < rvalid_edge) begin
        flags[lane] = 1'b1;
      end
      if (saturation_clear_edge > 0 && saturation_clear_edge < rvalid_edge && saturation_clear_bits[lane]
          && saturation_clear_edge > saturation_set_edge[lane]) begin
        flags[lane] = 1'b0;
      end
    end
    return flags;
  endfunction

  function automatic logic expected_clipped(int rvalid_edge);
    if (clipped_set_edge <= 0 || clipped_set_edge >= rvalid_edge) begin
      return 1'b0;
    end
    return !(clipped_clear_edge >= clipped_set_edge && clipped_clear_edge < rvalid_edge);
  endfunction

  // transfers
  task automatic wait_aclk_edges(int count);
    for (int edge_count = 0; edge_count < count; edge_count++) begin
      @(posedge aclk);
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [1:0] response, output logic [31:0] data,
                           output int rvalid_edge);
    int waited = 0;
    int accept_edge;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    accept_edge = edge_number;
    s_axi_arvalid <= 1'b0;
    if (s_axi_arready !== 1'b1) begin
      $fdisplay(trace, "%s read %h not accepted", label, address);
      fail($sformatf("read of %h not accepted within %0d aclk cycles", address, WAIT_LIMIT));
      response = 2'bxx;
      data = 'x;
      rvalid_edge = -1;
      return;
    end

    // rvalid rises at an aclk edge and is seen at the next one
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT);
    transfers++;
    if (s_axi_rvalid !== 1'b1) begin
      $fdisplay(trace, "%s read %h at %0d no response", label, address, accept_edge);
      fail($sformatf("no response to the read of %h", address));
      response = 2'bxx;
      data = 'x;
      rvalid_edge = -1;
      return;
    end
    rvalid_edge = edge_number - 2;
    response = s_axi_rresp;
    data = s_axi_rdata;
    $fdisplay(trace, "%s read %h at %0d rvalid %0d %s %h", label, address, accept_edge, rvalid_edge,
              response_name(response), data);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                            output int accept_edge);
    int waited = 0;
    int bvalid_edge;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < WAIT_LIMIT);
    accept_edge = edge_number;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      $fdisplay(trace, "%s write %h not accepted", label, address);
      fail($sformatf("write of %h not accepted within %0d aclk cycles", address, WAIT_LIMIT));
      response = 2'bxx;
      accept_edge = -1;
      return;
    end

    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT);
    transfers++;
    if (s_axi_bvalid !== 1'b1) begin
      $fdisplay(trace, "%s write %h at %0d no response", label, address, accept_edge);
      fail($sformatf("no response to the write of %h", address));
      response = 2'bxx;
      return;
    end
    bvalid_edge = edge_number - 2;
    response = s_axi_bresp;
    $fdisplay(trace, "%s write %h at %0d bvalid %0d %s %h", label, address, accept_edge, bvalid_edge,
              response_name(response), data);
  endtask

  task automatic expect_response(string name, logic [1:0] response, logic [1:0] expected);
    if (response !== expected) begin
      fail($sformatf("%s answered %s, %s expected", name, response_name(response), response_name(expected)));
    end
  endtask

  // resets
  // Both resets are released at a falling edge of clk. In phase 0 the first rising edge
  // of clk after the release is an aclk edge, in phase 1 the second.
  task automatic reset_block(int release_phase);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    while (aclk != release_phase[0]) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    edge_number = 0;
    aclk_number = 0;
  endtask

  // table words used by the scenarios, one small correction per table
  task automatic load_tables();
    logic [1:0] response;
    logic [31:0] data;
    int handshake;
    int rvalid_edge;
    label = "setup";
    scenario = SETUP;
    reset_block(0);
    wait_aclk_edges(1);
    for (int table_number = 0; table_number < 8; table_number++) begin
      for (int word = 0; word < TABLE_WORDS; word++) begin
        for (int half = 0; half < 2; half++) begin
          write_word(TABLE_ADDRESS + 16'(2048 * table_number + 8 * TABLE_WORD[word] + 4 * half),
                     {2{16'(2 * table_number + half)}}, response, handshake);
          expect_response("table write", response, OKAY);
        end
      end
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      read_word(TABLE_ADDRESS + 16'(2048 * 7 + 8 * TABLE_WORD[word] + 4), response, data, rvalid_edge);
      expect_response("table read", response, OKAY);
      if (data !== {2{16'd15}}) begin
        fail($sformatf("table 7 word %0d reads %h", TABLE_WORD[word], data));
      end
    end

    // a table read while unmuted is refused
    setup_unmuted = 1'b1;
    wait_aclk_edges(4);
    read_word(TABLE_ADDRESS, response, data, rvalid_edge);
    expect_response("unmuted table read", response, SLVERR);
    setup_unmuted = 1'b0;
  endtask

  // one snapshot, so that the capture memories hold data before the first pass reads them
  task automatic first_snapshot();
    logic [1:0] response;
    logic [31:0] data;
    int handshake;
    int rvalid_edge;
    reset_block(0);
    scenario = GOOD;
    streaming = 1'b1;
    wait_aclk_edges(1);
    write_word(DELAY_ADDRESS, 32'(DELAY), response, handshake);
    write_word(CONTROL_ADDRESS, ARM_AND_CLEAR, response, handshake);
    expect_response("arm", response, OKAY);
    wait_aclk_edges(400 - aclk_number);
    read_word(STATUS_ADDRESS, response, data, rvalid_edge);
    if (data[4] !== 1'b1) begin
      fail("no snapshot");
    end
    streaming = 1'b0;
  endtask

  // one pass
  // Slots start every SLOT_CYCLES aclk cycles, shifted by the pass's offset, so that over the
  // offsets every read of a slot starts in every aclk cycle around each event.
  task automatic run_pass(scenario_t which, int release_phase, int slot_offset);
    logic [1:0] response;
    logic [31:0] data;
    int handshake;
    int rvalid_edge;
    int slot_start;

    scenario = which;
    label = $sformatf("%s.%0d.%02d", which.name().tolower(), release_phase, slot_offset);
    memory_reads = 0;
    first_word_latency = -1;
    mute_latency = -1;
    saturation_set_edge = '{default: 0};
    saturation_clear_edge = 0;
    saturation_clear_bits = '0;
    clipped_set_edge = 0;
    clipped_clear_edge = 0;
    for (int word = 0; word < BURST_WORDS; word++) begin
      if (saturated_lane(which, word) >= 0 && word < mute_word(which)) begin
        saturation_set_edge[saturated_lane(which, word)] = take_edge(word) + 4;
      end
    end
    if (clipping_word(which) >= 0) begin
      clipped_set_edge = take_edge(clipping_word(which)) + 5;
    end

    reset_block(release_phase);
    streaming = 1'b1;

    for (int slot = 0; slot < slot_count(which); slot++) begin
      slot_start = slot_offset + 1 + SLOT_CYCLES * slot;
      if (aclk_number > slot_start) begin
        fail($sformatf("slot %0d still busy at its start", slot));
      end
      while (aclk_number < slot_start) begin
        @(posedge aclk);
      end

      if (slot == 0) begin
        read_word(INDEX_ADDRESS, response, data, rvalid_edge);
        expect_response("index memory read while idle", response, OKAY);
        write_word(DELAY_ADDRESS, 32'(DELAY), response, handshake);
        expect_response("DELAY write", response, OKAY);
      end else if (slot == 1) begin
        // arm with clear, which sets ARMED four edges after its handshake
        write_word(CONTROL_ADDRESS, ARM_AND_CLEAR, response, handshake);
        expect_response("arm", response, OKAY);
        clipped_clear_edge = handshake + 4;
        if (handshake + 4 > BURST_START) begin
          fail("armed after the burst starts");
        end
        read_word(RESIDUAL_ADDRESS, response, data, rvalid_edge);
        expect_response("residual memory read while armed", response, SLVERR);
      end else if (which == GOOD && slot == 6) begin
        // the clear meets the saturation of word 114 in some passes
        write_word(SATURATION_ADDRESS, 32'hFF, response, handshake);
        expect_response("SATURATION clear", response, OKAY);
        saturation_clear_edge = handshake + 3;
        saturation_clear_bits = 8'hFF;
      end else if (which == GOOD && slot == 8) begin
        write_word(CONTROL_ADDRESS, ARM, response, handshake);
        expect_response("arm while capturing", response, SLVERR);
      end else if (which == GOOD && slot == slot_count(which) - 1) begin
        read_word(RESULT_ADDRESS + 16'(4 * 16), response, data, rvalid_edge);
        read_word(RESULT_ADDRESS + 16'(4 * 47), response, data, rvalid_edge);
        read_word(RESULT_ADDRESS + 16'(4 * 65), response, data, rvalid_edge);
      end else begin
        read_word(STATUS_ADDRESS, response, data, rvalid_edge);
        expect_response("STATUS read", response, OKAY);
        if (response === OKAY && data[5] !== expected_clipped(rvalid_edge)) begin
          fail($sformatf("STATUS with rvalid at %0d shows CLIPPED %b", rvalid_edge, data[5]));
        end
        read_word(SATURATION_ADDRESS, response, data, rvalid_edge);
        expect_response("SATURATION read", response, OKAY);
        if (response === OKAY && data[7:0] !== expected_saturation(rvalid_edge)) begin
          fail($sformatf("SATURATION with rvalid at %0d reads %h, %h expected", rvalid_edge, data[7:0],
                         expected_saturation(rvalid_edge)));
        end
        read_word((memory_reads % 2 == 0 ? INDEX_ADDRESS : RESIDUAL_ADDRESS)
                  + 16'(16 * (memory_reads / 2 % 32) + 4 * (memory_reads / 2 % 4)), response, data, rvalid_edge);
        memory_reads++;
      end
    end

    streaming = 1'b0;
    $fdisplay(trace, "%s latency first word %0d mute %0d", label, first_word_latency, mute_latency);
    if (first_word_latency != LATENCY || mute_latency != LATENCY) begin
      fail($sformatf("latency %0d for the first word and %0d for mute, %0d expected", first_word_latency,
                     mute_latency, LATENCY));
    end
  endtask

  initial begin
    string trace_name;
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "port_counts_tb: no +trace=FILE");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "port_counts_tb: cannot write %s", trace_name);
    end
    $fdisplay(trace, "corr_width %0d", CORR_WIDTH);

    load_tables();
    first_snapshot();
    for (int which = GOOD; which <= OBSERVATION_ERROR; which++) begin
      for (int release_phase = 0; release_phase < 2; release_phase++) begin
        for (int slot_offset = 0; slot_offset < SLOT_CYCLES; slot_offset++) begin
          run_pass(scenario_t'(which), release_phase, slot_offset);
        end
      end
    end

    $fclose(trace);
    $display("port_counts_tb: %0d transfers, %0d failures", transfers, failures);
    $finish;
  end

endmodule
