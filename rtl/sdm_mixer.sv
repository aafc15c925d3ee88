module sdm_mixer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             run,
  input  logic [3:0][17:0] in_phase,
  input  logic [3:0][17:0] quadrature,
  input  logic [3:0][15:0] cosine,
  input  logic [3:0][15:0] sine,
  output logic [55:0]      mixed
);

  localparam int PRODUCT_WIDTH = 34;
  localparam logic [PRODUCT_WIDTH-1:0] ROUNDING = PRODUCT_WIDTH'(1) << 17;

  logic pipeline_clk;

  sdm_clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : sample
    logic [PRODUCT_WIDTH-1:0] in_phase_sum;
    logic [PRODUCT_WIDTH-1:0] in_phase_carry;
    logic [PRODUCT_WIDTH-1:0] quadrature_sum;
    logic [PRODUCT_WIDTH-1:0] quadrature_carry;
    logic [PRODUCT_WIDTH-1:0] first_sum;
    logic [PRODUCT_WIDTH-1:0] first_carry;
    logic [PRODUCT_WIDTH-1:0] second_sum;
    logic [PRODUCT_WIDTH-1:0] second_carry;
    logic [PRODUCT_WIDTH-1:0] total;
    logic signed [15:0] scaled;
    logic overflow;

    sdm_multiplier #(
      .MULTIPLICAND_WIDTH(18),
      .PRODUCT_WIDTH     (PRODUCT_WIDTH)
    ) in_phase_multiplier (
      .clk          (pipeline_clk),
      .reset        (reset),
      .multiplicand (in_phase[j]),
      .multiplier   (cosine[j]),
      .product_sum  (in_phase_sum),
      .product_carry(in_phase_carry)
    );

    // the rounding constant rides in the constant row of this multiplier
    sdm_multiplier #(
      .MULTIPLICAND_WIDTH(18),
      .PRODUCT_WIDTH     (PRODUCT_WIDTH),
      .ADDEND            (ROUNDING),
      .NEGATE            (1'b1)
    ) quadrature_multiplier (
      .clk          (pipeline_clk),
      .reset        (reset),
      .multiplicand (quadrature[j]),
      .multiplier   (sine[j]),
      .product_sum  (quadrature_sum),
      .product_carry(quadrature_carry)
    );

    // I cos - Q sin, rounded half up at 2^18, then limited to 14 bits
    sdm_carry_save_adder #(
      .WIDTH(PRODUCT_WIDTH)
    ) first_adder (
      .first (in_phase_sum),
      .second(in_phase_carry),
      .third (quadrature_sum),
      .sum   (first_sum),
      .carry (first_carry)
    );

    sdm_carry_save_adder #(
      .WIDTH(PRODUCT_WIDTH)
    ) second_adder (
      .first (first_sum),
      .second(first_carry),
      .third (quadrature_carry),
      .sum   (second_sum),
      .carry (second_carry)
    );

    assign total = second_sum + second_carry;
    assign scaled = total[33:18];
    assign overflow = (scaled[15:13] != 3'b000) & (scaled[15:13] != 3'b111);
    assign mixed[14*j+:14] = overflow ? {scaled[15], {13{~scaled[15]}}} : scaled[13:0];
  end

endmodule
