module sdm_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 18,
  parameter int PRODUCT_WIDTH = 34,
  parameter logic [PRODUCT_WIDTH-1:0] ADDEND = '0,
  parameter logic NEGATE = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [15:0]                   multiplier,
  output logic        [PRODUCT_WIDTH-1:0]      product_sum,
  output logic        [PRODUCT_WIDTH-1:0]      product_carry
);

  localparam int DIGITS = 8;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  // each row is stored with its sign bit inverted, which adds 2^(ROW_WIDTH-1) per row,
  // so the sum of these offsets is taken back out by one constant row, which also carries ADDEND
  function automatic logic [PRODUCT_WIDTH-1:0] sign_offset();
    logic [PRODUCT_WIDTH-1:0] offset;
    offset = ADDEND;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_OFFSET = sign_offset();
  localparam int LAST_NEGATIVE = 2 * DIGITS - 2;

  // radix-4 Booth recoding
  logic [16:0] padded;
  logic [DIGITS-1:0] select_one;
  logic [DIGITS-1:0] select_two;
  logic [DIGITS-1:0] select_negative;

  assign padded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    logic [2:0] bits;
    assign bits = padded[2*digit+:3];
    assign select_one[digit] = bits[1] ^ bits[0];
    assign select_two[digit] = (bits == 3'b011) | (bits == 3'b100);
    assign select_negative[digit] = bits[2] ^ NEGATE;
  end

  // partial product rows
  logic [ROW_WIDTH-1:0] extended;
  logic [ROW_WIDTH-1:0] doubled;
  logic [PRODUCT_WIDTH-1:0] rows [DIGITS+1];

  assign extended = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign doubled = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : partial
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] signed_row;
    logic [PRODUCT_WIDTH-1:0] placed;

    assign magnitude = ({ROW_WIDTH{select_one[digit]}} & extended) | ({ROW_WIDTH{select_two[digit]}} & doubled);
    assign signed_row = magnitude ^ {ROW_WIDTH{select_negative[digit]}};
    assign placed = PRODUCT_WIDTH'({~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * digit);

    // the +1 of a negative row sits two places below the next row
    if (digit == 0) begin : first
      assign rows[digit] = placed;
    end else begin : later
      assign rows[digit] = placed | (PRODUCT_WIDTH'(select_negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = SIGN_OFFSET | (PRODUCT_WIDTH'(select_negative[DIGITS-1]) << LAST_NEGATIVE);

  // the +1 of the last row shares the constant row, so ADDEND must leave that bit clear
  if (SIGN_OFFSET[LAST_NEGATIVE]) begin : addend_check
    $error("ADDEND overlaps the last negative row bit");
  end

  // carry-save tree, nine rows to two
  logic [PRODUCT_WIDTH-1:0] level1 [6];
  logic [PRODUCT_WIDTH-1:0] level2 [4];
  logic [PRODUCT_WIDTH-1:0] level3 [3];
  logic [PRODUCT_WIDTH-1:0] level4 [2];

  for (genvar group = 0; group < 3; group++) begin : reduce1
    sdm_carry_save_adder #(
      .WIDTH(PRODUCT_WIDTH)
    ) adder (
      .first (rows[3*group]),
      .second(rows[3*group+1]),
      .third (rows[3*group+2]),
      .sum   (level1[2*group]),
      .carry (level1[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : reduce2
    sdm_carry_save_adder #(
      .WIDTH(PRODUCT_WIDTH)
    ) adder (
      .first (level1[3*group]),
      .second(level1[3*group+1]),
      .third (level1[3*group+2]),
      .sum   (level2[2*group]),
      .carry (level2[2*group+1])
    );
  end

  sdm_carry_save_adder #(
    .WIDTH(PRODUCT_WIDTH)
  ) reduce3 (
    .first (level2[0]),
    .second(level2[1]),
    .third (level2[2]),
    .sum   (level3[0]),
    .carry (level3[1])
  );

  assign level3[2] = level2[3];

  sdm_carry_save_adder #(
    .WIDTH(PRODUCT_WIDTH)
  ) reduce4 (
    .first (level3[0]),
    .second(level3[1]),
    .third (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_sum <= level4[0];
      product_carry <= level4[1];
    end
  end

endmodule
