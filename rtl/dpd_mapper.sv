module dpd_mapper
  import dpd_dac_order_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic [111:0] lane_code,
  output logic [319:0] dac_cell
);

  localparam int UNARY_CELLS = 31;

  logic [319:0] cell_bits;
  logic [319:0] position_bits;
  logic [319:0] output_bits;

  function automatic logic [319:0] midscale_bits();
    logic [319:0] bits;
    for (int position = 0; position < POSITIONS; position++) begin
      bits[8*position +: 8] = {8{CELL_AT_POSITION[position] < 16}};
    end
    return bits;
  endfunction

  localparam logic [319:0] MIDSCALE_BITS = midscale_bits();

  // decode into dac position order
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    localparam int CELL = CELL_AT_POSITION[position];
    for (genvar phase = 0; phase < 8; phase++) begin : g_phase
      if (CELL < UNARY_CELLS) begin : g_unary
        assign cell_bits[8*position+phase] = lane_code[14*phase+9 +: 5] > 5'(CELL);
      end else begin : g_binary
        assign cell_bits[8*position+phase] = lane_code[14*phase+CELL-UNARY_CELLS];
      end
    end
  end

  // stage 6
  always_ff @(posedge clk) begin
    if (core_reset) begin
      position_bits <= MIDSCALE_BITS;
    end else begin
      position_bits <= cell_bits;
    end
  end

  // stage 7
  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_bits <= MIDSCALE_BITS;
    end else begin
      output_bits <= position_bits;
    end
  end

  assign dac_cell = output_bits;

endmodule
