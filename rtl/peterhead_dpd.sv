module peterhead_dpd #(
  parameter int CORR_WIDTH = 8
) (
  input  logic         clk,
  input  logic         aclk,
  // each reset enters one clock through an asynchronous synchronizer and the other through a plain one
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  input  logic         aresetn,
  // verilator lint_on SYNCASYNCNET

  input  logic [127:0] duc_data,
  input  logic         duc_valid,
  input  logic         mute,
  input  logic [127:0] obs_data,
  input  logic         obs_valid,
  output logic [319:0] dac_cell,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic         core_reset;
  logic         core_reset_aclk;
  logic         control_reset;
  logic         control_reset_clk;

  logic         access_valid;
  logic         access_write;
  logic [15:2]  access_address;
  logic [31:0]  access_wdata;
  logic [3:0]   access_wstrb;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_rdata;
  logic         accept_enable;

  logic         core_ready;
  logic         acknowledge;
  logic         response_error;
  logic [31:0]  response_data;
  logic         request;
  logic         request_table;
  logic         request_memory;
  logic         request_result;
  logic         request_control;
  logic         request_saturation;

  logic [79:0]  s2_index;
  logic         s2_valid;
  logic         s2_mute;
  logic [7:0]   table_select;
  logic         table_read;
  logic         table_write;
  logic [7:0]   table_address;
  logic [63:0]  table_wdata;
  logic [511:0] table_rdata;

  logic         arm;
  logic         clear;
  logic [11:0]  delay;
  logic         armed;
  logic         capturing;
  logic         correlating;
  logic         capture_error;
  logic         snapshot_done;
  logic         clipped;
  logic [3:0]   pair_saturated;
  logic         memory_read;
  logic         memory_select;
  logic [7:0]   memory_address;
  logic [127:0] memory_rdata;
  logic [69:0]  result_enable;
  logic [23:0]  result_data;
  logic [7:0]   saturation;
  logic [7:0]   saturation_clear;

  // reset synchronizers
  dpd_reset_sync #(.ASYNC(1'b1)) u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  dpd_reset_sync #(.ASYNC(1'b0)) u_core_reset_aclk_sync (
    .clk     (aclk),
    .reset_n (rst_n),
    .reset   (core_reset_aclk)
  );

  dpd_reset_sync #(.ASYNC(1'b1)) u_control_reset_sync (
    .clk     (aclk),
    .reset_n (aresetn),
    .reset   (control_reset)
  );

  dpd_reset_sync #(.ASYNC(1'b0)) u_control_reset_clk_sync (
    .clk     (clk),
    .reset_n (aresetn),
    .reset   (control_reset_clk)
  );

  // control clock
  dpd_axi_slave u_axi_slave (
    .aclk           (aclk),
    .reset          (control_reset),
    .accept_enable  (accept_enable),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  dpd_registers u_registers (
    .aclk            (aclk),
    .control_reset   (control_reset),
    .core_reset      (core_reset_aclk),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata[11:0]),
    .access_wstrb    (access_wstrb[1:0]),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
    .accept_enable   (accept_enable),
    .core_ready      (core_ready),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .request         (request),
    .request_table   (request_table),
    .request_memory  (request_memory),
    .request_result  (request_result),
    .request_control (request_control),
    .request_saturation (request_saturation),
    .armed           (armed),
    .capturing       (capturing),
    .correlating     (correlating),
    .capture_error   (capture_error),
    .snapshot_done   (snapshot_done),
    .clipped         (clipped),
    .saturation      (saturation),
    .delay           (delay)
  );

  // core clock
  dpd_core_access u_core_access (
    .clk             (clk),
    .core_reset      (core_reset),
    .control_reset   (control_reset_clk),
    .scan_en         (scan_en),
    .request         (request),
    .request_table   (request_table),
    .request_memory  (request_memory),
    .request_result  (request_result),
    .request_control (request_control),
    .request_saturation (request_saturation),
    .request_write   (access_write),
    .request_address (access_address[13:2]),
    .request_wdata   (access_wdata),
    .request_wstrb   (access_wstrb),
    .core_ready      (core_ready),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .s2_mute         (s2_mute),
    .table_select    (table_select),
    .table_read      (table_read),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .armed           (armed),
    .capturing       (capturing),
    .correlating     (correlating),
    .arm             (arm),
    .clear           (clear),
    .memory_read     (memory_read),
    .memory_select   (memory_select),
    .memory_address  (memory_address),
    .memory_rdata    (memory_rdata),
    .result_enable   (result_enable),
    .result_data     (result_data),
    .saturation_clear (saturation_clear)
  );

  dpd_datapath u_datapath (
    .clk           (clk),
    .core_reset    (core_reset),
    .duc_data      (duc_data),
    .duc_valid     (duc_valid),
    .mute          (mute),
    .dac_cell      (dac_cell),
    .s2_index      (s2_index),
    .s2_valid      (s2_valid),
    .s2_mute       (s2_mute),
    .table_select  (table_select),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .saturation_clear (saturation_clear),
    .saturation    (saturation),
    .pair_saturated (pair_saturated)
  );

  dpd_monitor #(.CORR_WIDTH(CORR_WIDTH)) u_monitor (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .obs_data       (obs_data),
    .obs_valid      (obs_valid),
    .s2_index       (s2_index),
    .s2_valid       (s2_valid),
    .s2_mute        (s2_mute),
    .arm            (arm),
    .delay          (delay),
    .clear          (clear),
    .armed          (armed),
    .capturing      (capturing),
    .correlating    (correlating),
    .error          (capture_error),
    .done           (snapshot_done),
    .pair_saturated (pair_saturated),
    .clipped        (clipped),
    .memory_read    (memory_read),
    .memory_select  (memory_select),
    .memory_address (memory_address),
    .memory_rdata   (memory_rdata),
    .result_enable  (result_enable),
    .result_data    (result_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
