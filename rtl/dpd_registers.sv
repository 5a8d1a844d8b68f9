module dpd_registers (
  input  logic        aclk,
  input  logic        control_reset,
  input  logic        core_reset,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:2] access_address,
  input  logic [11:0] access_wdata,
  input  logic [1:0]  access_wstrb,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        accept_enable,

  input  logic        core_ready,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic        request,
  output logic        request_table,
  output logic        request_memory,
  output logic        request_result,
  output logic        request_control,
  output logic        request_saturation,

  input  logic        armed,
  input  logic        capturing,
  input  logic        correlating,
  input  logic        capture_error,
  input  logic        snapshot_done,
  input  logic        clipped,
  input  logic [7:0]  saturation,
  output logic [11:0] delay
);

  localparam logic [31:0] IDENTIFICATION = 32'h5044_0210;

  logic        register_page;
  logic        is_id;
  logic        is_control;
  logic        is_delay;
  logic        is_status;
  logic        is_saturation;
  logic        is_result;
  logic        is_table;
  logic        is_memory;
  logic        core_table;
  logic        core_memory;
  logic        core_result;
  logic        core_control;
  logic        core_saturation;
  logic        core_access;
  logic        issue;
  logic        waiting;
  logic        core_finished;
  logic        core_cut;
  logic [31:0] local_rdata;

  // address decode
  assign register_page = access_address[15:8] == 8'h00;
  assign is_id = register_page & (access_address[7:2] == 6'd0);
  assign is_control = register_page & (access_address[7:2] == 6'd1);
  assign is_delay = register_page & (access_address[7:2] == 6'd2);
  assign is_status = register_page & (access_address[7:2] == 6'd3);
  assign is_saturation = register_page & (access_address[7:2] == 6'd4);
  assign is_result = (access_address[15:10] == 6'd0)
                   & ((access_address[9:8] == 2'b01) | ((access_address[9:8] == 2'b10) & (access_address[7:2] < 6'd6)));
  assign is_table = access_address[15:14] == 2'b01;
  assign is_memory = access_address[15:13] == 3'b100;

  assign core_table = is_table;
  assign core_memory = is_memory & !access_write;
  assign core_result = is_result & !access_write;
  assign core_control = is_control & access_write;
  assign core_saturation = is_saturation & access_write;
  assign core_access = core_table | core_memory | core_result | core_control | core_saturation;

  // local read data
  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = IDENTIFICATION;
    end
    if (is_delay) begin
      local_rdata[11:0] = delay;
    end
    if (is_status) begin
      local_rdata[5:0] = {clipped, snapshot_done, capture_error, correlating, capturing, armed};
    end
    if (is_saturation) begin
      local_rdata[7:0] = saturation;
    end
  end

  // delay register
  always_ff @(posedge aclk) begin
    if (control_reset) begin
      delay <= '0;
    end else if (access_valid & access_write & is_delay) begin
      if (access_wstrb[0]) begin
        delay[7:0] <= access_wdata[7:0];
      end
      if (access_wstrb[1]) begin
        delay[11:8] <= access_wdata[11:8];
      end
    end
  end

  // request toggle
  // cleared only while the core reports not ready, because the core then ignores it. a clear on
  // the control reset alone would look like a new request to a core that is still running.
  assign issue = access_valid & core_access & core_ready;

  always_ff @(posedge aclk) begin
    if (!core_ready) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= !request;
    end
  end

  always_ff @(posedge aclk) begin
    if (access_valid) begin
      request_table <= core_table;
      request_memory <= core_memory;
      request_result <= core_result;
      request_control <= core_control;
      request_saturation <= core_saturation;
    end
  end

  // core response
  assign core_finished = waiting & core_ready & (acknowledge == request);
  assign core_cut = !core_ready & (waiting | (access_valid & core_access));

  always_ff @(posedge aclk) begin
    if (control_reset) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting <= 1'b1;
    end else if (core_finished | core_cut) begin
      waiting <= 1'b0;
    end
  end

  assign access_done = (access_valid & !core_access) | core_finished | core_cut;
  assign access_error = core_cut | (core_finished & response_error);
  assign access_rdata = waiting ? response_data : local_rdata;
  assign accept_enable = core_ready & !core_reset;

endmodule
