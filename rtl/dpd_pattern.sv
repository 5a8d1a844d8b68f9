module dpd_pattern (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [127:0] s1_data,
  input  logic         s1_valid,
  input  logic         s1_mute,
  output logic [79:0]  s2_index,
  output logic [127:0] s2_sample,
  output logic         s2_valid,
  output logic         s2_mute
);

  localparam logic [4:0] MIDSCALE_CODE = 5'd16;

  logic [127:0] sample;
  logic [39:0]  code;
  logic [39:0]  s2_code;
  logic [4:0]   previous_code;

  // msb codes
  // an invalid word carries zero samples and a muted word the mid-scale code, and both give code 16
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sample[16*lane +: 16] = s1_valid ? s1_data[16*lane +: 16] : 16'd0;
      if (s1_mute || !s1_valid) begin
        code[5*lane +: 5] = MIDSCALE_CODE;
      end else begin
        code[5*lane +: 5] = {~s1_data[16*lane+15], s1_data[16*lane+11 +: 4]};
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    s2_code <= code;
    s2_sample <= sample;
  end

  // previous_code keeps lane 7 of the word before the one in stage 2
  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous_code <= MIDSCALE_CODE;
      s2_valid <= 1'b0;
      s2_mute <= 1'b1;
    end else begin
      previous_code <= s2_code[39:35];
      s2_valid <= s1_valid;
      s2_mute <= s1_mute;
    end
  end

  // transition indices
  assign s2_index[9:0] = {previous_code, s2_code[4:0]};
  for (genvar lane = 1; lane < 8; lane++) begin : g_index
    assign s2_index[10*lane +: 10] = {s2_code[5*lane-5 +: 5], s2_code[5*lane +: 5]};
  end

endmodule
