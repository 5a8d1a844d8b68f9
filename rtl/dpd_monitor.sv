module dpd_monitor #(
  parameter int CORR_WIDTH = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [127:0] obs_data,
  input  logic         obs_valid,
  input  logic [79:0]  s2_index,
  input  logic         s2_valid,
  input  logic         s2_mute,
  input  logic         arm,
  input  logic [11:0]  delay,
  input  logic         clear,
  output logic         armed,
  output logic         capturing,
  output logic         correlating,
  output logic         error,
  output logic         done,
  input  logic [3:0]   pair_saturated,
  output logic         clipped,
  input  logic         memory_read,
  input  logic         memory_select,
  input  logic [7:0]   memory_address,
  output logic [127:0] memory_rdata,
  input  logic [69:0]  result_enable,
  output logic [23:0]  result_data
);

  logic [10*CORR_WIDTH-1:0] west_index;
  logic [8*CORR_WIDTH-1:0]  west_residual;
  logic [1:0]               west_slice;
  logic                     west_valid;
  logic [10*CORR_WIDTH-1:0] east_index;
  logic [8*CORR_WIDTH-1:0]  east_residual;
  logic [1:0]               east_slice;
  logic                     east_valid;
  logic [23:0]              west_result;
  logic [23:0]              east_result;

  dpd_capture #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_capture (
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
    .armed          (armed),
    .capturing      (capturing),
    .correlating    (correlating),
    .error          (error),
    .done           (done),
    .pair_saturated (pair_saturated),
    .clipped        (clipped),
    .memory_read    (memory_read),
    .memory_select  (memory_select),
    .memory_address (memory_address),
    .memory_rdata   (memory_rdata),
    .west_index     (west_index),
    .west_residual  (west_residual),
    .west_slice     (west_slice),
    .west_valid     (west_valid),
    .east_index     (east_index),
    .east_residual  (east_residual),
    .east_slice     (east_slice),
    .east_valid     (east_valid)
  );

  // rising cells and phases 0 to 3
  dpd_corr_bank #(
    .CORR_WIDTH (CORR_WIDTH),
    .EAST       (1'b0)
  ) u_west_bank (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .index         (west_index),
    .residual      (west_residual),
    .slice         (west_slice),
    .valid         (west_valid),
    .clear         (clear),
    .result_enable ({result_enable[65:62], result_enable[30:0]}),
    .result_data   (west_result)
  );

  // falling cells and phases 4 to 7
  dpd_corr_bank #(
    .CORR_WIDTH (CORR_WIDTH),
    .EAST       (1'b1)
  ) u_east_bank (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .index         (east_index),
    .residual      (east_residual),
    .slice         (east_slice),
    .valid         (east_valid),
    .clear         (clear),
    .result_enable ({result_enable[69:66], result_enable[61:31]}),
    .result_data   (east_result)
  );

  // each bank drives zero unless one of its own results is enabled
  assign result_data = west_result | east_result;

endmodule
