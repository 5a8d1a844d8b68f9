`timescale 1ps / 100fs

module xcheck_tb;
  import dpd_dac_order_pkg::*;

  localparam realtime CLK_PERIOD = 678.1ps;
  localparam int RESET_CYCLES = 8;
  localparam int ACCEPT_CYCLES = 6;
  localparam int RESPONSE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic [127:0] duc_data;
  logic         duc_valid = 1'b1;
  logic         mute = 1'b1;
  logic [127:0] obs_data;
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
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [15:0]  scan_out;

  bit           checking = 1'b0;
  int           unknown_count = 0;
  int           failures = 0;
  realtime      known_from = -1;

  // aclk rises with every other rising edge of clk
  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    aclk = ~aclk;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  peterhead_dpd dut (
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
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  function automatic logic [319:0] midscale();
    logic [319:0] bits;
    for (int position = 0; position < POSITIONS; position++) begin
      bits[8*position +: 8] = {8{CELL_AT_POSITION[position] < 16}};
    end
    return bits;
  endfunction

  // defined data on every input, new each core cycle
  initial begin
    duc_data = {4{$urandom()}};
    obs_data = {4{$urandom()}};
    forever begin
      @(posedge clk);
      duc_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      obs_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      duc_valid <= $urandom_range(1);
    end
  end

  task automatic report_unknown(string name, logic [319:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("xcheck: %s unknown at %t: %h", name, $realtime, value);
    end
  endtask

  // outputs
  // dac_cell holds mid-scale from the first clk edge in reset, since mute stays high.
  // Every other output must be known from the last clk edge of the minimum reset on.
  always @(negedge clk) begin
    known_from = known_from < 0 ? $realtime : known_from;
    if (dac_cell !== midscale()) begin
      if ($isunknown(dac_cell)) begin
        known_from = -1;
        report_unknown("dac_cell", dac_cell);
      end else begin
        failures++;
        $error("xcheck: dac_cell not mid-scale at %t: %h", $realtime, dac_cell);
      end
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                    s_axi_rresp, s_axi_rdata, scan_out})) begin
      known_from = -1;
      if (checking) begin
        if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", s_axi_awready);
        if ($isunknown(s_axi_wready))  report_unknown("s_axi_wready", s_axi_wready);
        if ($isunknown(s_axi_bvalid))  report_unknown("s_axi_bvalid", s_axi_bvalid);
        if ($isunknown(s_axi_bresp))   report_unknown("s_axi_bresp", s_axi_bresp);
        if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", s_axi_arready);
        if ($isunknown(s_axi_rvalid))  report_unknown("s_axi_rvalid", s_axi_rvalid);
        if ($isunknown(s_axi_rresp))   report_unknown("s_axi_rresp", s_axi_rresp);
        if ($isunknown(s_axi_rdata))   report_unknown("s_axi_rdata", s_axi_rdata);
        if ($isunknown(scan_out))      report_unknown("scan_out", scan_out);
      end
    end
  end

  task automatic read_word(input logic [15:0] address, input logic [31:0] expected, input string name,
                           input int accept_limit);
    int waited = 0;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < accept_limit);
    s_axi_arvalid <= 1'b0;
    if (s_axi_arready !== 1'b1) begin
      failures++;
      $error("xcheck: read of %s not accepted within %0d aclk cycles", name, accept_limit);
      return;
    end
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_CYCLES);
    if (s_axi_rvalid !== 1'b1) begin
      failures++;
      $error("xcheck: no response to the read of %s", name);
    end else if ($isunknown({s_axi_rresp, s_axi_rdata})) begin
      report_unknown({"read data of ", name}, {s_axi_rresp, s_axi_rdata});
    end else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      failures++;
      $error("xcheck: read of %s gave %h with response %0d, %h expected", name, s_axi_rdata, s_axi_rresp, expected);
    end else begin
      $display("xcheck: %s reads %h", name, s_axi_rdata);
    end
  endtask

  // both resets for the minimum length from an unknown state, then reads in the first
  // cycle after the release
  initial begin
    $timeformat(-12, 1, " ps", 0);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        checking = 1'b1;
      end
      #(RESET_CYCLES * CLK_PERIOD);
    join
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("xcheck: resets released at %t, control outputs known at every clk falling edge since %t", $realtime, known_from);
    read_word(16'h0000, 32'h5044_0210, "ID", ACCEPT_CYCLES);
    read_word(16'h000C, 32'h0000_0000, "STATUS", RESPONSE_CYCLES);
    read_word(16'h0010, 32'h0000_0000, "SATURATION", RESPONSE_CYCLES);
    read_word(16'h0008, 32'h0000_0000, "DELAY", RESPONSE_CYCLES);
    read_word(16'h0100, 32'h0000_0000, "result 0", RESPONSE_CYCLES);
    read_word(16'h0214, 32'h0000_0000, "result 69", RESPONSE_CYCLES);
    repeat (8) @(posedge aclk);
    $display("xcheck: %0d unknown values, %0d other failures", unknown_count, failures);
    $finish;
  end

endmodule
