module sdm_carry_save_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign sum = first ^ second ^ third;
  assign carry = ((first & second) | (first & third) | (second & third)) << 1;

endmodule
