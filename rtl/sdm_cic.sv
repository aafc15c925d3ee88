module sdm_cic (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               run,
  input  logic               comb_load,
  input  logic               comb_prepare,
  input  logic signed [17:0] interpolated,
  output logic [3:0][17:0]   upsampled
);

  // combs at the rate of y
  // Comb 4 and integrator 1 cancel: integrator 1 holds c3(k) = y(k) - 3 y(k-1) + 3 y(k-2) - y(k-3)
  // for the 32 samples of y(k), which is exact at 21 bits. The part without y(k) is formed in the
  // three clocks after each load, so that the load itself is one addition.
  logic load_clk;
  logic prepare_clk;
  logic signed [17:0] previous [3];
  logic signed [18:0] difference;
  logic signed [20:0] partial;
  logic signed [23:0] partial_five;
  logic signed [20:0] held;
  logic signed [23:0] held_five;

  sdm_clock_gate load_gate (
    .clk        (clk),
    .enable     (comb_load | reset),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  sdm_clock_gate prepare_gate (
    .clk        (clk),
    .enable     (comb_prepare | reset),
    .test_enable(scan_en),
    .gated_clk  (prepare_clk)
  );

  // new sample
  logic [23:0] five_sum;
  logic [23:0] five_carry;

  sdm_carry_save_adder #(
    .WIDTH(24)
  ) five_adder (
    .first (24'(interpolated) <<< 2),
    .second(24'(interpolated)),
    .third (partial_five),
    .sum   (five_sum),
    .carry (five_carry)
  );

  always_ff @(posedge load_clk) begin
    if (reset) begin
      previous[0] <= '0;
      previous[1] <= '0;
      previous[2] <= '0;
      held <= '0;
      held_five <= '0;
    end else begin
      previous[0] <= interpolated;
      previous[1] <= previous[0];
      previous[2] <= previous[1];
      held <= 21'(interpolated) + partial;
      held_five <= five_sum + five_carry;
    end
  end

  // -3 y(k-1) + 3 y(k-2) - y(k-3) for the next sample, and five times it
  // The three registers load together in each of the three clocks, and settle by the third.
  logic [20:0] partial_sum;
  logic [20:0] partial_carry;

  sdm_carry_save_adder #(
    .WIDTH(21)
  ) partial_adder (
    .first (21'(difference) <<< 1),
    .second(21'(difference)),
    .third (~21'(previous[2])),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge prepare_clk) begin
    if (reset) begin
      difference <= '0;
      partial <= '0;
      partial_five <= '0;
    end else begin
      difference <= 19'(previous[1]) - 19'(previous[0]);
      partial <= partial_sum + (partial_carry | 21'd1);
      partial_five <= (24'(partial) <<< 2) + 24'(partial);
    end
  end

  // integrators 2 to 4, four samples per clock
  // With s1 constant in a clock, the sums over the four samples of integrators 3 and 4 are
  //   p3(j) = (j+1) s2 + T(j+1) s1        r3(j) = T(j+1) s2 + E(j+1) s1
  //   s4(j) = s4 + (j+1) s3 + r3(j)
  // with triangular numbers T = 1, 3, 6, 10 and tetrahedral numbers E = 1, 4, 10, 20, and s2, s3,
  // s4 the states before the clock. Only p3(3) is kept, since it advances s3.
  logic pipeline_clk;
  logic signed [24:0] second_state;
  logic signed [28:0] third_state;
  logic signed [32:0] fourth_state;
  logic signed [28:0] third_step;
  logic signed [32:0] fourth_input [4];

  sdm_clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (run | reset),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  logic [32:0] second_full;
  logic [32:0] held_full;
  logic [32:0] held_five_full;
  logic [32:0] input_sum [1:3];
  logic [32:0] input_carry [1:3];

  assign second_full = 33'(second_state);
  assign held_full = 33'(held);
  assign held_five_full = 33'(held_five);

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) input_adder1 (
    .first (second_full <<< 1),
    .second(second_full),
    .third (held_full <<< 2),
    .sum   (input_sum[1]),
    .carry (input_carry[1])
  );

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) input_adder2 (
    .first (second_full <<< 2),
    .second(second_full <<< 1),
    .third (held_five_full <<< 1),
    .sum   (input_sum[2]),
    .carry (input_carry[2])
  );

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) input_adder3 (
    .first (second_full <<< 3),
    .second(second_full <<< 1),
    .third (held_five_full <<< 2),
    .sum   (input_sum[3]),
    .carry (input_carry[3])
  );

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      second_state <= '0;
      third_step <= '0;
      for (int j = 0; j < 4; j++) begin
        fourth_input[j] <= '0;
      end
    end else begin
      second_state <= second_state + (25'(held) <<< 2);
      third_step <= (29'(second_state) <<< 2) + (29'(held_five) <<< 1);
      fourth_input[0] <= second_full + held_full;
      for (int j = 1; j < 4; j++) begin
        fourth_input[j] <= input_sum[j] + input_carry[j];
      end
    end
  end

  // fourth integrator outputs
  logic [32:0] third_full;
  logic [32:0] output_sum [4];
  logic [32:0] output_carry [4];
  logic [32:0] partial_output_sum;
  logic [32:0] partial_output_carry;
  logic [32:0] fourth_sum [4];

  assign third_full = 33'(third_state);

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) output_adder0 (
    .first (fourth_state),
    .second(third_full),
    .third (fourth_input[0]),
    .sum   (output_sum[0]),
    .carry (output_carry[0])
  );

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) output_adder1 (
    .first (fourth_state),
    .second(third_full <<< 1),
    .third (fourth_input[1]),
    .sum   (output_sum[1]),
    .carry (output_carry[1])
  );

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) output_adder2a (
    .first (fourth_state),
    .second(third_full <<< 1),
    .third (third_full),
    .sum   (partial_output_sum),
    .carry (partial_output_carry)
  );

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) output_adder2b (
    .first (partial_output_sum),
    .second(partial_output_carry),
    .third (fourth_input[2]),
    .sum   (output_sum[2]),
    .carry (output_carry[2])
  );

  sdm_carry_save_adder #(
    .WIDTH(33)
  ) output_adder3 (
    .first (fourth_state),
    .second(third_full <<< 2),
    .third (fourth_input[3]),
    .sum   (output_sum[3]),
    .carry (output_carry[3])
  );

  for (genvar j = 0; j < 4; j++) begin : resolve
    assign fourth_sum[j] = output_sum[j] + output_carry[j];
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      third_state <= '0;
      fourth_state <= '0;
      upsampled <= '0;
    end else begin
      third_state <= third_state + third_step;
      fourth_state <= fourth_sum[3];
      for (int j = 0; j < 4; j++) begin
        upsampled[j] <= fourth_sum[j][32:15];
      end
    end
  end

endmodule
