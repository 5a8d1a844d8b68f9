module sram_enable_check #(
  parameter bit CAPTURE = 1'b0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import enable_check_pkg::*;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // identity from the instance path
  // One checker, the first to start, runs the port model and compares all ten SRAMs at the falling edge,
  // after every checker has recorded its pins at the rising edge.
  int sram = -1;
  bit runs_model = 1'b0;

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
    register(sram, path);
    if (!model_claimed) begin
      model_claimed = 1'b1;
      runs_model = 1'b1;
      if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
      if (!$value$plusargs("corr_width=%d", corr_width) || !(corr_width inside {2, 4, 8})) begin
        report("+corr_width=2, 4 or 8 is required");
        corr_width = 8;
      end
      slices = 8 / corr_width;
    end
  end

  // aclk rises at the next clk edge when it is low in this half period
  bit aclk_low = 1'b1;

  always @(negedge clk) begin
    if (runs_model) begin
      aclk_low = peterhead_dpd_tb.aclk === 1'b0;
      compare();
    end
  end

  always @(posedge clk) begin
    port_sample_t sample;
    if (sram >= 0) begin
      seen_enable[sram] = ce_in !== 1'b0;
      seen_write[sram] = ce_in !== 1'b0 && we_in !== 1'b0;
    end
    if (runs_model) begin
      sample.aclk_edge = aclk_low;
      sample.rst_low = peterhead_dpd_tb.rst_n !== 1'b1;
      sample.aresetn_low = peterhead_dpd_tb.aresetn !== 1'b1;
      sample.duc_valid = peterhead_dpd_tb.duc_valid === 1'b1;
      sample.mute = peterhead_dpd_tb.mute !== 1'b0;
      sample.obs_valid = peterhead_dpd_tb.obs_valid === 1'b1;
      sample.write_taken = peterhead_dpd_tb.s_axi_awvalid === 1'b1 && peterhead_dpd_tb.s_axi_awready === 1'b1
                        && peterhead_dpd_tb.s_axi_wvalid === 1'b1 && peterhead_dpd_tb.s_axi_wready === 1'b1;
      sample.write_address = peterhead_dpd_tb.s_axi_awaddr;
      sample.write_data = peterhead_dpd_tb.s_axi_wdata;
      sample.write_strobe = peterhead_dpd_tb.s_axi_wstrb;
      sample.read_taken = peterhead_dpd_tb.s_axi_arvalid === 1'b1 && peterhead_dpd_tb.s_axi_arready === 1'b1;
      sample.read_address = peterhead_dpd_tb.s_axi_araddr;
      sample.write_response = peterhead_dpd_tb.s_axi_bvalid === 1'b1 && peterhead_dpd_tb.s_axi_bready === 1'b1;
      sample.write_resp = peterhead_dpd_tb.s_axi_bresp;
      sample.read_response = peterhead_dpd_tb.s_axi_rvalid === 1'b1 && peterhead_dpd_tb.s_axi_rready === 1'b1;
      sample.read_resp = peterhead_dpd_tb.s_axi_rresp;
      sample.read_data = peterhead_dpd_tb.s_axi_rdata;
      step(sample);
    end
  end

  final begin
    finish();
  end

endmodule

bind fakeram_256x64 sram_enable_check #(.CAPTURE(1'b0)) u_enable_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 sram_enable_check #(.CAPTURE(1'b1)) u_enable_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
