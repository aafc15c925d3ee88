module sdm_interpolator
  import sdm_coefficients_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               run,
  input  logic [15:0]        frame_phase,
  input  logic               accumulate_start,
  input  logic               accumulate_even,
  input  logic signed [15:0] sample,
  output logic signed [17:0] interpolated
);

  // Only the first product of each output phase uses the new sample x(k). The other seven
  // products of y(2k+2) and y(2k+3) are taken in the rest of the frame, ahead of x(k+1).
  //
  //   phase 0      h(0)  (x(k) + x(k-15))      completes y(2k)
  //   phase 1      h(1)  (x(k) + x(k-14))      completes y(2k+1)
  //   phase 2-8    h(2m) pairs, m = 1..7       start y(2k+2)
  //   phase 9-14   h(2m+1) pairs, m = 1..6     start y(2k+3)
  //   phase 15     h(15) x(k-6)                centre tap of y(2k+3)
  localparam int ACCUMULATOR_WIDTH = 33;
  localparam logic [ACCUMULATOR_WIDTH-1:0] ROUNDING = ACCUMULATOR_WIDTH'(1) << 14;

  function automatic int tap(input int phase);
    if (phase < 2) begin
      return phase;
    end else if (phase < 9) begin
      return 2 * phase - 2;
    end else if (phase < 15) begin
      return 2 * phase - 15;
    end else begin
      return 15;
    end
  endfunction

  // operand sources: 0 is the captured sample, 1 + j is history register j, which holds
  // x(k-1-j) in phase 0 and x(k-j) from phase 1 on
  function automatic int first_source(input int phase);
    if (phase == 0) begin
      return 0;
    end else if (phase == 1) begin
      return 1;
    end else if (phase < 9) begin
      return phase - 1;
    end else if (phase < 15) begin
      return phase - 8;
    end else begin
      return 7;
    end
  endfunction

  function automatic int second_source(input int phase);
    if (phase < 2) begin
      return 15;
    end else if (phase < 9) begin
      return 16 - phase;
    end else begin
      return 22 - phase;
    end
  endfunction

  // clocks
  // Products reach the accumulators two clocks after their pre-add phase, so the odd sum also
  // loads in phases 0 and 1 of the next frame.
  logic pipeline_clk;
  logic history_clk;
  logic even_clk;
  logic odd_clk;
  logic odd_load;

  assign odd_load = frame_phase[0] | frame_phase[1] | frame_phase[3] | (|frame_phase[15:11]);

  sdm_clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  sdm_clock_gate history_gate (
    .clk        (clk),
    .enable     ((frame_phase[0] & run) | reset),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  sdm_clock_gate even_gate (
    .clk        (clk),
    .enable     ((accumulate_even & run) | reset),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  sdm_clock_gate odd_gate (
    .clk        (clk),
    .enable     ((odd_load & run) | reset),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  // sample history x(k-1) .. x(k-15), shifted when the sample arrives
  logic signed [15:0] history [15];
  logic signed [15:0] sources [16];

  always_ff @(posedge history_clk) begin
    if (reset) begin
      for (int j = 0; j < 15; j++) begin
        history[j] <= '0;
      end
    end else begin
      history[0] <= sample;
      for (int j = 1; j < 15; j++) begin
        history[j] <= history[j-1];
      end
    end
  end

  assign sources[0] = sample;

  for (genvar j = 0; j < 15; j++) begin : source
    assign sources[j+1] = history[j];
  end

  // symmetric pair selection and pre-add
  logic signed [15:0] first;
  logic signed [15:0] second;
  logic signed [15:0] coefficient_next;
  logic signed [16:0] pair;
  logic signed [15:0] coefficient;

  always_comb begin
    first = '0;
    second = '0;
    coefficient_next = '0;
    for (int phase = 0; phase < 16; phase++) begin
      first = first | ({16{frame_phase[phase]}} & sources[first_source(phase)]);
      coefficient_next = coefficient_next | ({16{frame_phase[phase]}} & fir_coeff(tap(phase)));
      if (phase < 15) begin
        second = second | ({16{frame_phase[phase]}} & sources[second_source(phase)]);
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      pair <= '0;
      coefficient <= '0;
    end else begin
      pair <= 17'(first) + 17'(second);
      coefficient <= coefficient_next;
    end
  end

  // product, carry-save
  logic [ACCUMULATOR_WIDTH-1:0] product_sum;
  logic [ACCUMULATOR_WIDTH-1:0] product_carry;

  sdm_multiplier #(
    .MULTIPLICAND_WIDTH(17),
    .PRODUCT_WIDTH     (ACCUMULATOR_WIDTH)
  ) pair_multiplier (
    .clk          (pipeline_clk),
    .reset        (reset),
    .multiplicand (pair),
    .multiplier   (coefficient),
    .product_sum  (product_sum),
    .product_carry(product_carry)
  );

  // accumulators, one per output phase, preset with the rounding constant
  // The sum wraps at 33 bits, which leaves bits 32:15 exact whenever y fits in 18 bits.
  // One adder serves both, because each product goes to one accumulator only.
  logic [ACCUMULATOR_WIDTH-1:0] even_sum;
  logic [ACCUMULATOR_WIDTH-1:0] odd_sum;
  logic [ACCUMULATOR_WIDTH-1:0] base;
  logic [ACCUMULATOR_WIDTH-1:0] partial_sum;
  logic [ACCUMULATOR_WIDTH-1:0] partial_carry;
  logic [ACCUMULATOR_WIDTH-1:0] accumulated;

  always_comb begin
    if (accumulate_start) begin
      base = ROUNDING;
    end else if (accumulate_even) begin
      base = even_sum;
    end else begin
      base = odd_sum;
    end
  end

  sdm_carry_save_adder #(
    .WIDTH(ACCUMULATOR_WIDTH)
  ) accumulate (
    .first (base),
    .second(product_sum),
    .third (product_carry),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  assign accumulated = partial_sum + partial_carry;

  always_ff @(posedge even_clk) begin
    if (reset) begin
      even_sum <= ROUNDING;
    end else begin
      even_sum <= accumulated;
    end
  end

  always_ff @(posedge odd_clk) begin
    if (reset) begin
      odd_sum <= ROUNDING;
    end else begin
      odd_sum <= accumulated;
    end
  end

  // y(2k) is complete in phase 3 and y(2k+1) in phases 4 to 11
  assign interpolated = frame_phase[3] ? even_sum[32:15] : odd_sum[32:15];

endmodule
