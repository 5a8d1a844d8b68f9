module dpd_corr_bank #(
  parameter int CORR_WIDTH = 8,
  parameter bit EAST = 1'b0
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic [10*CORR_WIDTH-1:0]  index,
  input  logic [8*CORR_WIDTH-1:0]   residual,
  input  logic [1:0]                slice,
  input  logic                      valid,
  input  logic                      clear,
  input  logic [34:0]               result_enable,
  output logic [23:0]               result_data
);

  localparam int CELLS = 31;
  localparam int PHASES = 4;
  localparam int CELLS_PER_COPY = 8;
  localparam int RESIDUAL_COPIES = (CELLS + CELLS_PER_COPY - 1) / CELLS_PER_COPY;
  localparam int FIRST_PHASE = EAST ? 4 : 0;
  localparam int SUM_WIDTH = 8 + $clog2(CORR_WIDTH);
  localparam int PRODUCT_WIDTH = 13;

  function automatic logic [CELLS-1:0] thermometer(input logic [4:0] code);
    for (int k = 0; k < CELLS; k++) begin
      thermometer[k] = code > 5'(k);
    end
  endfunction

  function automatic logic signed [23:0] saturating_add(input logic signed [23:0] total,
                                                        input logic signed [23:0] increment);
    logic signed [24:0] sum;
    sum = {total[23], total} + {increment[23], increment};
    case (sum[24:23])
      2'b01:   saturating_add = 24'sh7FFFFF;
      2'b10:   saturating_add = 24'sh800000;
      default: saturating_add = sum[23:0];
    endcase
  endfunction

  logic input_valid;
  logic decode_valid;
  logic increment_valid;
  logic zero;
  logic pipeline_enable;
  logic accumulator_enable;
  logic pipeline_clk;
  logic accumulator_clk;

  // stage valid flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
      decode_valid <= 1'b0;
      increment_valid <= 1'b0;
    end else begin
      input_valid <= valid;
      decode_valid <= input_valid;
      increment_valid <= decode_valid;
    end
  end

  // a core reset clears the results through the same path as CLEAR
  always_ff @(posedge clk) begin
    zero <= clear | core_reset;
  end

  assign pipeline_enable = valid | input_valid | decode_valid;
  assign accumulator_enable = increment_valid | zero;

  dpd_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  dpd_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulator_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  // bank input register, last repeater of the broadcast
  logic [4:0]        input_previous [CORR_WIDTH];
  logic [4:0]        input_current [CORR_WIDTH];
  logic signed [7:0] input_residual [CORR_WIDTH];
  logic [1:0]        input_slice;

  always_ff @(posedge pipeline_clk) begin
    for (int s = 0; s < CORR_WIDTH; s++) begin
      input_previous[s] <= index[10*s+5 +: 5];
      input_current[s] <= index[10*s +: 5];
      input_residual[s] <= residual[8*s +: 8];
    end
    input_slice <= slice;
  end

  // switching masks and code steps
  // Each residual feeds every cell's sum, so it is held in one copy for each group of eight
  // cells, to avoid a 31-way fanout ahead of the adder trees.
  logic [CELLS-1:0]  mask_next [CORR_WIDTH];
  logic [CELLS-1:0]  cell_mask [CORR_WIDTH];
  logic signed [7:0] mask_residual [RESIDUAL_COPIES][CORR_WIDTH];

  always_comb begin
    for (int s = 0; s < CORR_WIDTH; s++) begin
      if (EAST) begin
        mask_next[s] = thermometer(input_previous[s]) & ~thermometer(input_current[s]);
      end else begin
        mask_next[s] = thermometer(input_current[s]) & ~thermometer(input_previous[s]);
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int s = 0; s < CORR_WIDTH; s++) begin
      cell_mask[s] <= mask_next[s];
      for (int copy = 0; copy < RESIDUAL_COPIES; copy++) begin
        mask_residual[copy][s] <= input_residual[s];
      end
    end
  end

  logic signed [5:0] phase_step [PHASES];
  logic signed [7:0] phase_residual [PHASES];

  for (genvar j = 0; j < PHASES; j++) begin : g_phase_decode
    localparam int LANE = FIRST_PHASE + j;
    localparam int POSITION = LANE % CORR_WIDTH;
    localparam logic [1:0] LANE_SLICE = 2'(LANE / CORR_WIDTH);

    logic signed [5:0] step;

    assign step = $signed({1'b0, input_current[POSITION]}) - $signed({1'b0, input_previous[POSITION]});

    // the lane is absent from slices that carry other lanes
    always_ff @(posedge pipeline_clk) begin
      phase_step[j] <= (input_slice == LANE_SLICE) ? step : 6'sd0;
      phase_residual[j] <= input_residual[POSITION];
    end
  end

  // increments of one cycle
  logic signed [SUM_WIDTH-1:0]     cell_sum [CELLS];
  logic signed [SUM_WIDTH-1:0]     cell_increment [CELLS];
  logic signed [PRODUCT_WIDTH-1:0] phase_product [PHASES];
  logic signed [PRODUCT_WIDTH-1:0] phase_increment [PHASES];

  always_comb begin
    for (int k = 0; k < CELLS; k++) begin
      cell_sum[k] = '0;
      for (int s = 0; s < CORR_WIDTH; s++) begin
        cell_sum[k] = cell_sum[k] + (cell_mask[s][k] ? SUM_WIDTH'(mask_residual[k / CELLS_PER_COPY][s]) : '0);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PHASES; j++) begin
      phase_product[j] = PRODUCT_WIDTH'(phase_residual[j]) * PRODUCT_WIDTH'(phase_step[j]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < CELLS; k++) begin
      cell_increment[k] <= cell_sum[k];
    end
    for (int j = 0; j < PHASES; j++) begin
      phase_increment[j] <= phase_product[j];
    end
  end

  // accumulators
  // the gate holds them in cycles without an increment, so the loop is the add,
  // the saturation and the clear, with no enable mux
  logic signed [23:0] cell_total [CELLS];
  logic signed [23:0] phase_total [PHASES];

  always_ff @(posedge accumulator_clk) begin
    for (int k = 0; k < CELLS; k++) begin
      cell_total[k] <= zero ? 24'sd0 : saturating_add(cell_total[k], 24'(cell_increment[k]));
    end
    for (int j = 0; j < PHASES; j++) begin
      phase_total[j] <= zero ? 24'sd0 : saturating_add(phase_total[j], 24'(phase_increment[j]));
    end
  end

  // readback
  always_comb begin
    result_data = '0;
    for (int k = 0; k < CELLS; k++) begin
      result_data = result_data | ({24{result_enable[k]}} & cell_total[k]);
    end
    for (int j = 0; j < PHASES; j++) begin
      result_data = result_data | ({24{result_enable[CELLS + j]}} & phase_total[j]);
    end
  end

endmodule
