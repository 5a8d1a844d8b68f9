module dpd_reset_sync #(
  parameter bit ASYNC = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  if (ASYNC) begin : g_asynchronous
    // asserts at once, releases after two clock edges
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end else begin : g_synchronous
    // a reset from the other domain asserts and releases on this clock only
    always_ff @(posedge clk) begin
      first_stage <= reset_n;
      second_stage <= first_stage;
    end
  end

  assign reset = !second_stage;

endmodule
