module dpd_lookup_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [9:0]  s2_index,
  input  logic [15:0] s2_sample,
  input  logic        s2_mute,
  input  logic        table_select,
  input  logic        table_read,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_wdata,
  output logic [63:0] table_rdata,
  input  logic        saturation_clear,
  output logic [13:0] s5_code,
  output logic        saturation,
  output logic        saturating
);

  localparam logic [13:0] MIDSCALE = 14'h2000;

  logic        table_owned;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] s3_word;
  logic [15:0] s3_sample;
  logic [3:0]  s3_entry_select;
  logic        s3_mute;
  logic [15:0] correction;
  logic [15:0] s4_correction;
  logic [15:0] s4_sample;
  logic        s4_mute;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] sum;
  // verilator lint_on UNUSEDSIGNAL
  logic        overflow;
  logic        saturated;

  // table port ownership
  // the stage 2 mute flag decides in every cycle, the same bit that the table access path samples
  assign table_owned = s2_mute & table_select & (table_read | table_write);
  assign ram_enable = table_owned | ~s2_mute;
  assign ram_write = table_owned & table_write;
  assign ram_address = table_owned ? table_address : s2_index[9:2];

  dpd_table_ram u_table (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (table_wdata),
    .read_data    (s3_word)
  );

  assign table_rdata = s3_word;

  // stage 3
  // a muted word selects no entry, so its correction is zero whatever the port returned
  always_ff @(posedge clk) begin
    s3_sample <= s2_sample;
    s3_entry_select <= s2_mute ? 4'b0000 : 4'b0001 << s2_index[1:0];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_mute <= 1'b1;
    end else begin
      s3_mute <= s2_mute;
    end
  end

  // entry select
  always_comb begin
    correction = 16'd0;
    for (int entry = 0; entry < 4; entry++) begin
      correction = correction | (s3_word[16*entry +: 16] & {16{s3_entry_select[entry]}});
    end
  end

  // stage 4
  always_ff @(posedge clk) begin
    s4_correction <= correction;
    s4_sample <= s3_sample;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s4_mute <= 1'b1;
    end else begin
      s4_mute <= s3_mute;
    end
  end

  // round half up and saturate
  assign sum = {{2{s4_sample[15]}}, s4_sample} + {{2{s4_correction[15]}}, s4_correction} + 18'd2;
  assign overflow = (sum[17:15] != 3'b000) && (sum[17:15] != 3'b111);

  // stage 5
  always_ff @(posedge clk) begin
    if (core_reset || s4_mute) begin
      s5_code <= MIDSCALE;
    end else if (overflow) begin
      s5_code <= {14{~sum[17]}};
    end else begin
      s5_code <= {~sum[15], sum[14:2]};
    end
  end

  // saturation flag
  // a word that saturates in the cycle of a clear keeps the flag set
  assign saturated = overflow & !s4_mute;
  assign saturating = saturated;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      saturation <= 1'b0;
    end else if (saturated) begin
      saturation <= 1'b1;
    end else if (saturation_clear) begin
      saturation <= 1'b0;
    end
  end

endmodule
