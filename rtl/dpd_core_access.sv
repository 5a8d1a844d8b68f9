module dpd_core_access (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         control_reset,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_table,
  input  logic         request_memory,
  input  logic         request_result,
  input  logic         request_control,
  input  logic         request_saturation,
  input  logic         request_write,
  input  logic [13:2]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         core_ready,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_data,

  input  logic         s2_mute,
  output logic [7:0]   table_select,
  output logic         table_read,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [63:0]  table_wdata,
  input  logic [511:0] table_rdata,

  input  logic         armed,
  input  logic         capturing,
  input  logic         correlating,
  output logic         arm,
  output logic         clear,
  output logic         memory_read,
  output logic         memory_select,
  output logic [7:0]   memory_address,
  input  logic [127:0] memory_rdata,
  output logic [69:0]  result_enable,
  input  logic [23:0]  result_data,
  output logic [7:0]   saturation_clear
);

  logic         hold;
  logic         hold_seen;
  logic         request_seen;
  logic         start;
  logic         monitor_busy;
  logic         arm_request;
  logic         clear_request;
  logic         control_refused;

  logic         access_write;
  logic         half_select;
  logic [1:0]   word_select;
  logic         table_read_cycle;
  logic         table_data_cycle;
  logic         table_write_cycle;
  logic         memory_read_cycle;
  logic         memory_data_cycle;
  logic         result_cycle;
  logic         result_data_cycle;
  logic         finish;
  logic         finish_error;

  logic [63:0]  table_word;
  logic [31:0]  table_half;
  logic [7:0]   byte_write;
  logic [63:0]  merged_word;
  logic [31:0]  memory_word;
  logic [23:0]  result_word;
  logic         readback_load;
  logic         merge_load;
  logic [31:0]  readback_next;

  logic         request_clk;
  logic         readback_clk;
  logic         merge_clk;

  // reset view shared with the control clock
  // core_ready stays low for two cycles at least, so that an aclk edge always sees it and clears
  // the request toggle, even when the control reset reaches this clock for one cycle only
  assign hold = core_reset | control_reset;

  always_ff @(posedge clk) begin
    hold_seen <= hold;
    core_ready <= !hold & !hold_seen;
  end

  // request detection
  // the request copy and the acknowledge clear one edge after core_ready falls, so the control
  // clock never sees a cleared acknowledge while core_ready is still high
  assign start = core_ready & !hold & (request != request_seen);

  always_ff @(posedge clk) begin
    if (!core_ready) begin
      request_seen <= 1'b0;
    end else if (start) begin
      request_seen <= request;
    end
  end

  // request fields
  dpd_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= request_write;
    table_address <= request_address[10:3];
    half_select <= request_address[2];
    memory_select <= request_address[12];
    memory_address <= request_address[11:4];
    word_select <= request_address[3:2];
    for (int result = 0; result < 70; result++) begin
      result_enable[result] <= {request_address[9], request_address[7:2]} == 7'(result);
    end
    for (int lane = 0; lane < 8; lane++) begin
      table_select[lane] <= request_address[13:11] == 3'(lane);
    end
  end

  // control register write
  assign monitor_busy = armed | capturing | correlating;
  assign arm_request = request_wstrb[0] & request_wdata[0];
  assign clear_request = request_wstrb[0] & request_wdata[1];
  assign control_refused = arm_request & monitor_busy;

  // saturation register write
  // the flags clear at the edge that takes the request, so the clear is done before the response
  assign saturation_clear = {8{start & request_saturation & request_wstrb[0]}} & request_wdata[7:0];

  // access steps
  always_ff @(posedge clk) begin
    if (hold) begin
      table_read_cycle <= 1'b0;
      table_data_cycle <= 1'b0;
      table_write_cycle <= 1'b0;
      memory_read_cycle <= 1'b0;
      memory_data_cycle <= 1'b0;
      result_cycle <= 1'b0;
      result_data_cycle <= 1'b0;
      arm <= 1'b0;
      clear <= 1'b0;
    end else begin
      table_read_cycle <= start & request_table;
      table_data_cycle <= table_read_cycle & s2_mute;
      table_write_cycle <= table_data_cycle & access_write;
      memory_read_cycle <= start & request_memory & !monitor_busy;
      memory_data_cycle <= memory_read_cycle;
      result_cycle <= start & request_result;
      result_data_cycle <= result_cycle;
      arm <= start & request_control & arm_request & !control_refused;
      clear <= start & request_control & clear_request & !control_refused;
    end
  end

  // the table port is used only in cycles in which the word in stage 2 is muted
  assign table_read = table_read_cycle & s2_mute;
  assign table_write = table_write_cycle & s2_mute;
  assign memory_read = memory_read_cycle;

  // completion
  assign finish = (start & request_control)
                | (start & request_saturation)
                | (start & request_memory & monitor_busy)
                | (table_read_cycle & !s2_mute)
                | (table_data_cycle & !access_write)
                | table_write_cycle
                | memory_data_cycle
                | result_data_cycle;

  assign finish_error = (start & request_control & control_refused)
                      | (start & request_memory & monitor_busy)
                      | (table_read_cycle & !s2_mute)
                      | (table_write_cycle & !s2_mute);

  always_ff @(posedge clk) begin
    if (!core_ready) begin
      acknowledge <= 1'b0;
    end else if (finish & !hold) begin
      acknowledge <= !acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_error <= finish_error;
    end
  end

  // table word of the selected lane
  always_comb begin
    table_word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (table_select[lane]) begin
        table_word = table_word | table_rdata[64*lane +: 64];
      end
    end
  end

  assign table_half = half_select ? table_word[63:32] : table_word[31:0];

  // byte merge for the write
  assign byte_write = half_select ? {request_wstrb, 4'b0000} : {4'b0000, request_wstrb};

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (byte_write[byte_index]) begin
        merged_word[8*byte_index +: 8] = request_wdata[8*(byte_index % 4) +: 8];
      end else begin
        merged_word[8*byte_index +: 8] = table_word[8*byte_index +: 8];
      end
    end
  end

  assign merge_load = table_data_cycle & access_write;

  dpd_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_load),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    table_wdata <= merged_word;
  end

  // readback
  // the result mux spans both correlator banks, so its select is decoded to one enable per
  // result as the request is taken, and its output is registered once before the readback
  // register, which costs no aclk cycle
  assign memory_word = memory_rdata[32*word_select +: 32];
  assign readback_load = result_cycle | result_data_cycle | (table_data_cycle & !access_write) | memory_data_cycle;

  always_comb begin
    if (result_data_cycle) begin
      readback_next = {{8{result_word[23]}}, result_word};
    end else if (memory_data_cycle) begin
      readback_next = memory_word;
    end else begin
      readback_next = table_half;
    end
  end

  dpd_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (readback_load),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    result_word <= result_data;
    response_data <= readback_next;
  end

endmodule
