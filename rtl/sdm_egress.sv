module sdm_egress (
  input  logic       clk,
  input  logic       rst,
  input  logic       reset_n,
  input  logic [3:0] decisions,
  input  logic       decisions_valid,
  output logic [3:0] out_bits,
  output logic       out_valid
);

  // +1, -1, +1, -1 in time order until the first decision
  localparam logic [3:0] IDLE = 4'b0101;

  logic [3:0] bits_q;
  logic       valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_q <= IDLE;
      valid_q <= 1'b0;
    end else begin
      bits_q <= decisions_valid ? decisions : IDLE;
      valid_q <= decisions_valid;
    end
  end

  // reset_n is asserted asynchronously, so the outputs go idle as rst_n falls
  assign out_bits = reset_n ? bits_q : IDLE;
  assign out_valid = valid_q & reset_n;

endmodule
