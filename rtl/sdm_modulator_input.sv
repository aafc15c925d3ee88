module sdm_modulator_input
  import sdm_coefficients_pkg::*;
#(
  parameter int SAMPLE_WIDTH = 17,
  parameter int HELD_WIDTH_1 = 32,
  parameter int HELD_WIDTH_2 = 32,
  parameter int HELD_WIDTH_3 = 32,
  parameter int HELD_WIDTH_4 = 32,
  parameter int BASE_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [4*SAMPLE_WIDTH-1:0] samples,
  output logic [HELD_WIDTH_1-1:0]   held_term_1,
  output logic [HELD_WIDTH_2-1:0]   held_term_2,
  output logic [HELD_WIDTH_3-1:0]   held_term_3,
  output logic [HELD_WIDTH_4-1:0]   held_term_4,
  output logic [BASE_WIDTH-1:0]     base_term_0,
  output logic [BASE_WIDTH-1:0]     base_term_1,
  output logic [BASE_WIDTH-1:0]     base_term_2,
  output logic [BASE_WIDTH-1:0]     base_term_3
);

  // LOOP_A1 is positive, a sum of two powers of two
  function automatic int gain_width();
    int result;
    result = 0;
    while ((64'sd1 <<< result) <= LOOP_A1) begin
      result = result + 1;
    end
    return result;
  endfunction

  function automatic int gain_index(input int bit_index);
    int count;
    count = 0;
    for (int b = 0; b < bit_index; b++) begin
      if (((LOOP_A1 >>> b) & 1) != 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  localparam int GAIN_COUNT = gain_index(62);
  localparam int GAINED_WIDTH = SAMPLE_WIDTH + gain_width();
  localparam int WEIGHTED_WIDTH = GAINED_WIDTH + 7;

  // input gain, one shifted copy of the sample for every set bit of the coefficient

  logic [GAINED_WIDTH-1:0] gained [4];

  for (genvar i = 0; i < 4; i++) begin : gain
    logic [GAIN_COUNT-1:0][GAINED_WIDTH-1:0] operands;
    logic [GAINED_WIDTH-1:0]                 sum;
    logic [GAINED_WIDTH-1:0]                 carry;

    for (genvar b = 0; b < 62; b++) begin : shift
      if (((LOOP_A1 >>> b) & 1) != 0) begin : used
        assign operands[gain_index(b)] = GAINED_WIDTH'($signed(samples[i*SAMPLE_WIDTH +: SAMPLE_WIDTH])) << b;
      end
    end

    sdm_carry_save_tree #(.WIDTH(GAINED_WIDTH), .COUNT(GAIN_COUNT)) reduce (
      .operands(operands),
      .sum     (sum),
      .carry   (carry)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        gained[i] <= '0;
      end else begin
        gained[i] <= sum + carry;
      end
    end
  end

  logic [WEIGHTED_WIDTH-1:0] u0;
  logic [WEIGHTED_WIDTH-1:0] u1;
  logic [WEIGHTED_WIDTH-1:0] u2;
  logic [WEIGHTED_WIDTH-1:0] u3;

  assign u0 = WEIGHTED_WIDTH'($signed(gained[0]));
  assign u1 = WEIGHTED_WIDTH'($signed(gained[1]));
  assign u2 = WEIGHTED_WIDTH'($signed(gained[2]));
  assign u3 = WEIGHTED_WIDTH'($signed(gained[3]));

  // sample weights in the held and base coordinates
  // held 1 to 4: (1 1 1 1), (3 2 1 0), (-3 -4 -3 0), (5 8 7 0)
  // base 0 to 3: (2 0 0 0), (8 2 0 0), (20 8 2 0), (40 20 8 2)
  // the negative weights of held 3 add the inverted samples and the count of inversions

  logic [3:0][WEIGHTED_WIDTH-1:0] held_operands_1;
  logic [3:0][WEIGHTED_WIDTH-1:0] held_operands_2;
  logic [5:0][WEIGHTED_WIDTH-1:0] held_operands_3;
  logic [5:0][WEIGHTED_WIDTH-1:0] held_operands_4;
  logic [3:0][WEIGHTED_WIDTH-1:0] base_operands_2;
  logic [5:0][WEIGHTED_WIDTH-1:0] base_operands_3;

  assign held_operands_1 = {u3, u2, u1, u0};
  assign held_operands_2 = {u2, u1 << 1, u0 << 1, u0};
  assign held_operands_3 = {WEIGHTED_WIDTH'(5), ~(u2 << 1), ~u2, ~(u1 << 2), ~(u0 << 1), ~u0};
  assign held_operands_4 = {u2 << 2, u2 << 1, u2, u1 << 3, u0 << 2, u0};
  assign base_operands_2 = {u2 << 1, u1 << 3, u0 << 4, u0 << 2};
  assign base_operands_3 = {u3 << 1, u2 << 3, u1 << 4, u1 << 2, u0 << 5, u0 << 3};

  logic [WEIGHTED_WIDTH-1:0] partial_sum [1:4];
  logic [WEIGHTED_WIDTH-1:0] partial_carry [1:4];
  logic [WEIGHTED_WIDTH-1:0] base_partial_sum [2:3];
  logic [WEIGHTED_WIDTH-1:0] base_partial_carry [2:3];

  sdm_carry_save_tree #(.WIDTH(WEIGHTED_WIDTH), .COUNT(4)) held_reduce_1 (
    .operands(held_operands_1),
    .sum     (partial_sum[1]),
    .carry   (partial_carry[1])
  );

  sdm_carry_save_tree #(.WIDTH(WEIGHTED_WIDTH), .COUNT(4)) held_reduce_2 (
    .operands(held_operands_2),
    .sum     (partial_sum[2]),
    .carry   (partial_carry[2])
  );

  sdm_carry_save_tree #(.WIDTH(WEIGHTED_WIDTH), .COUNT(6)) held_reduce_3 (
    .operands(held_operands_3),
    .sum     (partial_sum[3]),
    .carry   (partial_carry[3])
  );

  sdm_carry_save_tree #(.WIDTH(WEIGHTED_WIDTH), .COUNT(6)) held_reduce_4 (
    .operands(held_operands_4),
    .sum     (partial_sum[4]),
    .carry   (partial_carry[4])
  );

  sdm_carry_save_tree #(.WIDTH(WEIGHTED_WIDTH), .COUNT(4)) base_reduce_2 (
    .operands(base_operands_2),
    .sum     (base_partial_sum[2]),
    .carry   (base_partial_carry[2])
  );

  sdm_carry_save_tree #(.WIDTH(WEIGHTED_WIDTH), .COUNT(6)) base_reduce_3 (
    .operands(base_operands_3),
    .sum     (base_partial_sum[3]),
    .carry   (base_partial_carry[3])
  );

  logic [WEIGHTED_WIDTH-1:0] term [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 8; t++) begin
        term[t] <= '0;
      end
    end else begin
      term[0] <= partial_sum[1] + partial_carry[1];
      term[1] <= partial_sum[2] + partial_carry[2];
      term[2] <= partial_sum[3] + partial_carry[3];
      term[3] <= partial_sum[4] + partial_carry[4];
      term[4] <= u0 << 1;
      term[5] <= (u0 << 3) + (u1 << 1);
      term[6] <= base_partial_sum[2] + base_partial_carry[2];
      term[7] <= base_partial_sum[3] + base_partial_carry[3];
    end
  end

  // the terms are sign-extended to the loop widths
  assign held_term_1 = HELD_WIDTH_1'($signed(term[0]));
  assign held_term_2 = HELD_WIDTH_2'($signed(term[1]));
  assign held_term_3 = HELD_WIDTH_3'($signed(term[2]));
  assign held_term_4 = HELD_WIDTH_4'($signed(term[3]));
  assign base_term_0 = BASE_WIDTH'($signed(term[4]));
  assign base_term_1 = BASE_WIDTH'($signed(term[5]));
  assign base_term_2 = BASE_WIDTH'($signed(term[6]));
  assign base_term_3 = BASE_WIDTH'($signed(term[7]));

endmodule
