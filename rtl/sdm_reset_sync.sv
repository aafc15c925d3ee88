module sdm_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign reset_n = second | test_mode;

endmodule
