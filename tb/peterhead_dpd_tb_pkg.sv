package peterhead_dpd_tb_pkg;

  localparam int LANES = 8;
  localparam int POSITIONS = 40;
  localparam int RESULTS = 70;
  localparam int SNAPSHOT_WORDS = 256;
  localparam int ACC_MAX = 8388607;
  localparam int ACC_MIN = -8388608;
  localparam logic [13:0] MID_CODE = 14'd8192;
  localparam logic [31:0] ID_VALUE = 32'h5044_0210;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_DELAY = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_SATURATION = 16'h0010;
  localparam logic [15:0] ADDR_RESULT = 16'h0100;
  localparam logic [15:0] ADDR_TABLE = 16'h4000;
  localparam logic [15:0] ADDR_INDEX = 16'h8000;
  localparam logic [15:0] ADDR_RESIDUAL = 16'h9000;

  localparam int STATUS_ARMED = 1;
  localparam int STATUS_CAPTURING = 2;
  localparam int STATUS_CORRELATING = 4;
  localparam int STATUS_ERROR = 8;
  localparam int STATUS_DONE = 16;
  localparam int STATUS_CLIPPED = 32;

  // cell at each dac position: unary cell k as k, binary cell b as 31 + b
  localparam int CELL_AT_POSITION [POSITIONS] = '{
    15, 0, 30, 8, 22, 4, 26, 12, 18, 2, 28, 10, 20, 6, 24,
    39, 37, 35, 33, 31, 32, 34, 36, 38,
    14, 16, 1, 29, 9, 21, 5, 25, 13, 17, 3, 27, 11, 19, 7, 23
  };

  // samples at the ends of the range and at code boundaries, all with codes 0, 1, 14, 15, 16, 17, 30 or 31
  localparam logic [15:0] EDGE_SAMPLES [28] = '{
    16'h7FFF, 16'h7FFE, 16'h7FFD, 16'h7FFC, 16'h7800, 16'h7801, 16'h77FF, 16'h7000,
    16'h8000, 16'h8001, 16'h8002, 16'h8003, 16'h87FF, 16'h8800, 16'h8FFF,
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h07FF, 16'h0800, 16'h0FFF,
    16'hFFFF, 16'hFFFE, 16'hFFFD, 16'hF800, 16'hF7FF, 16'hF000
  };

  localparam logic [15:0] EDGE_CORRECTIONS [20] = '{
    16'h7FFF, 16'h8000, 16'h7FFE, 16'h8001, 16'h0000, 16'h0001, 16'h0002, 16'h0003,
    16'hFFFF, 16'hFFFE, 16'hFFFD, 16'hFFFC, 16'h4000, 16'hC000, 16'h2000, 16'hE000,
    16'h3FFF, 16'hC001, 16'h7FFD, 16'h8003
  };

  localparam logic [15:0] EDGE_RESIDUALS [12] = '{
    16'h7FFF, 16'h8000, 16'h7F80, 16'h7F7F, 16'h807F, 16'h8080,
    16'h0080, 16'h007F, 16'hFF80, 16'hFF7F, 16'h0000, 16'hFFFF
  };

  function automatic int to_int16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int msb_code(logic [15:0] sample);
    return int'({~sample[15], sample[14:11]});
  endfunction

  function automatic logic [15:0] sample_with_code(int code, logic [10:0] low_bits);
    logic [4:0] code_bits;
    code_bits = 5'(code);
    return {~code_bits[4], code_bits[3:0], low_bits};
  endfunction

  function automatic logic [13:0] output_code(logic [15:0] sample, logic [15:0] correction);
    int total;
    int shifted;
    total = to_int16(sample) + to_int16(correction) + 2;
    shifted = total >>> 2;
    if (shifted > 8191) shifted = 8191;
    if (shifted < -8192) shifted = -8192;
    return 14'(shifted + 8192);
  endfunction

  // the rounded sum lies outside the 14-bit range, whatever code the clamp gives
  function automatic bit lookup_saturates(logic [15:0] sample, logic [15:0] correction);
    int shifted;
    shifted = (to_int16(sample) + to_int16(correction) + 2) >>> 2;
    return shifted > 8191 || shifted < -8192;
  endfunction

  function automatic logic [319:0] map_cells(logic [13:0] codes [LANES]);
    logic [319:0] cells;
    int cell_number;
    for (int position = 0; position < POSITIONS; position++) begin
      cell_number = CELL_AT_POSITION[position];
      for (int phase = 0; phase < LANES; phase++) begin
        if (cell_number < 31) begin
          cells[8*position + phase] = int'(codes[phase][13:9]) > cell_number;
        end else begin
          cells[8*position + phase] = codes[phase][cell_number - 31];
        end
      end
    end
    return cells;
  endfunction

  function automatic logic [319:0] phase_mask(int phase);
    logic [319:0] mask;
    mask = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      mask[8*position + phase] = 1'b1;
    end
    return mask;
  endfunction

  // code of one phase as seen on the cells, -1 when the unary cells are not a thermometer
  function automatic int seen_code(logic [319:0] cells, int phase);
    int unary;
    int binary;
    logic [30:0] unary_bits;
    int cell_number;
    unary_bits = '0;
    binary = 0;
    for (int position = 0; position < POSITIONS; position++) begin
      cell_number = CELL_AT_POSITION[position];
      if (cell_number < 31) unary_bits[cell_number] = cells[8*position + phase];
      else if (cells[8*position + phase]) binary += 1 << (cell_number - 31);
    end
    unary = 0;
    while (unary < 31 && unary_bits[unary]) unary++;
    for (int k = unary; k < 31; k++) begin
      if (unary_bits[k]) return -1;
    end
    return unary * 512 + binary;
  endfunction

  function automatic int rounded_residual(logic [15:0] residual);
    int value;
    value = (to_int16(residual) + 128) >>> 8;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value;
  endfunction

  function automatic int saturate24(longint value);
    if (value > longint'(ACC_MAX)) return ACC_MAX;
    if (value < longint'(ACC_MIN)) return ACC_MIN;
    return int'(value);
  endfunction

  function automatic logic [31:0] result_word(int value);
    return 32'(value);
  endfunction

  function automatic logic [31:0] merge_strobe(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [15:0] table_address(int table_number, int pair);
    return ADDR_TABLE + 16'(table_number * 'h800) + 16'(pair * 4);
  endfunction

  function automatic string status_text(logic [31:0] status);
    string text;
    text = $sformatf("0x%02h", status);
    if (status[0]) text = {text, " armed"};
    if (status[1]) text = {text, " capturing"};
    if (status[2]) text = {text, " correlating"};
    if (status[3]) text = {text, " error"};
    if (status[4]) text = {text, " done"};
    if (status[5]) text = {text, " clipped"};
    return text;
  endfunction

endpackage
