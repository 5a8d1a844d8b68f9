module dpd_axi_slave (
  input  logic        aclk,
  input  logic        reset,
  input  logic        accept_enable,

  // address bits 1 and 0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic write_ready;
  logic read_ready;
  logic busy;
  logic write_error;
  logic read_error;
  logic idle;
  logic write_presented;

  assign idle = !(write_ready | read_ready | busy | s_axi_bvalid | s_axi_rvalid);
  assign write_presented = s_axi_awvalid & s_axi_wvalid;

  // handshake and response
  always_ff @(posedge aclk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      access_valid <= 1'b0;
      busy <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      write_ready <= idle & accept_enable & write_presented;
      read_ready <= idle & accept_enable & s_axi_arvalid & !write_presented;
      access_valid <= write_ready | read_ready;

      if (write_ready | read_ready) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (access_done & access_write) begin
        s_axi_bvalid <= 1'b1;
        write_error <= access_error;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (access_done & !access_write) begin
        s_axi_rvalid <= 1'b1;
        read_error <= access_error;
        s_axi_rdata <= access_error ? '0 : access_rdata;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // request capture
  always_ff @(posedge aclk) begin
    if (write_ready | read_ready) begin
      access_write <= write_ready;
      access_address <= write_ready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
    end
    if (write_ready) begin
      access_wdata <= s_axi_wdata;
      access_wstrb <= s_axi_wstrb;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

endmodule
