module dpd_input (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [127:0] duc_data,
  input  logic         duc_valid,
  input  logic         mute,
  output logic [127:0] s1_data,
  output logic         s1_valid,
  output logic         s1_mute
);

  always_ff @(posedge clk) begin
    s1_data <= duc_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_mute <= 1'b1;
    end else begin
      s1_valid <= duc_valid;
      s1_mute <= mute;
    end
  end

endmodule
