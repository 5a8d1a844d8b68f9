module dpd_datapath (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [127:0] duc_data,
  input  logic         duc_valid,
  input  logic         mute,
  output logic [319:0] dac_cell,
  output logic [79:0]  s2_index,
  output logic         s2_valid,
  output logic         s2_mute,
  input  logic [7:0]   table_select,
  input  logic         table_read,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [63:0]  table_wdata,
  output logic [511:0] table_rdata,
  input  logic [7:0]   saturation_clear,
  output logic [7:0]   saturation,
  output logic [3:0]   pair_saturated
);

  logic [127:0] s1_data;
  logic         s1_valid;
  logic         s1_mute;
  logic [7:0]   saturating;
  logic [127:0] s2_sample;
  logic [111:0] lane_code;

  // stage 1
  dpd_input u_input (
    .clk        (clk),
    .core_reset (core_reset),
    .duc_data   (duc_data),
    .duc_valid  (duc_valid),
    .mute       (mute),
    .s1_data    (s1_data),
    .s1_valid   (s1_valid),
    .s1_mute    (s1_mute)
  );

  // stage 2
  dpd_pattern u_pattern (
    .clk        (clk),
    .core_reset (core_reset),
    .s1_data    (s1_data),
    .s1_valid   (s1_valid),
    .s1_mute    (s1_mute),
    .s2_index   (s2_index),
    .s2_sample  (s2_sample),
    .s2_valid   (s2_valid),
    .s2_mute    (s2_mute)
  );

  // stages 3 to 5, one lane per dac phase
  dpd_lookup_lane u_lane0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[9:0]),
    .s2_sample     (s2_sample[15:0]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[0]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[63:0]),
    .s5_code       (lane_code[13:0]),
    .saturation_clear (saturation_clear[0]),
    .saturation    (saturation[0]),
    .saturating    (saturating[0])
  );

  dpd_lookup_lane u_lane1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[19:10]),
    .s2_sample     (s2_sample[31:16]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[1]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[127:64]),
    .s5_code       (lane_code[27:14]),
    .saturation_clear (saturation_clear[1]),
    .saturation    (saturation[1]),
    .saturating    (saturating[1])
  );

  dpd_lookup_lane u_lane2 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[29:20]),
    .s2_sample     (s2_sample[47:32]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[2]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[191:128]),
    .s5_code       (lane_code[41:28]),
    .saturation_clear (saturation_clear[2]),
    .saturation    (saturation[2]),
    .saturating    (saturating[2])
  );

  dpd_lookup_lane u_lane3 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[39:30]),
    .s2_sample     (s2_sample[63:48]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[3]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[255:192]),
    .s5_code       (lane_code[55:42]),
    .saturation_clear (saturation_clear[3]),
    .saturation    (saturation[3]),
    .saturating    (saturating[3])
  );

  dpd_lookup_lane u_lane4 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[49:40]),
    .s2_sample     (s2_sample[79:64]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[4]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[319:256]),
    .s5_code       (lane_code[69:56]),
    .saturation_clear (saturation_clear[4]),
    .saturation    (saturation[4]),
    .saturating    (saturating[4])
  );

  dpd_lookup_lane u_lane5 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[59:50]),
    .s2_sample     (s2_sample[95:80]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[5]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[383:320]),
    .s5_code       (lane_code[83:70]),
    .saturation_clear (saturation_clear[5]),
    .saturation    (saturation[5]),
    .saturating    (saturating[5])
  );

  dpd_lookup_lane u_lane6 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[69:60]),
    .s2_sample     (s2_sample[111:96]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[6]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[447:384]),
    .s5_code       (lane_code[97:84]),
    .saturation_clear (saturation_clear[6]),
    .saturation    (saturation[6]),
    .saturating    (saturating[6])
  );

  dpd_lookup_lane u_lane7 (
    .clk           (clk),
    .core_reset    (core_reset),
    .s2_index      (s2_index[79:70]),
    .s2_sample     (s2_sample[127:112]),
    .s2_mute       (s2_mute),
    .table_select  (table_select[7]),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata[511:448]),
    .s5_code       (lane_code[111:98]),
    .saturation_clear (saturation_clear[7]),
    .saturation    (saturation[7]),
    .saturating    (saturating[7])
  );

  // set terms of CLIPPED
  // one register for each pair of lanes, at the mouth of its lane channel, loaded at the
  // edge that loads the saturation flags
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_saturated[p] <= saturating[2*p] | saturating[2*p+1];
    end
  end

  // stages 6 and 7
  dpd_mapper u_mapper (
    .clk        (clk),
    .core_reset (core_reset),
    .lane_code  (lane_code),
    .dac_cell   (dac_cell)
  );

endmodule
